# ASAP7 clock tree

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Let a leaf span up to 60 um, so that the fanout limit of 24 closes it and not its span. The
# registers behind each record gate of the window store are spread at one per 100 um2, so 24
# of them span some 55 um. A 10 um span left 2.5 registers on the mean leaf of those branches.
set clock_options [list -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_size 24 -sink_clustering_max_diameter 60]
set clock_skew_limit 30


# Port registers: the specification's limit is 5% of the period or 30 ps, whichever is more.
# Those further than half of it from the mean arrival get a delay on their clock pins, to leave
# room for routing and extraction.
set port_skew_share 0.05
set port_skew_floor 30
set port_skew_aim 0.5
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R}
set clock_delay_slew 70
