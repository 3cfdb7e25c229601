# ASAP7 ECO settings

# Margins in ps, kept in hand against the sign-off's own extraction. Release 2.1's routed layout
# read within 0.4 ps of sign-off at both sides, and each hold repair also pads some 0.6% of the
# cell area, so the hold margin is 2 ps.
set eco_setup_margin 3
set eco_hold_margin 2
set eco_rounds 4

# Clock pin slew at the slow corner above which the driving clock buffer is upsized, in ps
set eco_clock_slew 70

# Setup margin of the functional change's repair of its new logic, in ps, before routing
set change_setup_margin 10
