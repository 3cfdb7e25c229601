# ASAP7 spare cells

# Spares in each region, as a share of its logic cells
set spare_share 0.01

# Kinds of spare: name, master and weight in the mix. The kit has no 2-input multiplexer, so an
# AO22 stands in, with an inverter spare on one of its selects. Spares are RVT, the flavor of the
# three that leaks least.
set spare_mix [list \
    inv INVx1_ASAP7_75t_R 5 \
    nand2 NAND2x1_ASAP7_75t_R 4 \
    nor2 NOR2x1_ASAP7_75t_R 4 \
    aoi21 AOI21x1_ASAP7_75t_R 3 \
    mux2 AO22x1_ASAP7_75t_R 2 \
    flop [dict get $scan_twins DFFHQNx1_ASAP7_75t_R] 2]

# Largest distance from a spare to the tie-high net that holds its inputs, in um
set spare_tie_reach 20
