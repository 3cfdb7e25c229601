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
set libraries(typical) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set time_unit 1.0

# Cells
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set scan_cells {sg13g2_sdf*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
set tap_cell {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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

# The platform's wire values give a via 2 ohms, a tenth of the kit's own 20 ohms a cut, which
# sign-off extracts. Give every via the kit's value, in kohm, for estimates and extraction.
set via_resistance {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}

# Extracted capacitance at each corner, max RC at slow and min RC at fast
set parasitic_scale {slow 1.12 typical 1.0 fast 0.88}

# Hold margin for repair, in ns
set hold_margin 0.02

# Setup margin for repair before routing, in ns. The extracted wires of the routed layout,
# at the slow corner's capacitance, come out slower than the estimates of placement and
# global routing.
set setup_margin 0.1

# Placement density of the bins, over the regions' own density of about half
set place_density 0.6

# Routing
set route_adjustment 0.1

# Shared ties. Every register holds its asynchronous RESET_B on a tie, since all resets are
# synchronous, so ties share their loads up to Liberty's fanout limit. Eight registers at the
# block's density of about one in 250 um2 lie within some 45 um of their middle, and the reach
# of 85 um keeps ties full where registers thin out; 15 um more is left to legalization.
set tie_max_loads 8
set tie_reach 100
set tie_cluster_reach 85

# Decoupling cells before detailed routing. The share of each region's free row area is set by
# the kit's Activ density rule, since a decap cell holds about twice the Activ of a fill cell.
# Capacitance in fF at the typical corner, from the kit's device models
# (scripts/decap_capacitance.py).
set decap_share 0.75
set decap_capacitance {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
