# Power and area recovery on a routed layout, in one session of two steps that each save a database:
#   edit   removes repair buffers and inverter pairs, gives cells a smaller drive of the same
#          function at their own origin, and on ASAP7 a slower threshold of the same footprint,
#          each kept only where the slack, hold and electrical checks allow (7_1_edit.odb)
#   route  fills the gaps, routes the changed nets again, redraws metal fill around them, and
#          writes the final layout (7_2_route.odb, then 6_final.odb)
# The router follows the edits from the start of the session, so both steps run together.
# RECOVERY_START names the routed layout to start from.

source [file join [file dirname [info script]] load.tcl]
source $flow/scripts/recovery_lib.tcl
source $flow/$kit/recovery.tcl
set step $::env(RECOVERY_STEP)
set start $::env(RECOVERY_START)
set work $build/recovery
file mkdir $work
set start_time [clock seconds]
puts "recovery: $::env(LEVEL), step $step, from $start"

proc elapsed {} {
    return [expr {[clock seconds] - $::start_time}]
}

# Cells, places and nets of a layout, to find what the step changed
# A cell's master and place. Masters that differ only in threshold share a footprint, so they
# count as one, and a threshold swap leaves the cell's nets as they are routed.
proc placement_of {inst} {
    return [list [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [placement_of $inst]"
    }
    return [lsort $pins]
}

read_db $start/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $flow/$kit/clock.tcl

# ---------------------------------------------------------------------------------------------
# Edit step
# ---------------------------------------------------------------------------------------------
set start_signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_signatures [$net getName] [net_signature $net]
    }
}
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental
if {1} {
    # Time both modes at both corners on the start's extracted wires
    write_extraction recovery_start
    read_modes recovery_start
    report_modes recovery start
    set classes [cell_classes]

    # Every endpoint's setup slack at the slow corner in both modes, and the worst hold of each
    # scene, at the start: the settle step below holds the edited layout to them
    set start_ends {}
    foreach mode {func shift} scene {slow shift_slow} {
        dict set start_ends $mode [endpoint_slacks $scene max]
    }
    set start_hold {}
    foreach corner $corners {
        foreach scene [list $corner shift_$corner] {
            dict set start_hold $scene [lindex [scene_slack $scene min] 0]
        }
    }

    # Starting signatures and cells
    set start_cells {}
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [placement_of $inst]
    }

    # Cells that earlier rounds of this stage found on or beside paths that broke the guard once
    # routed: the stage starts again from the start's layout and leaves them as they are, so that
    # their nets keep their start wires exactly
    set excluded {}
    if {[file exists $work/excluded.txt]} {
        set channel [open $work/excluded.txt]
        while {[gets $channel line] >= 0} {
            if {[string trim $line] ne ""} {
                dict set excluded [string trim $line] 1
            }
        }
        close $channel
    }
    puts "recovery: [dict size $excluded] cells left out by earlier rounds"

    # Cells that the recovery may change: buffers and inverters of repair, setup repair and
    # synthesis, and other logic. Registers, the clock network, clock gates, hold and port
    # buffers, spares, ties, taps and fill stay as they are.
    set editable_classes {repair setup buffer logic}
    set clock_period [expr {[get_property [get_clocks clk] period] / $time_unit}]
    set guard [expr {$guard_share * $clock_period}]
    set removal_floor [expr {$guard + $removal_margin}]
    set sizing_floor [expr {$guard + $sizing_margin}]
    set setup_floor $removal_floor
    puts [format "recovery: setup floor at every edited cell %.3f ns for removals and %.3f ns for sizes (guard %.3f ns), hold floor %.3f ns" \
        $removal_floor $sizing_floor $guard $hold_floor]

    # Slack in ns at a cell's output pins, worst over every scene
    proc pin_slacks {inst} {
        global time_unit
        set setup ""
        set hold ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            foreach {property name} {slack_max setup slack_min hold} {
                set value [get_property $pin $property]
                if {$value eq "" || $value eq "INF" || abs($value) > 1e20} continue
                set value [expr {$value / $time_unit}]
                if {[set $name] eq "" || $value < [set $name]} {
                    set $name $value
                }
            }
        }
        return [list $setup $hold]
    }
    proc port_slacks {net} {
        global time_unit
        set setup ""
        set hold ""
        foreach bterm [$net getBTerms] {
            set port [get_ports -quiet [$bterm getName]]
            if {$port eq ""} continue
            foreach {property name} {slack_max setup slack_min hold} {
                set value [get_property $port $property]
                if {$value eq "" || $value eq "INF" || abs($value) > 1e20} continue
                set value [expr {$value / $time_unit}]
                if {[set $name] eq "" || $value < [set $name]} {
                    set $name $value
                }
            }
        }
        return [list $setup $hold]
    }

    # Whether slack, hold and the electrical limits allow the edit just made, judged at the
    # output pins of the given cells
    proc edit_allowed {insts} {
        global setup_floor hold_floor
        foreach inst $insts {
            lassign [pin_slacks $inst] setup hold
            if {$setup ne "" && $setup < $setup_floor} {
                dict incr ::refusals setup
                return 0
            }
            if {$hold ne "" && $hold < $hold_floor} {
                dict incr ::refusals hold
                return 0
            }
        }
        set counts [electrical_violations]
        foreach {kind count} $counts {
            if {$count > [dict get $::violations_before $kind]} {
                dict incr ::refusals $kind
                return 0
            }
        }
        set ::violations_before $counts
        return 1
    }
    proc is_inverter {master_name} {
        return [expr {[buffer_kind $master_name] eq "inverter"}]
    }

    # Log of every edit, and each size or threshold edit's start master
    set edit_from {}
    set log [open $work/edits.tsv w]
    puts $log "edit\tinstance\tclass\tfrom\tto\tarea_saved_um2\tsetup_slack_ns\tx_um\ty_um"
    proc master_area {master} {
        return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    # Electrical violations at the start, which no edit may add to. Sign-off holds slew and
    # capacitance to Liberty and the constraints; the flow's own fanout limit is tighter on ASAP7.
    set start_violations [electrical_violations]
    set violations_before $start_violations
    set refusals {}
    puts "recovery: violations at the start: $start_violations"
    if {[dict get $start_violations slew] || [dict get $start_violations capacitance]} {
        error "recovery: the start already breaks a slew or capacitance limit"
    }

    # Candidates with their slack, best first
    # Cells on the paths that the guard protects, those whose setup slack at the slow corner lies
    # within a margin of the guard and those whose hold slack lies within a margin of the start's
    # worst, and every cell within a radius of them, are left as they are: an edit there, or the
    # new wires of one, would move the paths' own timing.
    set protected_pins {}
    # Launch and capture cells (a path lists its pins from the endpoint back) of the paths whose slack lies within a smaller margin of the guard,
    # or of the worst hold: their clock branches below the common point are protected too
    set clock_pairs {}
    foreach scene {slow shift_slow} {
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 10000000 \
                -endpoint_path_count $protect_paths -unique_paths_to_endpoint \
                -slack_max [expr {($guard + $protect_setup) * $time_unit}]] {
            set pins [[$path_end path] pins]
            foreach pin $pins {
                dict set protected_pins [get_full_name $pin] 1
            }
            if {[$path_end slack] * 1e9 < $guard + $protect_clock_setup} {
                dict set clock_pairs [list [get_full_name [get_cells -of_objects [lindex $pins end]]] \
                    [get_full_name [get_cells -of_objects [$path_end pin]]]] 1
            }
        }
    }
    foreach scene {fast shift_fast slow shift_slow} {
        set worst [lindex [scene_slack $scene min] 0]
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
                -endpoint_path_count $protect_paths -unique_paths_to_endpoint \
                -slack_max [expr {($worst + $protect_hold) * $time_unit}]] {
            set pins [[$path_end path] pins]
            foreach pin $pins {
                dict set protected_pins [get_full_name $pin] 1
            }
            if {[$path_end slack] * 1e9 < $worst + $protect_clock_hold} {
                dict set clock_pairs [list [get_full_name [get_cells -of_objects [lindex $pins end]]] \
                    [get_full_name [get_cells -of_objects [$path_end pin]]]] 1
            }
        }
    }
    # Every wire of the paths' nets goes into bins of the protection radius, and so does every
    # cell on the paths. The clock nets are held while the router works (finish_edits).
    set protected_nets {}
    set protected_cells {}
    foreach name [dict keys $protected_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set cell [get_cells -of_objects $pin]
        dict set protected_cells [get_full_name $cell] 1
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set protected_nets [get_full_name $net] 1
        }
    }
    # The clock nets that reach the launch or the capture cell of those paths but not both: an
    # edit's wires beside them move one clock arrival and not the other, and so the slack. A
    # change on the common branch moves both arrivals alike and leaves the slack as it is.
    set clock_branches {}
    set protected_clock_nets {}
    foreach pair [dict keys $clock_pairs] {
        foreach cell $pair {
            if {![dict exists $clock_branches $cell]} {
                dict set clock_branches $cell [clock_nets_to [list $cell]]
            }
        }
        lassign $pair launch capture
        set launch_nets [dict get $clock_branches $launch]
        set capture_nets [dict get $clock_branches $capture]
        foreach name [dict keys $launch_nets] {
            if {![dict exists $capture_nets $name]} {
                dict set protected_clock_nets $name 1
            }
        }
        foreach name [dict keys $capture_nets] {
            if {![dict exists $launch_nets $name]} {
                dict set protected_clock_nets $name 1
            }
        }
    }
    foreach name [dict keys $protected_clock_nets] {
        dict set protected_nets $name 1
    }
    puts "recovery: [dict size $protected_clock_nets] clock nets on the branches of [dict size $clock_pairs] launch and capture pairs"
    set protect_bin [dbu $protect_radius]
    set protected_bins {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach name [dict keys $protected_nets] {
        set net [sta::sta_to_db_net [get_nets $name]]
        if {$net eq "" || $net eq "NULL" || [$net getWire] eq "NULL"} continue
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            for {set bx [expr {[$shape xMin] / $protect_bin}]} {$bx <= [$shape xMax] / $protect_bin} {incr bx} {
                for {set by [expr {[$shape yMin] / $protect_bin}]} {$by <= [$shape yMax] / $protect_bin} {incr by} {
                    dict set protected_bins "$bx $by" 1
                }
            }
        }
    }
    foreach name [dict keys $protected_cells] {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {$inst eq "" || $inst eq "NULL"} continue
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $protect_bin}]} {$bx <= [$box xMax] / $protect_bin} {incr bx} {
            for {set by [expr {[$box yMin] / $protect_bin}]} {$by <= [$box yMax] / $protect_bin} {incr by} {
                dict set protected_bins "$bx $by" 1
            }
        }
    }
    # A cell is protected where it, or a pin of a net that an edit of it would reroute, lies in
    # or beside a protected bin
    proc bin_near {x y} {
        global protected_bins protect_bin
        set bx [expr {$x / $protect_bin}]
        set by [expr {$y / $protect_bin}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $protected_bins "[expr {$bx + $dx}] [expr {$by + $dy}]"]} {
                    return 1
                }
            }
        }
        return 0
    }
    # Clock wires on the pin layers, grown by the margin within which the router must be free to
    # move them for a pin's access: an edit whose nets have a pin there is left out, so that every
    # clock net can be held while the changed nets are routed (finish_edits)
    set clock_bin [dbu $clock_hold_margin]
    set clock_bins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $pin_layers_held} continue
            for {set bx [expr {[$shape xMin] / $clock_bin - 1}]} {$bx <= [$shape xMax] / $clock_bin + 1} {incr bx} {
                for {set by [expr {[$shape yMin] / $clock_bin - 1}]} {$by <= [$shape yMax] / $clock_bin + 1} {incr by} {
                    dict set clock_bins "$bx $by" 1
                }
            }
        }
    }
    proc beside_clock {iterm} {
        global clock_bins clock_bin
        set box [$iterm getBBox]
        for {set bx [expr {[$box xMin] / $clock_bin}]} {$bx <= [$box xMax] / $clock_bin} {incr bx} {
            for {set by [expr {[$box yMin] / $clock_bin}]} {$by <= [$box yMax] / $clock_bin} {incr by} {
                if {[dict exists $clock_bins "$bx $by"]} {
                    return 1
                }
            }
        }
        return 0
    }
    # Whether a cell's pins, as its master now has them, lie beside a clock wire: a new size puts
    # its pins in new places
    proc pins_beside_clock {inst} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[beside_clock $iterm]} {
                dict incr ::refusals clock_wire
                return 1
            }
        }
        return 0
    }
    proc protected {inst} {
        return [expr {[protection_reason $inst] ne ""}]
    }
    # Why a cell is protected: it lies in or beside a protected bin (place), a pin of one of its
    # nets does (pin) or lies beside a clock wire (clock), or a present wire of one of its nets
    # runs beside a protected wire (wire); empty where it is not
    proc protection_reason {inst} {
        if {[bin_near {*}[$inst getLocation]]} {
            return place
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[bin_near {*}[[$other getInst] getLocation]]} {
                    return pin
                }
                if {[beside_clock $other]} {
                    return clock
                }
            }
            # The net's present wires, which the edit takes away: beside a protected wire their
            # coupling is part of that wire's capacitance
            if {[wire_near_protected $net]} {
                return wire
            }
        }
        return ""
    }
    proc wire_near_protected {net} {
        global protected_bins protect_bin
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return 0
        }
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            for {set bx [expr {[$shape xMin] / $protect_bin - 1}]} {$bx <= [$shape xMax] / $protect_bin + 1} {incr bx} {
                for {set by [expr {[$shape yMin] / $protect_bin - 1}]} {$by <= [$shape yMax] / $protect_bin + 1} {incr by} {
                    if {[dict exists $protected_bins "$bx $by"]} {
                        return 1
                    }
                }
            }
        }
        return 0
    }
    puts "recovery: [dict size $protected_pins] pins and [dict size $protected_nets] nets on protected paths, [dict size $protected_bins] bins of $protect_radius um held"

    # A threshold of the same footprint reroutes no net, so only the slack checks judge it
    proc candidates {wanted {check_protection 1}} {
        global classes block excluded
        set ::candidate_funnel {}
        set found {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict get $classes $name] ni $wanted} continue
            if {[dict exists $excluded [string map {\\ ""} $name]]} continue
            if {$check_protection} {
                set reason [protection_reason $inst]
                if {$reason ne ""} {
                    dict incr ::candidate_funnel "protected by $reason"
                    continue
                }
            }
            lassign [pin_slacks $inst] setup hold
            if {$setup eq ""} continue
            dict incr ::candidate_funnel candidates
            lappend found [list $name $setup]
        }
        return [lsort -real -decreasing -index 1 $found]
    }

    # A buffer or inverter pair whose removal is worth trying: free nets, no port on the nets
    # it joins, a driver that is a cell, and a fanout that stays within the limit
    proc removable_chain {inst} {
        global block classes max_fanout editable_classes
        lassign [buffer_pins $inst] input output
        if {$input eq "NULL" || $output eq "NULL"} {
            return {}
        }
        set in_net [$input getNet]
        set out_net [$output getNet]
        if {![signal_net_free $in_net] || ![signal_net_free $out_net]} {
            return {}
        }
        if {[llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} {
            return {}
        }
        set chain [list $inst]
        if {[is_inverter [[$inst getMaster] getName]]} {
            # An inverter goes only with the inverter that feeds it, alone on its net
            set driver [net_driver $in_net]
            if {$driver eq "NULL"} {
                return {}
            }
            set first [$driver getInst]
            if {[dict get $classes [$first getName]] ni $editable_classes
                    || ![is_inverter [[$first getMaster] getName]]
                    || [llength [$in_net getITerms]] != 2} {
                return {}
            }
            lassign [buffer_pins $first] first_input -
            set in_net [$first_input getNet]
            if {![signal_net_free $in_net] || [llength [$in_net getBTerms]]} {
                return {}
            }
            set chain [list $first $inst]
        }
        set driver [net_driver $in_net]
        if {$driver eq "NULL" || [dict get $classes [[$driver getInst] getName]] in {tie clock_tree clock_gate}} {
            return {}
        }
        set fanout [expr {[llength [$in_net getITerms]] - 2 + [llength [$out_net getITerms]]}]
        if {$fanout > $max_fanout} {
            return {}
        }
        return $chain
    }

    # ---- Removal of buffers and inverter pairs ----
    # Each removal is written down with what it takes to undo it
    set records [open $work/removals.tcl w]
    set removed 0
    set removed_area 0.0
    set tried 0
    set gone {}
    foreach entry [candidates $removal_classes] {
        lassign $entry name slack
        if {$slack < $setup_floor + $removal_slack_extra} break
        if {[dict exists $gone $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [buffer_kind [[$inst getMaster] getName]] eq ""} continue
        set chain [removable_chain $inst]
        if {[llength $chain] == 0} continue
        set left_out 0
        foreach cell $chain {
            if {[dict exists $excluded [string map {\\ ""} [$cell getName]]]} {
                set left_out 1
            }
        }
        if {$left_out} continue
        incr tried
        lassign [buffer_pins [lindex $chain 0]] first_input -
        set driver [[net_driver [$first_input getNet]] getInst]
        lassign [buffer_pins [lindex $chain end]] - last_output
        # The nets that the removal joins: their pins, beside a protected cell or wire or beside
        # a clock wire, and their present wires, beside a protected wire, leave the chain as it is
        set near 0
        foreach net [list [$first_input getNet] [$last_output getNet]] {
            foreach iterm [$net getITerms] {
                if {[bin_near {*}[[$iterm getInst] getLocation]] || [beside_clock $iterm]} {
                    set near 1
                }
            }
            if {[wire_near_protected $net]} {
                set near 1
            }
        }
        if {$near} {
            dict incr refusals protected
            continue
        }
        # A chain on a long wire is left as it is: the merged net is routed anew, and its new
        # route can differ from the estimate far more than the removal saves
        set longest 0
        foreach net [list [$first_input getNet] [$last_output getNet]] {
            if {[$net getWire] ne "NULL"} {
                set longest [expr {max($longest, [[$net getWire] getLength])}]
            }
        }
        if {$longest > [dbu $removal_max_wire]} {
            dict incr refusals long_wire
            continue
        }
        foreach cell $chain {
            $cell setDoNotTouch 0
        }
        set area [tcl::mathop::+ {*}[lmap cell $chain {master_area [$cell getMaster]}]]
        set names [lmap cell $chain {$cell getName}]
        set masters [lmap cell $chain {[$cell getMaster] getName}]
        set places [lmap cell $chain {lmap value [$cell getLocation] {format %.3f [microns $value]}}]
        set record [take_out $chain]
        est::estimate_parasitic_net [get_nets [lindex $record 0]]
        if {[edit_allowed [list $driver]]} {
            puts $records [list $record]
            incr removed [llength $chain]
            set removed_area [expr {$removed_area + $area}]
            foreach cell_name $names master $masters place $places {
                dict set gone $cell_name 1
                puts $log [join [list remove $cell_name [dict get $classes $cell_name] $master "" \
                    [format %.4f [expr {$area / [llength $names]}]] [format %.4f $slack] {*}$place] \t]
            }
        } else {
            put_back $record
            # The nets get estimated wires, since their extracted ones went with the edit
            est::estimate_parasitic_net [get_nets [lindex $record 0]]
            est::estimate_parasitic_net [get_nets [lindex $record 4]]
            foreach name [lindex $record 3] {
                est::estimate_parasitic_net [get_nets $name]
            }
            set violations_before [electrical_violations]
            foreach cell_name $names {
                [$block findInst $cell_name] setDoNotTouch 1
            }
        }
    }
    close $records
    puts "recovery: edits refused by setup, hold or electrical limits: $refusals"
    set refusals {}
    puts [format "recovery: removed %d buffers and inverters (%.1f um2) of %d chains tried, after %d s" \
        $removed $removed_area $tried [elapsed]]
    puts "recovery: removal candidates: $candidate_funnel"

    # ---- Smaller drive of the same function, at the cell's own origin ----
    # Masters by family, smallest first, of the same height, allowed and of the cell's flavour
    set families {}
    foreach lib_cell [get_lib_cells */*] {
        set name [get_name $lib_cell]
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || [get_property $lib_cell dont_use]} continue
        lassign [master_parts $name] family drive vt
        if {$drive eq ""} continue
        dict lappend families "$family $vt" [list $name [$master getWidth] [$master getHeight]]
    }
    foreach key [dict keys $families] {
        dict set families $key [lsort -unique -integer -index 1 [dict get $families $key]]
    }
    set resized 0
    set resized_area 0.0
    set setup_floor $sizing_floor
    foreach entry [candidates $sizing_classes] {
        lassign $entry name slack
        if {$slack < $setup_floor} break
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        lassign [master_parts [$master getName]] family drive vt
        if {![dict exists $families "$family $vt"]} continue
        set width [$master getWidth]
        set smaller {}
        foreach option [dict get $families "$family $vt"] {
            lassign $option option_name option_width option_height
            if {$option_width < $width && $option_height == [$master getHeight]} {
                lappend smaller $option_name
            }
        }
        if {[llength $smaller] == 0} continue
        # A cell on a long wire is left as it is: its nets are routed again, and a long net's new
        # route can differ from the old in capacitance far more than the edit saves
        set longest 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            set longest [expr {max($longest, [[$net getWire] getLength])}]
        }
        if {$longest > [dbu $sizing_max_wire]} {
            dict incr refusals long_wire
            continue
        }
        $inst setDoNotTouch 0
        set done 0
        foreach option $smaller {
            replace_cell $name $option
            if {![pins_beside_clock $inst] && [edit_allowed [list $inst]]} {
                if {![dict exists $edit_from $name]} {
                    dict set edit_from $name [$master getName]
                }
                set saved [expr {[master_area $master] - [master_area [$inst getMaster]]}]
                puts $log [join [list resize $name [dict get $classes $name] [$master getName] $option \
                    [format %.4f $saved] [format %.4f $slack] {*}[lmap value [$inst getLocation] {format %.3f [microns $value]}]] \t]
                incr resized
                set resized_area [expr {$resized_area + $saved}]
                set done 1
                break
            }
        }
        if {!$done} {
            replace_cell $name [$master getName]
            set violations_before [electrical_violations]
        }
        $inst setDoNotTouch 1
    }
    puts "recovery: edits refused by setup, hold or electrical limits: $refusals"
    set refusals {}
    puts [format "recovery: resized %d cells to a smaller drive (%.1f um2), after %d s" $resized $resized_area [elapsed]]

    # ---- Slower threshold of the same footprint ----
    set swapped 0
    if {[info exists slower_thresholds]} {
        foreach entry [candidates $threshold_classes 0] {
            lassign $entry name slack
            if {$slack < $setup_floor} break
            set inst [$block findInst $name]
            set master [$inst getMaster]
            lassign [master_parts [$master getName]] family drive vt
            if {![dict exists $slower_thresholds $vt]} continue
            $inst setDoNotTouch 0
            set done 0
            foreach slower [dict get $slower_thresholds $vt] {
                set option [regsub {_[A-Z]+$} [$master getName] "_$slower"]
                set option_master [[ord::get_db] findMaster $option]
                if {$option_master eq "NULL" || [$option_master getWidth] != [$master getWidth]} continue
                replace_cell $name $option
                if {[edit_allowed [list $inst]]} {
                    if {![dict exists $edit_from $name]} {
                        dict set edit_from $name [$master getName]
                    }
                    puts $log [join [list threshold $name [dict get $classes $name] [$master getName] $option \
                        0.0000 [format %.4f $slack] {*}[lmap value [$inst getLocation] {format %.3f [microns $value]}]] \t]
                    incr swapped
                    set done 1
                    break
                }
            }
            if {!$done} {
                replace_cell $name [$master getName]
                set violations_before [electrical_violations]
            }
            $inst setDoNotTouch 1
        }
        puts "recovery: edits refused by setup, hold or electrical limits: $refusals"
        set refusals {}
        puts "recovery: $swapped cells moved to a slower threshold, after [elapsed] s"
    }

    # ---- Settle: every endpoint of both modes against the guard, with all the edits in ----
    # An edit's own check reads the slack at its own output, but its input pins load the nets
    # that feed it, so paths that do not pass through it are slower or faster too. Here every
    # endpoint is judged against its start slack and the guard, and each scene's worst hold
    # against the start's; the size and threshold edits on the failing paths, and on the cells
    # that load those paths' nets, are undone, until none fails. A removal's nets have estimated
    # wires until they are routed: the rounds after routing judge those.
    set settle_round 0
    while {1} {
        set path_pins {}
        set failing 0
        foreach mode {func shift} scene {slow shift_slow} {
            set start [dict get $start_ends $mode]
            foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 10000000 \
                    -endpoint_path_count $settle_paths -unique_paths_to_endpoint \
                    -slack_max [expr {($guard + $settle_margin) * $time_unit}]] {
                set pin [get_full_name [$path_end pin]]
                set slack [expr {[$path_end slack] * 1e9}]
                set was [expr {[dict exists $start $pin] ? [lindex [dict get $start $pin] 0] : 1e30}]
                set bound [expr {min($was, $guard)}]
                # A path that the edits left no slower than its endpoint's start is no failure
                if {$slack >= $bound + $settle_margin || $slack >= $was} continue
                incr failing
                foreach path_pin [[$path_end path] pins] {
                    dict set path_pins [get_full_name $path_pin] 1
                }
            }
        }
        foreach corner $corners {
            foreach scene [list $corner shift_$corner] {
                set worst [dict get $start_hold $scene]
                foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
                        -endpoint_path_count $settle_paths -unique_paths_to_endpoint \
                        -slack_max [expr {($worst + $settle_hold_margin) * $time_unit}]] {
                    if {[$path_end slack] * 1e9 >= $worst + $settle_hold_margin} continue
                    incr failing
                    foreach path_pin [[$path_end path] pins] {
                        dict set path_pins [get_full_name $path_pin] 1
                    }
                }
            }
        }
        # Cells on those paths, the cells that load their nets, and the cells that drive the
        # inputs of the paths' cells, to a depth
        set cells {}
        set on_paths {}
        foreach name [dict keys $path_pins] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
            dict set on_paths [get_full_name [get_cells -of_objects $pin]] 1
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                dict set cells [get_full_name [get_cells -of_objects $load]] 1
            }
        }
        foreach name [dict keys [input_drivers [dict keys $on_paths] $settle_fanin_depth]] {
            dict set cells $name 1
        }
        set undone 0
        foreach name [dict keys $edit_from] {
            if {![dict exists $cells [string map {\\ ""} $name]]} continue
            set inst [$block findInst $name]
            $inst setDoNotTouch 0
            replace_cell $name [dict get $edit_from $name]
            $inst setDoNotTouch 1
            puts $log [join [list undo $name [dict get $classes $name] "" [dict get $edit_from $name] 0.0000 0.0000 \
                {*}[lmap value [$inst getLocation] {format %.3f [microns $value]}]] \t]
            dict unset edit_from $name
            incr undone
        }
        puts "recovery: settle round $settle_round, $failing paths below the guard or the start's worst hold,\
            $undone size and threshold edits undone"
        if {$undone == 0} {
            if {$failing > 0} {
                puts "recovery: $failing paths stay below the guard or the start's worst hold with no size or threshold\
                    edit on them; the rounds after routing judge them"
            }
            break
        }
        incr settle_round
    }
    set resize_count 0
    set threshold_count 0
    foreach name [dict keys $edit_from] {
        set now [[[$block findInst $name] getMaster] getName]
        if {[regsub {_(L|R|SL)$} $now {}] eq [regsub {_(L|R|SL)$} [dict get $edit_from $name] {}]} {
            incr threshold_count
        } else {
            incr resize_count
        }
    }
    puts "recovery: after settling, $resize_count cells with a smaller drive and $threshold_count with only a slower threshold, after [elapsed] s"
    close $log

    # Every cell that stays keeps its origin and orientation
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set was [dict get $start_cells $name]
        if {[lrange $was 1 end] ne [lrange [placement_of $inst] 1 end]} {
            error "recovery: cell $name moved"
        }
    }
    check_placement -verbose
    report_modes recovery edited
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout input_pins} -digits 3 \
        > $reports/recovery_edited_setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout input_pins} -digits 3 \
        > $reports/recovery_edited_hold.txt
    write_db $build/7_1_edit.odb
    puts "recovery: wrote $build/7_1_edit.odb after [elapsed] s"
}

# ---------------------------------------------------------------------------------------------
# Route step
# ---------------------------------------------------------------------------------------------
finish_edits $start_signatures $start_cells 7_2_route.odb
puts "recovery: took [elapsed] s"
puts "recovery: wrote $build/6_final.odb, $build/6_final.def and $build/final.v; the final timing is the report step's"
