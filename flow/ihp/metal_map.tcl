# Release 1.2 on spare gates

# Nets of release 1.1's layout that the change joins, each with the cell and master that must drive it
set metal_nets {
    _00250_  {_31733_ sg13g2_nand2b_1}
    net9217  {rebuffer9217 sg13g2_inv_1}
    net9218  {rebuffer9218 sg13g2_inv_1}
}

# _00250_ is the inverse of window_clear (phase OUTPUT with window_done). net9217 is the idle term
# (phase IDLE without input_valid), and net9218 its inverse, which blocks the take in the NOR3
# _33183_. The take's NOR3 gets the idle term or window_clear, inverted, in its place.
set metal_gates {
    idle_or_boundary_n  nor2  {A net9217 B eco_window_clear}  eco_idle_or_boundary_n
    window_clear        inv   {A _00250_}                     eco_window_clear
}

# Pins of the start that move to a new net, with the net that they leave
set metal_loads {
    _33183_ B net9218 eco_idle_or_boundary_n
}

# Clearance around the changed nets in which the metal fill is taken out and drawn again, in um
set metal_fill_margin 5.0

# Layers whose fill the change may take out and draw again
set metal_fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
