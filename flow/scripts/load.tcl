# Stage setup

set flow [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(KIT)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source $flow/$kit/setup.tcl

# A report may time more corners than the stages do, such as the typical one
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}

# Run a hook of the tool in use, from the folder that the make include names
proc hook {name} {
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
source $flow/scripts/overflow.tcl

# Read libraries by corner
define_corners {*}$corners
foreach corner $corners {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# Constraints, derates, wire values and layers, once the design is in
proc read_constraints {} {
    global rc_script extra_layer_rc via_resistance dont_use clock_wire_layer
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
    if {[info exists via_resistance]} {
        foreach {via resistance} $via_resistance {
            set_layer_rc -via $via -resistance $resistance
        }
    }
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    set_dont_use $dont_use
    set_layers
    hook load
}

# Where the kit sets repair_vt_first, a setup repair that only swaps thresholds comes ahead of
# the full one, so that flavors, which cost no area, take what they can before sizes and buffers
proc repair_thresholds_first {margin} {
    global repair_vt_first
    if {[info exists repair_vt_first] && $repair_vt_first} {
        repair_timing -setup -setup_margin $margin -sequence vt_swap
    }
}

# Hold repair. Where the kit names hold_delay_cells, delay cells that its dont_use list bars
# elsewhere, hold repair alone may use them, since they give more delay for their area than
# buffers do
proc repair_hold {margin} {
    global hold_delay_cells
    if {[info exists hold_delay_cells]} {
        unset_dont_use $hold_delay_cells
    }
    repair_timing -hold -hold_margin $margin
    if {[info exists hold_delay_cells]} {
        set_dont_use $hold_delay_cells
    }
}

# Copy of a SPEF file with its capacitance unit scaled
proc scaled_spef {source target scale} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\w+)$} $text line value unit]} {
        error "$source has no capacitance unit"
    }
    set text [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

# Extract the routed wires, and write a SPEF for each corner with the capacitance of that corner.
# The open extractor runs on the stage's DEF, as at sign-off: the router's own extraction read
# clock nets a few percent lighter, and hold up to 7 ps better on ASAP7.
proc write_extraction {stage} {
    global build flow parasitic_scale
    write_def $build/$stage.def
    exec env EXTRACT_DEF=$build/$stage.def EXTRACT_SPEF=$build/$stage.spef \
        {*}$::env(EXTRACT_RUN) $flow/scripts/extract.tcl >& $build/logs/extract_$stage.log
    foreach corner [dict keys $parasitic_scale] {
        scaled_spef $build/$stage.spef $build/${stage}_$corner.spef [dict get $parasitic_scale $corner]
    }
}

# Extract the routed wires and give each corner its SPEF
proc read_extraction {stage} {
    global build corners
    write_extraction $stage
    foreach corner $corners {
        read_spef -corner $corner $build/${stage}_$corner.spef
    }
}

# Time the sign-off modes, each at both corners, on the SPEF files of a stage. The func mode
# takes over the scenes of the corners, and shift gets scenes of its own.
proc read_modes {stage} {
    global build corners libraries max_fanout
    set folder [file dirname $::env(FLOW_SDC)]
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $folder/$mode.sdc
        set_propagated_clock [all_clocks]
        set_max_fanout $max_fanout [current_design]
    }
    foreach corner $corners {
        read_spef -name $corner $build/${stage}_$corner.spef
        define_scene $corner -mode func -liberty $libraries($corner) -spef $corner
        define_scene shift_$corner -mode shift -liberty $libraries($corner) -spef $corner
    }
    set_mode func
}

# Worst slack and total negative slack of one scene, to 0.1 ps, so that the ECO's margins in ps
# are judged on the slack itself
proc scene_slack {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    set total 0.0
    foreach path_end $paths {
        set total [expr {$total + [$path_end slack]}]
    }
    if {[llength $paths] == 0} {
        set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        return [list [expr {$worst eq "" ? "none" : [format %.4f [expr {[$worst slack] * 1e9}]]}] 0.0000 0]
    }
    return [list [format %.4f [expr {[[lindex $paths 0] slack] * 1e9}]] [format %.4f [expr {$total * 1e9}]] [llength $paths]]
}

