# Routing stage

source [file join [file dirname [info script]] load.tcl]
puts "route: $::env(LEVEL)"
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route globally, and report overflow by layer
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
report_overflow route first

# Repair timing and antennas on the global routes
estimate_parasitics -global_routing
hook repair
global_route -start_incremental
# A kit may set margins of its own for the global routes, whose estimates part from the extraction
# that the ECO stage times
set margin_setup [expr {[info exists route_setup_margin] ? $route_setup_margin : $setup_margin}]
set margin_hold [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
repair_thresholds_first $margin_setup
repair_timing -setup -setup_margin $margin_setup -skip_last_gasp
repair_hold $margin_hold
if {$antenna_cell ne ""} {
    repair_antennas $antenna_cell -ratio_margin 30
}
adopt_cells
detailed_placement
global_route -end_incremental
report_overflow route final
check_placement -verbose

# Put the decap cells into the free rows before detailed routing, so that the router sees their
# Metal1
if {[info exists decap_share]} {
    source $flow/scripts/decap.tcl
    insert_decaps route $decap_share
    check_placement -verbose
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
puts "route: [detailed_route_num_drvs] violations left by the router"
check_antennas -report_file $reports/route_antennas.rpt

# Save, then report on extracted wires
write_db $build/5_route.odb
write_def $build/5_route.def
read_extraction route
report_stage route
report_wire_length -summary -detailed_route
puts "route: wrote $build/5_route.odb and $build/5_route.def"
