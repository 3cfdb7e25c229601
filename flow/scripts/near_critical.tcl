# Endpoints near the setup limit

source [file join [file dirname [info script]] load.tcl]
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints

# Time both modes on the finishing stage's extraction
read_modes finish
set share 0.05
foreach clock {clk hclk} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$share * $period}]
    set count 0
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $limit] {
        if {[get_name [$path_end target_clk]] eq $clock} {
            incr count
        }
    }
    puts [format "near_critical: %s, %d endpoints with setup slack under %.0f%% of the period (%.4f) at the slow corner" \
        $clock $count [expr {100 * $share}] [expr {$limit / $time_unit}]]
}
