# Margin of the scan_en tree to the flow's budget. The flow's constraints time scan_en on clk with
# an input delay of 40% of the period, so that its tree is built and repaired to a known delay;
# the setup slack of the paths from scan_en at the slow corner is the tree's margin to that budget.

source [file join [file dirname [info script]] load.tcl]
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
    if {![file exists $build/finish_$corner.spef]} {
        error "scan_enable_margin: no extraction $build/finish_$corner.spef"
    }
    read_spef -corner $corner $build/finish_$corner.spef
}

set scan_enable [get_ports scan_en]
set pins [all_fanout -from $scan_enable -endpoints_only -flat]
set start [expr {min([get_property $scan_enable arrival_max_rise], [get_property $scan_enable arrival_max_fall])}]
set latest 0.0
foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set paths [find_timing_paths -path_delay max -scenes slow -from $scan_enable -group_path_count 1 -sort_by_slack]
if {[llength $pins] == 0 || [llength $paths] == 0} {
    error "scan_enable_margin: no timed path from scan_en"
}
set path_end [lindex $paths 0]
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]
puts [format "scan_enable_margin: scan_en reaches %d pins in at most %.3f ns at the slow corner" [llength $pins] \
    [expr {($latest - $start) / $time_unit}]]
puts [format "scan_enable_margin: input delay %.3f ns (40%% of the clk period); worst setup slack from scan_en %.4f ns at the slow corner, to %s" \
    [expr {$budget / $time_unit}] [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
