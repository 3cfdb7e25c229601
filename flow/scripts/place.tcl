# Placement stage

source [file join [file dirname [info script]] load.tcl]
puts "place: $::env(LEVEL)"
read_db $build/2_floorplan.odb
read_constraints

# Place once for wire length, then stitch the chains by location
global_placement -density $place_density
source $flow/scripts/scan_stitch.tcl

# Place again with timing and routes, chains included
global_placement -density $place_density -timing_driven -routability_driven -incremental

# Buffer the ports and repair slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
buffer_ports
if {[info exists port_output_driver]} {
    source $flow/scripts/port_drivers.tcl
    set port_cells [fix_port_drivers]
}
set_max_fanout $max_fanout [current_design]
repair_design

# Where the kit sets a threshold rule, faster flavors on the paths near the clock, ahead of repair
if {[info exists vt_slack_share]} {
    source $flow/scripts/vt_assign.tcl
    assign_thresholds place
}

# Repair setup on placed wires, keeping every register and the reset gates, so that checks still pair them
hook repair
repair_thresholds_first $setup_margin
repair_timing -setup -setup_margin $setup_margin

# Legalize
adopt_cells
detailed_placement

# Add the spares in the free sites of each region, then share the ties among all their loads,
# spares' inputs included, and legalize the new ties
source $flow/scripts/spares.tcl
source $flow/scripts/ties.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
if {[info exists port_cells]} {
    report_port_drivers place $port_cells
}

# Report and save
estimate_parasitics -placement
report_stage place
report_channels place
write_db $build/3_place.odb
write_def $build/3_place.def
puts "place: wrote $build/3_place.odb and $build/3_place.def"

# Time the functional mode alone, scan flops and clock gates included
report_mode place func
