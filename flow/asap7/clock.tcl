# ASAP7 clock tree

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_options [list -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_size 24 -sink_clustering_max_diameter 10]
set clock_skew_limit 30