# Setup and hold of both modes at both corners, as sign-off times them
proc report_modes {stage label} {
    global corners reports
    set file [open $reports/${stage}_modes_$label.txt w]
    foreach mode {func shift} {
        foreach corner $corners {
            set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
            foreach side {max min} check {setup hold} {
                lassign [scene_slack $scene $side] worst total count
                set line [format "%s: %s %-5s %-5s %-5s WNS %8s ns, TNS %9s ns, %5d ends" \
                    $stage $label $mode $corner $check $worst $total $count]
                puts $line
                puts $file $line
            }
        }
    }
    close $file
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
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set report [open $file w]
    puts $report [format "%10s  %-8s  %6s  %s" "slack(ns)" clock levels "start -> end"]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        # Find the start of the data path, a register's clock pin or an input port, past the clock network
        set pins [[$path_end path] pins]
        set start [lindex $pins end]
        foreach pin [lreverse $pins] {
            if {[get_property $pin is_register_clock] \
                    || ([get_property $pin is_port] && [get_full_name $pin] ni $clock_ports)} {
                set start $pin
                break
            }
        }
        set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [$start instance]]}]
        set levels 0
        foreach pin $pins {
            if {$pin eq $start} break
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            if {[get_full_name [$pin instance]] eq $start_cell} continue
            incr levels
        }
        set target [$path_end target_clk]
        set clock [expr {$target eq "NULL" ? "none" : [get_name $target]}]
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
    # Read each slack before the next search, which may free the paths of the last one
    foreach clock {clk hclk} {
        set setup [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
        set setup_slack [expr {[llength $setup] ? [format %.3f [expr {[[lindex $setup 0] slack] * 1e9}]] : "none"}]
        set hold [find_timing_paths -path_delay min -scenes fast -path_group $clock -group_path_count 1]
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
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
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

# Overflow of the global routes by layer, over the die and in the network region
proc report_overflow {stage label} {
    global reports signal_layers
    set die [[ord::get_db_block] getDieArea]
    set layers [layer_range $signal_layers]
    set areas [list die [list [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]] \
        network [region_boxes network]]
    set file [open $reports/${stage}_overflow_$label.txt w]
    foreach {where boxes} $areas {
        foreach {layer tracks gcells} [layer_overflow $boxes $layers] {
            set line [format "%s: %s overflow %-8s %-10s %4d tracks on %4d gcells" $stage $label $where $layer $tracks $gcells]
            puts $line
            puts $file $line
        }
    }
    close $file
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

# Name of the group a cell or net driver belongs to: the instance's top module, or the
# prefix of a name that the tools made
proc name_group {name} {
    if {[string match {[ug]_*} $name]} {
        return [lindex [split $name .] 0]
    }
    regexp {^([A-Za-z_]*[A-Za-z])} $name -> prefix
    return [expr {[info exists prefix] ? $prefix : "synthesized"}]
}

# Gaps between facing boxes of two regions, under a twentieth of the die across
proc channel_boxes {} {
    set block [ord::get_db_block]
    set widest [expr {[[$block getDieArea] dx] / 20}]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set channels {}
    foreach a $boxes {
        lassign $a from ax0 ay0 ax1 ay1
        foreach b $boxes {
            lassign $b to bx0 by0 bx1 by1
            if {$from eq $to} continue
            if {$bx0 > $ax1 && $bx0 - $ax1 < $widest && min($ay1, $by1) > max($ay0, $by0)} {
                lappend channels "$from-$to" [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] x
            }
            if {$by0 > $ay1 && $by0 - $ay1 < $widest && min($ax1, $bx1) > max($ax0, $bx0)} {
                lappend channels "$from-$to" [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] y
            }
        }
    }
    return $channels
}

# Cells that stand in each channel by group, and nets that cross it by the region of their driver
proc report_channels {stage} {
    global reports
    set block [ord::get_db_block]
    set channels [channel_boxes]
    set lines {}
    foreach {name box axis} $channels {
        lassign $box x0 y0 x1 y1
        set cells {}
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
            set bbox [$inst getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            dict incr cells [name_group [$inst getName]]
            incr count
        }
        set nets {}
        set crossing 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} continue
            set driver ""
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
                if {[$iterm isOutputSignal]} {
                    set region [[$iterm getInst] getRegion]
                    set driver [expr {$region eq "NULL" ? "no region" : [$region getName]}]
                }
            }
            foreach bterm [$net getBTerms] {
                set bbox [$bterm getBBox]
                lappend xs [$bbox xMin]
                lappend ys [$bbox yMin]
                if {$driver eq ""} {
                    set driver port
                }
            }
            if {[llength $xs] < 2} continue
            set low_x [tcl::mathfunc::min {*}$xs]
            set high_x [tcl::mathfunc::max {*}$xs]
            set low_y [tcl::mathfunc::min {*}$ys]
            set high_y [tcl::mathfunc::max {*}$ys]
            if {$axis eq "x"} {
                set crosses [expr {$low_x < $x0 && $high_x > $x1 && $high_y >= $y0 && $low_y < $y1}]
            } else {
                set crosses [expr {$low_y < $y0 && $high_y > $y1 && $high_x >= $x0 && $low_x < $x1}]
            }
            if {!$crosses} continue
            dict incr nets $driver
            incr crossing
        }
        set area [expr {double($x1 - $x0) * ($y1 - $y0) / [dbu 1] / [dbu 1]}]
        lappend lines [format "channel %-15s %s, %d cells, %d nets across" $name \
            [format "(%.1f %.1f %.1f %.1f)" [microns $x0] [microns $y0] [microns $x1] [microns $y1]] $count $crossing]
        foreach {kind groups} [list cells $cells nets $nets] {
            set sorted [lsort -stride 2 -index 1 -integer -decreasing $groups]
            set top [lrange $sorted 0 11]
            lappend lines [format "channel %-15s %s: %s" $name [expr {$kind eq "nets" ? "nets from" : $kind}] [join [lmap {group number} $top {format "%s %d" $group $number}] ", "]]
        }
    }
    set file [open $reports/${stage}_channels.txt w]
    foreach line $lines {
        puts "$stage: $line"
        puts $file $line
    }
    close $file
}

