# IHP clock tree

# Liberty's fanout limit of 8 binds the leaves of the tree too
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Let a leaf span up to 400 um, so that the fanout limit closes it and not its span. The 36
# registers behind each record gate of the window store are spread at one per 8,000 um2, so
# eight of them span some 290 um. A 60 um span left 1.6 registers on the mean leaf of those branches.
set clock_options [list -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 400]
set clock_skew_limit 0.15


# Port registers: the specification's limit is 2% of the period or 0.3 ns, whichever is more.
# Those further than a quarter of it from the mean arrival get a delay on their clock pins, to
# leave room for routing and extraction. The ingest registers, which the tree clocks early, moved
# a further 0.09 ns from the mean between this stage and the routed layout.
set port_skew_share 0.02
set port_skew_floor 0.3
set port_skew_aim 0.25
set clock_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_delay_slew 0.2
