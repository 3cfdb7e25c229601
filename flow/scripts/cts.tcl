# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
puts "cts: $::env(LEVEL)"
read_db $build/3_place.odb
read_constraints

# Build the trees of clk and hclk, through the clock gates
source $flow/$kit/clock.tcl
hook clock_tree
clock_tree_synthesis {*}$clock_options
set_propagated_clock [all_clocks]

# Count port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup at the slow corner, then hold at the fast one, shift paths included
estimate_parasitics -placement
hook repair
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Legalize
adopt_cells
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_stage cts
write_db $build/4_cts.odb
puts "cts: wrote $build/4_cts.odb"
