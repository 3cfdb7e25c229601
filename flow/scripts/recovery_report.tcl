# Reports of a final layout for the power and area recovery: every cell with its class, region,
# drive, flavour and setup slack, every endpoint's slack in both modes, and the electrical checks.
# REPORT_LAYOUT names the layout's folder, REPORT_OUT the folder of the reports, and
# FLOW_CORNERS should hold slow, typical and fast.

source [file join [file dirname [info script]] load.tcl]
source $flow/scripts/recovery_lib.tcl
set layout $::env(REPORT_LAYOUT)
set out $::env(REPORT_OUT)
set label $::env(REPORT_LABEL)
file mkdir $out
set start_time [clock seconds]
puts "report: $::env(LEVEL) $label, layout $layout, reports in $out"

read_db $layout/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $flow/$kit/clock.tcl

# Extract the layout as sign-off does and time both modes at every corner
write_extraction report_$label
read_modes report_$label
report_modes report_$label all
file copy -force $reports/report_${label}_modes_all.txt $out/modes.txt

# Cells, endpoints and electrical checks
set classes [cell_classes]
write_cell_table $out/cells.tsv $classes
write_endpoints $out/endpoints
set violations [electrical_violations]
set file [open $out/electrical.txt w]
foreach {kind count} $violations {
    puts $file "$kind $count"
    puts "report: $kind violations $count"
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_violators.txt

# Utilization and density as the stages report them, and the worst paths
report_stage report_$label
file copy -force $reports/report_${label}_paths.txt $out/paths.txt
file copy -force $reports/report_${label}_density.txt $out/density.txt
puts "report: took [expr {[clock seconds] - $start_time}] s"
