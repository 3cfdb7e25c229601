# ASAP7 kit settings

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

# Libraries and views, LVT first so that it gives the flops and clock buffers
set thresholds {L R SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set gds_files {}
foreach vt $thresholds {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layer_map $platform/KLayout/asap7.lyt
set corners {slow fast}
foreach {corner tag} {slow SS fast FF typical TT} {
    set libraries($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            lappend libraries($corner) $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend libraries($corner) $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend libraries($corner) $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}
set time_unit 1000.0

# Cells
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set scan_cells {SDF*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L

# Port cells, fixed at placement and kept by every repair. The output driver is release 2.0's
# BUFx3 SLVT a size up, so that no output is slower than 2.0's at the models' largest load. The
# input buffer is the cell behind most inputs of releases 2.0 and 2.1, whose pin load it keeps.
set port_output_driver BUFx4_ASAP7_75t_SL
set port_input_buffer BUFx2_ASAP7_75t_R

# scan_en roots a tree of some 7,900 scan-enable pins, whose budget in the flow's constraints
# missed by 38 ps behind a BUFx2 RVT. It keeps release 2.1's cell.
set port_cell_exceptions {scan_en BUFx6f_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {}
foreach vt $thresholds {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set antenna_cell {}
set max_fanout 24
set slvt_share_limit 0.28

# Scan twins: plain flop, scan flop, then the twin's data, scan-in, scan-enable and output pins
set scan_twins {}
foreach vt {L R SL} {
    foreach size {1 2 3} {
        lappend scan_twins DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
    }
}
set scan_pins {data D scan_in SI scan_enable SE output QN reset {}}

# Layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers {horizontal M4 vertical M5}
set all_routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set rc_script $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules

# Resistance of each cut in kohm, the platform's wire values. The technology LEF gives V9 none,
# so it takes V8's.
set via_resistance {V1 0.0172 V2 0.0172 V3 0.0172 V4 0.0118 V5 0.0118 V6 0.0082 V7 0.0082 V8 0.0063 V9 0.0063}

# Price clock wires by M5, which carries the trunks, not by the platform's mean of all layers
set clock_wire_layer M5

# The kit has one set of extraction rules for every corner
set parasitic_scale {slow 1.0 typical 1.0 fast 1.0}

# The platform gives the grid layers no resistance, which stops the drop analysis.
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Hold margin for repair, in ps. Release 2.1 held 5 ps to stay under the band's top. With the
# decap cells and fixed port cells the layout lands under the band's floor, so the margin is
# release 2.0's 10 ps again.
set hold_margin 10

# Delay cells that hold repair alone may use, which the dont_use list bars elsewhere. Nine in ten
# hold buffers of the first layouts at 0.833 ns delay a scan-in pin on a shift path between
# neighbouring flops. HB1xp67 gives a BUFx2's delay on 80% of its area, and HB4xp67 2.6 times
# its delay on 1.4 times its area.
set hold_delay_cells {}
foreach vt {L R SL} {
    foreach size {1 2 3 4} {
        lappend hold_delay_cells HB${size}xp67_ASAP7_75t_$vt
    }
}

# Setup margin for repair before routing, in ps. The extracted wires of the routed layout,
# at the slow corner's capacitance, come out slower than the estimates of placement and
# global routing. Release 2.1 held 10 ps; 15 ps spends the room under the band's floor that
# the decap cells and fixed port cells left.
set setup_margin 15

# Margins on the global routes, in ps. There the estimates read setup some 30 ps worse than the
# extraction after routing (run L: +5.7 ps after the threshold swaps on the global routes, +55 ps
# once extracted), and the repair to the full setup margin upsized 869 cells for paths that the
# extraction then timed with room. The global routes are repaired only where they miss, and the
# ECO stage repairs on the extracted wires, as sign-off extracts them, to its own margins. With
# the hold margin at 0 there too, the hold cells added on the global routes stayed about as many
# (600 against 605, runs N1 and N2).
set route_setup_margin 0
set route_hold_margin 0

# Thresholds: synthesis and the router's repair choose each cell's flavor by slack, within the
# SLVT share that each stage's report checks. The threshold stage at placement (vt_slack_share,
# vt_faster; flow/scripts/vt_assign.tcl) is not set: at 10% of the period it took 2,734 registers
# to LVT, whose hold buffers cost 33 um2 more than they saved (runs/release_2.1.rst, run B).

# Each setup repair first swaps thresholds alone, which costs no area, then sizes and buffers what
# is left. On release 2.0's pins this took 100 um2 off the routed cell area at 0.833 ns (run G).
set repair_vt_first 1

# Placement density of the bins, over the regions' own density of about half
set place_density 0.6

# Routing
set route_adjustment 0.15

# Shared ties. Their loads are mostly the spares' inputs, a spare to every hundred cells or
# about 5 um apart, so a full tie of eight loads spans some 15 um.
set tie_max_loads 8
set tie_reach 20
set tie_cluster_reach 16

# Decoupling cells before detailed routing, RVT, which leaks least at the same capacitance. The
# kit's Liberty does not model them, so sign-off's power leaves them out. Capacitance in fF at the
# typical corner, estimated from the kit's device models (scripts/decap_capacitance.py).
set decap_share 0.75
set decap_capacitance {DECAPx10_ASAP7_75t_R 3.95 DECAPx6_ASAP7_75t_R 2.37 DECAPx4_ASAP7_75t_R 1.58
    DECAPx2_ASAP7_75t_R 0.79 DECAPx1_ASAP7_75t_R 0.40}
