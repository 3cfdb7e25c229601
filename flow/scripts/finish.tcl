# Finishing stage

source [file join [file dirname [info script]] load.tcl]
puts "finish: $::env(LEVEL)"
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $flow/$kit/clock.tcl

# Fill the rows, then the metal where the kit has density rules
filler_placement $fill_cells
if {[file exists $flow/$kit/fill.tcl]} {
    source $flow/scripts/metal_fill.tcl
}

# Take any metal fill out of the keep-out, which belongs to the top level
set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    foreach keepout $keepouts {
        if {[overlap $shape $keepout] > 0} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "finish: $removed fill shapes taken out of the keep-out, [llength [$block getFills]] left"
global_connect
check_placement -verbose

# Stop if a repair changed a port cell that the kit's rule fixes
if {[info exists port_output_driver]} {
    source $flow/scripts/port_drivers.tcl
    if {[check_port_drivers finish] > 0} {
        error "finish: port cells differ from the rule"
    }
}

# Save the layout, and the netlist without fill and decap cells
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $build/final.v

# Report on extracted wires
read_extraction finish
report_stage finish
report_port_skew finish

# Report how long scan_en takes to reach the scan flops, which the test protocol must allow
# between its edge and the next clock edge
set scan_enable [get_ports scan_en]
set start [expr {min([get_property $scan_enable arrival_max_rise], [get_property $scan_enable arrival_max_fall])}]
set latest 0.0
set scan_enable_pins [all_fanout -from $scan_enable -endpoints_only -flat]
foreach pin $scan_enable_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
puts [format "finish: scan_en reaches %d pins in at most %.3f ns at the slow corner" [llength $scan_enable_pins] \
    [expr {($latest - $start) / $time_unit}]]

# List the views that the stream merge needs
set views [open $build/gds_views.txt w]
puts $views "technology $layer_map"
puts $views "lef $tech_lef"
foreach lef $cell_lefs {
    puts $views "lef $lef"
}
foreach gds $gds_files {
    puts $views "gds $gds"
}
close $views
puts "finish: wrote $build/6_final.odb, $build/6_final.def and $build/final.v"
