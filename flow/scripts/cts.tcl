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

# Delay the clock pins of port registers that the tree clocks early, one group per leaf net.
# Try each delay cell and keep the one that brings the group nearest the mean at the slow corner.
estimate_parasitics -placement
set delayed 0
foreach clock {clk hclk} {
    set aim [expr {$port_skew_aim * [port_skew_limit $clock]}]
    set mean [mean_clock_arrival $clock slow]
    set groups {}
    foreach pin [port_clock_pins $clock] {
        if {$mean - [clock_arrival $pin slow] > $aim} {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    dict for {net pins} $groups {
        # Take the name that the inserted buffer was given, which adds a number to the one asked for
        set buffer [get_full_name [insert_buffer -buffer_cell [lindex $clock_delay_cells 0] -load_pins $pins \
            -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_${delayed}_net]]
        set best ""
        foreach cell $clock_delay_cells {
            replace_cell [get_cells $buffer] $cell
            estimate_parasitics -placement
            set mean [mean_clock_arrival $clock slow]
            set gap 0.0
            set slew 0.0
            foreach pin $pins {
                set gap [expr {max($gap, abs([clock_arrival $pin slow] - $mean))}]
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
            if {$slew <= $clock_delay_slew && ($best eq "" || $gap < $best_gap)} {
                set best $cell
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            set best [lindex $clock_delay_cells 0]
            set best_gap none
        }
        replace_cell [get_cells $buffer] $best
        puts "cts: $clock, [llength $pins] port registers on $net delayed by $best, within $best_gap of the mean"
        incr delayed
    }
}
estimate_parasitics -placement
puts "cts: $delayed clock delays for port registers"

# Repair setup at the slow corner, then hold at the fast one, shift paths included
hook repair
repair_thresholds_first $setup_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold $hold_margin

# Legalize
adopt_cells
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_stage cts
report_port_skew cts
write_db $build/4_cts.odb
puts "cts: wrote $build/4_cts.odb"
