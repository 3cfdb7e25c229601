# IHP clock tree

# Liberty's fanout limit of 8 binds the leaves of the tree too
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
