# Power and area recovery, IHP SG13G2

# The guard: no endpoint below the smaller of its start slack and this share of the clk period
set guard_share 0.05

# Setup slack, in ns, that an edited cell keeps above the guard. A removal changes nets, whose
# wires the edit step can only estimate until the router draws them; a new size keeps every net
# and its extracted wires.
set removal_margin 0.03
set sizing_margin 0.02

# Hold slack, in ns, that an edited cell's output keeps at every corner
set hold_floor 0.08

# Extra setup slack, in ns, that a buffer needs before its removal is tried
set removal_slack_extra 0.0

# Classes of cells that may be taken out, and that may get a smaller drive. Hold buffers keep
# their place and size.
set removal_classes {}
set sizing_classes {repair setup buffer logic}

# Metal fill that comes nearer to a new wire than this, in um, is taken out: the fill rules'
# spacing to other shapes
set fill_wire_spacing 1.0

# Setup slack, in ns, above the guard that the timing ECO after routing asks of each endpoint,
# undoing the edits on its failing paths; from the second round also the edits within the radius,
# in um, of their cells (0 leaves that out)
set restore_margin 0.02
set restore_radius 0.0

# Paths that the guard protects: setup slack within this margin of the guard, or hold slack
# within this margin of the start's worst, in ns, up to this many paths an endpoint; no cell
# within the radius, in um, of their cells is edited
set protect_setup 0.1
set protect_hold 0.02
set protect_paths 10
set protect_radius 2.0

# Distance, in um, within which the wires of an edit's nets count as beside a failing path's wires
set restore_coupling 3.0

# Pin layers, and the distance in um from a changed net's pin within which a clock wire on them
# is left free for the router
set pin_layers_held {Metal1 Metal2}
set clock_hold_margin 1.0
set threshold_classes {}

# Settle step before routing: every endpoint of both modes must keep this setup slack, in ns, above
# the smaller of its start slack and the guard, and each scene's worst hold this margin above the
# start's; up to this many paths an endpoint are read for the edits to undo
set settle_margin 0.002
set settle_hold_margin 0.0
set settle_paths 10
# Depth of the fan-in of a failing path's cells whose edits are undone with the path's own
set settle_fanin_depth 2

# Every routed net that no edit changed is held as it is while the changed nets are routed
set hold_signal_nets 1

# Longest routed wire, in um, of a net of a cell that gets a smaller drive
set sizing_max_wire 200.0

# Longest routed wire, in um, of the nets that a removal joins
set removal_max_wire 100.0

# Paths within this setup margin of the guard, or hold margin of the start's worst, in ns, also
# protect the clock branches of their launch and capture cells below the common point
set protect_clock_setup 0.005
set protect_clock_hold 0.003
