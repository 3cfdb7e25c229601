# Stage setup

set flow [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(KIT)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source $flow/$kit/setup.tcl

# Read libraries by corner
define_corners {*}$corners
foreach corner $corners {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# Constraints, derates, wire values and layers, once the design is in
proc read_constraints {} {
    global rc_script extra_layer_rc dont_use clock_wire_layer
    read_sdc $::env(FLOW_SDC)

    # Derate 5% early and late on cells and nets
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay

    source $rc_script
    if {[info exists extra_layer_rc]} {
        foreach {layer resistance} $extra_layer_rc {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    set_dont_use $dont_use
    set_layers
}

# Routing layers, once the floorplan has made tracks
proc set_layers {} {
    global signal_layers clock_layers
    if {[llength [[ord::get_db_block] getTrackGrids]] == 0} return
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

# Standard cells only: no fill, decap or tap
proc standard_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        lappend found $inst
    }
    return $found
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Area shared by two boxes, in dbu squared
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {double($dx) * $dy}]
}

# Placed cell area over the free area, for the core and each region
proc report_density {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set areas [list core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
    foreach region [$block getRegions] {
        set boxes {}
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend areas [$region getName] $boxes
    }
    set cells {}
    foreach inst [standard_cells] {
        if {![$inst isPlaced]} continue
        set bbox [$inst getBBox]
        lappend cells [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    set square [expr {double([dbu 1]) * [dbu 1]}]
    set lines {}
    foreach {name boxes} $areas {
        set free 0.0
        set used 0.0
        foreach box $boxes {
            set free [expr {$free + [overlap $box $box]}]
            foreach keepout $keepouts {
                set free [expr {$free - [overlap $box $keepout]}]
            }
            foreach cell $cells {
                set used [expr {$used + [overlap $box $cell]}]
            }
        }
        lappend lines [format "density %-8s %5.1f%%   cells %11.1f um2   free %11.1f um2" \
            $name [expr {100.0 * $used / $free}] [expr {$used / $square}] [expr {$free / $square}]]
    }
    return [join $lines \n]
}

# Worst setup paths at the slow corner: slack, clock, logic levels, start and end
proc report_worst_paths {file count} {
    set report [open $file w]
    puts $report [format "%10s  %-8s  %6s  %s" "slack(ns)" group levels "start -> end"]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pins [[$path_end path] pins]
        set start [$path_end startpoint]
        set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [$start instance]]}]
        set levels 0
        foreach pin $pins {
            if {$pin eq $start} break
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            if {[get_full_name [$pin instance]] eq $start_cell} continue
            incr levels
        }
        set clock [$path_end path_group_name]
        puts $report [format "%10.3f  %-8s  %6d  %s -> %s" [expr {[$path_end slack] * 1e9}] $clock $levels \
            [get_full_name $start] [get_full_name [lindex $pins 0]]]
    }
    close $report
}

# Stage figures: cells, area, utilization, slack, densities
proc report_stage {stage} {
    global reports thresholds slvt_share_limit
    set block [ord::get_db_block]
    set cells [standard_cells]
    set area [cell_area $cells]
    set core [$block getCoreArea]
    set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        set free [expr {$free - [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] / [dbu 1] / [dbu 1]}]
    }
    puts [format "$stage: %d cells, area %.1f um2, utilization %.1f%%" [llength $cells] $area [expr {100 * $area / $free}]]

    # Count SLVT cells against their limit
    if {[info exists slvt_share_limit]} {
        set slvt 0
        foreach inst $cells {
            if {[string match *_SL [[$inst getMaster] getName]]} {
                incr slvt
            }
        }
        set share [expr {double($slvt) / [llength $cells]}]
        puts [format "$stage: SLVT %d cells, %.1f%% (limit %.0f%%)" $slvt [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
        if {$share > $slvt_share_limit} {
            error "$stage: SLVT cells exceed their share of [expr {100 * $slvt_share_limit}]%"
        }
    }

    # Slack by clock, setup at the slow corner and hold at the fast one
    foreach clock {clk hclk} {
        set setup [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
        set hold [find_timing_paths -path_delay min -scenes fast -path_group $clock -group_path_count 1]
        set setup_slack [expr {[llength $setup] ? [format %.3f [expr {[[lindex $setup 0] slack] * 1e9}]] : "none"}]
        set hold_slack [expr {[llength $hold] ? [format %.3f [expr {[[lindex $hold 0] slack] * 1e9}]] : "none"}]
        puts "$stage: $clock setup WNS $setup_slack ns (slow), hold WNS $hold_slack ns (fast)"
    }
    puts [format "$stage: setup TNS %.3f ns, WNS %.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd max] * 1e9}]]

    set density [report_density]
    foreach line [split $density \n] {
        puts "$stage: $line"
    }
    set file [open $reports/${stage}_density.txt w]
    puts $file $density
    close $file
    report_worst_paths $reports/${stage}_paths.txt 40
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/${stage}_setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Give cells of no region, such as new buffers, the region they stand in, so that legalizing keeps them there
proc adopt_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} continue
        set bbox [$inst getBBox]
        set x [$bbox xCenter]
        set y [$bbox yCenter]
        foreach entry $boxes {
            lassign $entry region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $region addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "regions: $adopted new cells joined the region they stand in"
}

# Overflow from the global router's report, over the die and in the network region, by direction.
# The report gives no layer, so the layers' own totals come from the router's table in the log.
proc report_overflow {file label} {
    set block [ord::get_db_block]
    set boxes {}
    foreach box [[$block findRegion network] getBoundaries] {
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    foreach where {die network} {
        foreach direction {Horizontal Vertical} {
            set overflow($where,$direction) 0
            set edges($where,$direction) 0
        }
    }
    if {[file exists $file]} {
        set report [open $file]
        foreach line [split [read $report] \n] {
            if {[regexp {violation type: (\w+)} $line -> direction]} continue
            if {[regexp {congestion:(\d+)} $line -> amount]} continue
            if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set places die
            foreach box $boxes {
                lassign $box b0 c0 b1 c1
                if {$x >= $b0 && $x < $b1 && $y >= $c0 && $y < $c1} {
                    lappend places network
                    break
                }
            }
            foreach where $places {
                incr overflow($where,$direction) $amount
                incr edges($where,$direction)
            }
        }
        close $report
    }
    foreach where {die network} {
        foreach direction {Horizontal Vertical} {
            puts [format "route: %s overflow %-8s %-10s %4d tracks on %4d gcell edges" $label $where $direction \
                $overflow($where,$direction) $edges($where,$direction)]
        }
    }
}

# Setup slack in one mode, from that mode's constraints beside the flow's, at the slow corner
proc report_mode {stage mode} {
    read_sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
    foreach clock {clk hclk} {
        set paths [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
        puts "$stage: $mode mode, $clock setup WNS $slack ns (slow)"
    }
    puts [format "$stage: $mode mode, setup TNS %.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
}
