name,figure,value
falaise_asap7,bench_config_clear_clk,267.1
falaise_asap7,bench_config_clear_hclk,89
falaise_asap7,bench_config_clear_window_cycles,137
falaise_asap7,bench_latency_cycles,24
falaise_asap7,bench_reset_ready_cycles,13
falaise_asap7,bench_slots,7
falaise_asap7,bench_window_cycles,137
falaise_asap7,cell_area_um2,5831.26
falaise_asap7,core_area_um2,11997.2
falaise_asap7,die_area_um2,12481.9
falaise_asap7,excepted_endpoints,824
falaise_asap7,exceptions,12
falaise_asap7,hold_slack_ns,0.003915
falaise_asap7,max_delays_ns,13.333
falaise_asap7,period_ns,0.833
falaise_asap7,power_mw,5.15705
falaise_asap7,setup_slack_ns,0.017115
falaise_asap7,synth_cells,29898
falaise_asap7,timed_endpoints,31573
falaise_asap7,window_cycles_per_budget,0.951389
falaise_asap7,wire_length_um,292304
falaise_asap7_1.2,bench_config_clear_clk,275.7
falaise_asap7_1.2,bench_config_clear_hclk,104
falaise_asap7_1.2,bench_config_clear_window_cycles,137
falaise_asap7_1.2,bench_latency_cycles,24
falaise_asap7_1.2,bench_reset_ready_cycles,12
falaise_asap7_1.2,bench_slots,7
falaise_asap7_1.2,bench_window_cycles,137
falaise_asap7_1.2,cell_area_um2,5988.71
falaise_asap7_1.2,core_area_um2,12137.6
falaise_asap7_1.2,die_area_um2,12625.1
falaise_asap7_1.2,excepted_endpoints,824
falaise_asap7_1.2,exceptions,12
falaise_asap7_1.2,hold_slack_ns,0.005443
falaise_asap7_1.2,max_delays_ns,13.443
falaise_asap7_1.2,period_ns,0.943
falaise_asap7_1.2,power_mw,4.80778
falaise_asap7_1.2,setup_slack_ns,0.025386
falaise_asap7_1.2,synth_cells,29979
falaise_asap7_1.2,timed_endpoints,31573
falaise_asap7_1.2,window_cycles_per_budget,0.951389
falaise_asap7_1.2,wire_length_um,297912
falaise_asap7_1.3,bench_config_clear_clk,275.7
falaise_asap7_1.3,bench_config_clear_hclk,104
falaise_asap7_1.3,bench_config_clear_window_cycles,137
falaise_asap7_1.3,bench_latency_cycles,24
falaise_asap7_1.3,bench_reset_ready_cycles,12
falaise_asap7_1.3,bench_slots,7
falaise_asap7_1.3,bench_window_cycles,137
falaise_asap7_1.3,cell_area_um2,5988.44
falaise_asap7_1.3,core_area_um2,12137.6
falaise_asap7_1.3,die_area_um2,12625.1
falaise_asap7_1.3,excepted_endpoints,824
falaise_asap7_1.3,exceptions,12
falaise_asap7_1.3,hold_slack_ns,0.005443
falaise_asap7_1.3,max_delays_ns,13.443
falaise_asap7_1.3,period_ns,0.943
falaise_asap7_1.3,power_mw,4.75888
falaise_asap7_1.3,setup_slack_ns,0.025378
falaise_asap7_1.3,synth_cells,29979
falaise_asap7_1.3,timed_endpoints,31573
falaise_asap7_1.3,window_cycles_per_budget,0.951389
falaise_asap7_1.3,wire_length_um,297913
falaise_ihp,bench_config_clear_clk,269.5
falaise_ihp,bench_config_clear_hclk,77
falaise_ihp,bench_config_clear_window_cycles,137
falaise_ihp,bench_latency_cycles,24
falaise_ihp,bench_reset_ready_cycles,16
falaise_ihp,bench_slots,7
falaise_ihp,bench_window_cycles,137
falaise_ihp,cell_area_um2,912010
falaise_ihp,core_area_um2,2.00157e+06
falaise_ihp,die_area_um2,2.04548e+06
falaise_ihp,excepted_endpoints,824
falaise_ihp,exceptions,12
falaise_ihp,hold_slack_ns,0.066692
falaise_ihp,max_delays_ns,25.714
falaise_ihp,period_ns,5.714
falaise_ihp,power_mw,24.3641
falaise_ihp,setup_slack_ns,0.390146
falaise_ihp,synth_cells,39717
falaise_ihp,timed_endpoints,31573
falaise_ihp,window_cycles_per_budget,0.951389
falaise_ihp,wire_length_um,4.06633e+06
falaise_ihp_1.2,bench_config_clear_clk,269.5
falaise_ihp_1.2,bench_config_clear_hclk,77
falaise_ihp_1.2,bench_config_clear_window_cycles,137
falaise_ihp_1.2,bench_latency_cycles,24
falaise_ihp_1.2,bench_reset_ready_cycles,16
falaise_ihp_1.2,bench_slots,7
falaise_ihp_1.2,bench_window_cycles,137
falaise_ihp_1.2,cell_area_um2,1.00374e+06
falaise_ihp_1.2,core_area_um2,2.15613e+06
falaise_ihp_1.2,die_area_um2,2.2017e+06
falaise_ihp_1.2,excepted_endpoints,824
falaise_ihp_1.2,exceptions,12
falaise_ihp_1.2,hold_slack_ns,0.032043
falaise_ihp_1.2,max_delays_ns,25.714
falaise_ihp_1.2,period_ns,5.714
falaise_ihp_1.2,power_mw,25.8544
falaise_ihp_1.2,setup_slack_ns,0.228675
falaise_ihp_1.2,synth_cells,39717
falaise_ihp_1.2,timed_endpoints,31573
falaise_ihp_1.2,window_cycles_per_budget,0.951389
falaise_ihp_1.2,wire_length_um,4.29769e+06
falaise_ihp_1.3,bench_config_clear_clk,269.5
falaise_ihp_1.3,bench_config_clear_hclk,77
falaise_ihp_1.3,bench_config_clear_window_cycles,137
falaise_ihp_1.3,bench_latency_cycles,24
falaise_ihp_1.3,bench_reset_ready_cycles,16
falaise_ihp_1.3,bench_slots,7
falaise_ihp_1.3,bench_window_cycles,137
falaise_ihp_1.3,cell_area_um2,1.00348e+06
falaise_ihp_1.3,core_area_um2,2.15613e+06
falaise_ihp_1.3,die_area_um2,2.2017e+06
falaise_ihp_1.3,excepted_endpoints,824
falaise_ihp_1.3,exceptions,12
falaise_ihp_1.3,hold_slack_ns,0.032049
falaise_ihp_1.3,max_delays_ns,25.714
falaise_ihp_1.3,period_ns,5.714
falaise_ihp_1.3,power_mw,25.8525
falaise_ihp_1.3,setup_slack_ns,0.228687
falaise_ihp_1.3,synth_cells,39717
falaise_ihp_1.3,timed_endpoints,31573
falaise_ihp_1.3,window_cycles_per_budget,0.951389
falaise_ihp_1.3,wire_length_um,4.29778e+06
