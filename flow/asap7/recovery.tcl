# Power and area recovery, ASAP7

# The guard: no endpoint below the smaller of its start slack and this share of the clk period
set guard_share 0.05

# Setup slack, in ns, that an edited cell keeps above the guard. A removal changes nets, whose
# wires the edit step can only estimate until the router draws them; a new size keeps every net
# and its extracted wires.
set removal_margin 0.015
set sizing_margin 0.005

# Hold slack, in ns, that an edited cell's output keeps at every corner
set hold_floor 0.010

# Extra setup slack, in ns, that a buffer needs before its removal is tried
set removal_slack_extra 0.0

# Classes of cells that may be taken out, and that may get a smaller drive. Hold buffers keep
# their place and size.
set removal_classes {repair setup buffer}
set sizing_classes {repair setup buffer logic}

# Slower thresholds of the same footprint to try, slowest first; no cell goes to SLVT
set slower_thresholds {SL {R L} L {R}}

# Signal layers, whose metal fill is drawn again after routing
set metal_fill_layers {M1 M2 M3 M4 M5 M6 M7}

# Setup slack, in ns, above the guard that the timing ECO after routing asks of each endpoint,
# undoing the edits on the worst path of every endpoint below it
set restore_margin 0.002
