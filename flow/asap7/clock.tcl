# ASAP7 clock tree

# Price clock wires by M5, which carries the trunks, not by the platform's mean of all layers
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 10 -max_skew 30
