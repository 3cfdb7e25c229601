# IHP clock tree

# Liberty's fanout limit of 8 binds the leaves of the tree too
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_options [list -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60]
set clock_skew_limit 0.15

