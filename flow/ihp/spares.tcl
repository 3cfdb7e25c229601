# IHP spare cells

# Spares in each region, as a share of its logic cells
set spare_share 0.01

# Kinds of spare: name, master and weight in the mix. The scan flop weighs half of ASAP7's,
# because it takes the area of ten IHP inverters.
set spare_mix [list \
    inv sg13g2_inv_1 5 \
    nand2 sg13g2_nand2_1 4 \
    nor2 sg13g2_nor2_1 4 \
    aoi21 sg13g2_a21oi_1 3 \
    mux2 sg13g2_mux2_1 2 \
    flop [dict get $scan_twins sg13g2_dfrbpq_1] 1]

# Largest distance from a spare to the tie-high net that holds its inputs, in um
set spare_tie_reach 20
