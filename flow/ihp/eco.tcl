# IHP ECO settings

# Margins in ns, kept in hand against the sign-off's own extraction
set eco_setup_margin 0.02
set eco_hold_margin 0.03
set eco_rounds 4

# Clock pin slew at the slow corner above which the driving clock buffer is upsized, in ns
set eco_clock_slew 0.2

# Setup margin of the functional change's repair of its new logic, in ns, before routing
set change_setup_margin 0.3
