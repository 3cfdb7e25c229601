# IHP SG13G2 kit settings

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries and views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
set layer_map $platform/sg13g2.lyt
set corners {slow fast}
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set time_unit 1.0

# Cells
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set scan_cells {sg13g2_sdf*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
set tap_cell {}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set antenna_cell sg13g2_antennanp
set max_fanout 8

# Scan twins: plain flop, scan flop, then the twin's data, scan-in, scan-enable and output pins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_pins {data D scan_in SCD scan_enable SCE output Q reset RESET_B}

# Layers
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}
set pin_layers {horizontal Metal3 vertical Metal2}
set all_routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set rc_script $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules

# Hold margin for repair, in ns
set hold_margin 0.02

# Routing
set route_adjustment 0.1
set fill_rules $platform/fill.json
