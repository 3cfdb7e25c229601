# Finishing stage

source [file join [file dirname [info script]] load.tcl]
puts "finish: $::env(LEVEL)"
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the rows, then the metal where the kit has density rules
filler_placement $fill_cells
if {[info exists fill_rules]} {
    density_fill -rules $fill_rules
}
global_connect
check_placement -verbose

# Save the layout and the netlist without fill
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Report on extracted wires
read_extraction finish
report_stage finish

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
