# IHP clock tree

# Liberty's fanout limit of 8 binds the leaves of the tree too
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_options [list -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60]
set clock_skew_limit 0.15


# Port registers: the specification's limit is 2% of the period or 0.3 ns, whichever is more.
# Those further than half of it from the mean arrival get a delay on their clock pins, to leave
# room for routing and extraction.
set port_skew_share 0.02
set port_skew_floor 0.3
set port_skew_aim 0.5
set clock_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_delay_slew 0.2
