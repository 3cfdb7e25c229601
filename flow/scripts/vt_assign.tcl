# Threshold assignment ahead of setup repair. Every cell on the worst path to an endpoint whose
# setup slack at the slow corner lies under the kit's share of the period (vt_slack_share) takes
# the next faster flavor of the same footprint (vt_faster: RVT to LVT). Flavors of one cell have
# the same outline and pins, so the swap costs no area and moves no pin; the repair after it then
# sizes and buffers only where the faster flavor is not enough. It runs before the clock tree is
# built and the spares are placed; clock gates keep their flavor.

proc faster_flavor {master_name} {
    global vt_faster dont_use
    foreach {from to} $vt_faster {
        if {![string match *_$from $master_name]} continue
        set name [string range $master_name 0 end-[string length $from]]$to
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                return ""
            }
        }
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            return $name
        }
    }
    return ""
}

proc assign_thresholds {stage} {
    global vt_slack_share
    set period [get_property [get_clocks clk] period]
    set limit [expr {$vt_slack_share * $period}]
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $limit] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_port]} continue
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set block [ord::get_db_block]
    set swapped 0
    set registers 0
    foreach name [dict keys $cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set faster [faster_flavor [[$inst getMaster] getName]]
        if {$faster eq ""} continue
        if {[[$inst getMaster] isSequential]} {
            incr registers
        }
        replace_cell [get_cells $name] $faster
        incr swapped
    }
    puts [format "$stage: %d cells on paths with setup slack under %.1f (%.0f%% of the period) took a faster flavor, %d of them registers" \
        $swapped $limit [expr {100 * $vt_slack_share}] $registers]
}