# Clock arrival at a register clock pin in one scene, midway between early and late, as the
# port budgets count it
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2}]
}

# Clock pins of the registers on port paths of one clock. rst_n has no budget, and scan_en and
# test_mode, which reach every scan flop, are constants in the sign-off modes.
proc port_clock_pins {clock} {
    set clock_ports [lmap each [all_clocks] {get_full_name [get_property $each sources]}]
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in {rst_n scan_en test_mode}} continue
        lappend inputs $port
    }
    set cells {}
    foreach pin [concat [all_fanout -from $inputs -endpoints_only -flat] \
            [all_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set pins {}
    foreach name [dict keys $cells] {
        set cell [get_cells $name]
        if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Most that a port register may stand from the mean clock arrival, by the specification's rule
proc port_skew_limit {clock} {
    global port_skew_share port_skew_floor
    set period [get_property [get_clocks $clock] period]
    return [expr {max($port_skew_share * $period, $port_skew_floor)}]
}

# Spread of the port registers' clock arrivals about the mean, for each clock and scene
proc report_port_skew {stage} {
    global reports
    set file [open $reports/${stage}_port_skew.txt w]
    foreach clock {clk hclk} {
        set pins [port_clock_pins $clock]
        foreach scene [lsort -unique [lmap each [sta::scenes] {$each name}]] {
            set mean [mean_clock_arrival $clock $scene]
            set worst 0.0
            set worst_pin ""
            foreach pin $pins {
                set gap [expr {[clock_arrival $pin $scene] - $mean}]
                if {abs($gap) > abs($worst)} {
                    set worst $gap
                    set worst_pin [get_full_name $pin]
                }
            }
            set line [format "%s: port skew %-4s %-5s %+8.3f of %.3f, mean %.3f, %d registers, worst %s" $stage \
                $clock $scene $worst [port_skew_limit $clock] $mean [llength $pins] $worst_pin]
            puts $line
            puts $file $line
        }
    }
    close $file
}

# Cells of the start layout that a functional change must leave where and as they are
proc frozen_cells {} {
    if {![info exists ::env(FROZEN_CELLS)] || ![file exists $::env(FROZEN_CELLS)]} {
        return {}
    }
    set block [ord::get_db_block]
    set channel [open $::env(FROZEN_CELLS)]
    set insts {}
    foreach name [split [string trim [read $channel]] \n] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    close $channel
    return $insts
}
