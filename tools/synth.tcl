# Falaise-TCR synthesis

source $::env(KIT_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

puts "synth: $::env(LEVEL) on $::env(KIT), $::env(THREADS) threads"
set_thread_count $::env(THREADS)

# Read slow-corner libraries
foreach library $libraries(slow) {
    read_liberty $library
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Bar flops without a scan twin, and the scan flops, which the floorplan swaps in
set_dont_use [concat $dont_use $scan_cells]

# Keep every register of the source, so that registers pair by name in the checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read sources
set options [list -top $::env(TOP)]
foreach folder $::env(RTL_INCLUDES) {
    lappend options -include $folder
}
read_rtl {*}$options {*}$::env(RTL_FILES)
puts "synth: [llength $::env(RTL_FILES)] source files"

# Read constraints
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Build
# ASAP7 at 0.833 ns: high effort builds at medium as well and keeps the better, and its result
# routed with 64 um2 less cell area than medium's at the same slack (runs/release_2.1.rst, run E).
# IHP builds at the default effort, as in release 2.0.
if {$::env(KIT) eq "asap7"} {
    synthesize -effort high -stages $build/synth_stages
} else {
    synthesize -stages $build/synth_stages
}
report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Write netlist
write_netlist -flat $build/synth.v
write_register_record -flat $build/synth_registers.tsv
puts "synth: wrote $build/synth.v"
