# Release 1.2 on spare gates

# Nets of release 1.1's layout that the change joins, each with the cell and master that must drive it
set metal_nets {
    net1061  {rebuffer1061 INVx1_ASAP7_75t_SL}
    net1062  {rebuffer1062 INVx1_ASAP7_75t_SL}
    _23656_  {_45643_ OR2x2_ASAP7_75t_R}
}

# net1062 is the idle term (phase IDLE without input_valid) at input C of the take's OA211 _40715_,
# and net1061 its inverse. _23656_ is the inverse of window_clear (phase OUTPUT with window_done).
# A NAND2 of the two inverses gives the idle term or window_clear.
set metal_gates {
    idle_or_boundary  nand2  {A net1061 B _23656_}  eco_idle_or_boundary
}

# Pins of the start that move to a new net, with the net that they leave
set metal_loads {
    _40715_ C net1062 eco_idle_or_boundary
}

# Clearance around the changed nets in which the metal fill is taken out and drawn again, in um
set metal_fill_margin 5.0

# Layers whose fill the change may take out and draw again
set metal_fill_layers {M1 M2 M3 M4 M5 M6 M7}
