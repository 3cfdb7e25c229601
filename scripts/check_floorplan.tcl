# Floorplan and scan check

set failures 0
set items 0

proc item {name passed detail} {
    global failures items
    incr items
    if {$passed} {
        puts [format "PASS  %-14s %s" $name $detail]
    } else {
        puts [format "FAIL  %-14s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Area shared by two boxes {x0 y0 x1 y1}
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

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_index {name} {
    global layer_order
    set index [lsearch -exact $layer_order $name]
    if {$index < 0} {
        error "layer $name is not a routing layer of the kit"
    }
    return $index
}

# Input and output signal pins of a master
proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# A buffer or inverter: one input, one output, no clock
proc is_repeater {master} {
    set inputs [signal_pins $master INPUT]
    return [expr {[llength $inputs] == 1 && [llength [signal_pins $master OUTPUT]] == 1 && [lindex $inputs 0] ne "CLK"}]
}

# The port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "undriven"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set master [$driver getMaster]
        set inputs [signal_pins $master INPUT]
        if {"CLK" in $inputs} {
            set pin CLK
        } elseif {[llength $inputs] == 1} {
            set pin [lindex $inputs 0]
        } else {
            return "[$driver getName] ([$master getName])"
        }
        set net [[$driver findITerm $pin] getNet]
    }
    return "too deep"
}

# Scan inputs and scan_out ports that a net reaches, through repeaters
proc scan_successors {net} {
    global scan_in_pin
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0 && [llength $seen] < 512} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq $scan_in_pin && [$master findMTerm CLK] ne "NULL"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $master]} {
                set output [lindex [signal_pins $master OUTPUT] 0]
                lappend pending [[$inst findITerm $output] getNet]
            }
        }
    }
    return $found
}

if {[catch {
    # Kit, layout and flow settings
    foreach name {KIT FLOORPLAN_DEF FLOW_HOME} {
        if {![info exists ::env($name)]} {
            error "the environment gives no $name"
        }
    }
    set kit $::env(KIT)
    set def_file $::env(FLOORPLAN_DEF)
    set flow [file normalize [file join [file dirname [info script]] .. flow]]
    puts "check_floorplan: $def_file on $kit, settings from $flow/$kit"
    source $flow/$kit/setup.tcl
    set scan_in_pin [dict get $scan_pins scan_in]
    set scan_out_pin [dict get $scan_pins output]

    set channel [open $flow/$kit/floorplan.tcl]
    set floorplan_text [read $channel]
    close $channel
    foreach name {aspect target_utilization} {
        if {![regexp -line "^set $name (\[0-9.\]+)\$" $floorplan_text -> setting($name)]} {
            error "$flow/$kit/floorplan.tcl sets no $name"
        }
    }

    # Targets of the specification
    switch -- $kit {
        ihp {
            set utilization_limit 0.50
            set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
            set top_signal_layer Metal5
            set supply_layers {Metal1 TopMetal1 TopMetal2}
        }
        asap7 {
            set utilization_limit 0.52
            set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
            set top_signal_layer M7
            set supply_layers {M1 M8 M9}
        }
        default {
            error "unknown kit $kit"
        }
    }
    set aspect_target 1.4
    set pin_sides {
        s_axis_* west scan_in* west
        m_axis_* east scan_out* east
        h* south clk south rst_n south
    }

    # Read layout
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$def_file holds no design"
    }
    puts "check_floorplan: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

    # Die aspect
    set die [box_list [$block getDieArea]]
    lassign $die die_x0 die_y0 die_x1 die_y1
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    set aspect [expr {double($die_width) / $die_height}]
    item aspect [expr {abs($aspect / $aspect_target - 1) <= 0.01}] \
        [format "die %.2f x %.2f um, %.3f:1 against %.1f:1" [microns $die_width] [microns $die_height] $aspect $aspect_target]
    item aspect_set [expr {abs($setting(aspect) / $aspect_target - 1) <= 0.01}] \
        [format "flow setting aspect %s against %.1f" $setting(aspect) $aspect_target]

    # Keep-out square of the specification
    if {$kit eq "ihp"} {
        set side [expr {$die_width / 4.0}]
        set keepout [list [expr {$die_x1 - $side}] [expr {$die_y1 - $side}] $die_x1 $die_y1]
    } else {
        set side [expr {$die_width / 5.0}]
        set center_x [expr {$die_x0 + $die_width / 3.0}]
        set center_y [expr {$die_y0 + $die_height / 2.0}]
        set keepout [list [expr {$center_x - $side / 2}] [expr {$center_y - $side / 2}] \
            [expr {$center_x + $side / 2}] [expr {$center_y + $side / 2}]]
    }
    puts [format "check_floorplan: keep-out (%.2f %.2f %.2f %.2f)" {*}[lmap value $keepout {microns $value}]]

    # Utilization over the core less its keep-out
    set core [box_list [$block getCoreArea]]
    set free_area [expr {[overlap $core $core] - [overlap $core $keepout]}]
    set cell_area 0.0
    set decap_area 0.0
    set decap_count 0
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [box_list [$inst getBBox]]
        if {[overlap $box $keepout] > 0} {
            lappend intruders [$inst getName]
        }
        if {[$master getName] in $decap_cells} {
            incr decap_count
            set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
        }
        if {[$master getType] ne "CORE"} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$cell_area / $free_area}]

    # Report the decap cells beside the logic, which the bands count alone
    puts [format "check_floorplan: %d decap cells, %.1f um2, %.2f%% of the core less its keep-out, not counted" \
        $decap_count [expr {$decap_area / [dbu 1] / [dbu 1]}] [expr {100 * $decap_area / $free_area}]]

    # A placed layout must leave room for the tree and repair, and a final
    # layout must land on the specification's figure within one point.
    # A recovered layout must land at or under the figure, within one point below it
    if {[info exists ::env(FLOORPLAN_AT_MOST)] && [string is true -strict $::env(FLOORPLAN_AT_MOST)]} {
        item utilization [expr {$utilization <= $utilization_limit && $utilization >= $utilization_limit - 0.005}] \
            [format "%.2f%% of the core less its keep-out, at most %.1f%% and at least %.1f%%" [expr {100 * $utilization}] \
                [expr {100 * $utilization_limit}] [expr {100 * $utilization_limit - 0.5}]]
    } elseif {[info exists ::env(FLOORPLAN_FINAL)] && [string is true -strict $::env(FLOORPLAN_FINAL)]} {
        item utilization [expr {abs($utilization - $utilization_limit) <= 0.01}] \
            [format "%.2f%% of the core less its keep-out, %.0f%% within one point" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
    } else {
        item utilization [expr {$utilization <= $utilization_limit}] \
            [format "%.1f%% of the core less its keep-out, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
    }
    item util_set [expr {$setting(target_utilization) <= $utilization_limit}] \
        [format "flow setting target_utilization %s, at most %.2f" $setting(target_utilization) $utilization_limit]

    # Keep-out holds no cell, signal wire or grid
    item keepout_cells [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"
    set signal_shapes 0
    set supply_shapes 0
    set wrong_layers {}
    set top_signal [layer_index $top_signal_layer]
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[overlap [box_list $sbox] $keepout] > 0} {
                    incr supply_shapes
                }
                # Vias and the landing pads of the grid's via stacks pass through the signal layers
                if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
                set layer [[$sbox getTechLayer] getName]
                if {$supply && $layer ni $supply_layers} {
                    dict set wrong_layers "[$net getName] $layer" 1
                }
                if {!$supply && [layer_index $layer] > $top_signal} {
                    dict set wrong_layers "[$net getName] $layer" 1
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout] > 0} {
                    incr signal_shapes
                }
            }
        }
    }
    item keepout_wire [expr {$signal_shapes == 0}] "$signal_shapes signal wire shapes in the keep-out"
    item keepout_grid [expr {$supply_shapes == 0}] "$supply_shapes special wire shapes in the keep-out"
    set fill_shapes 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        if {[overlap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $keepout] > 0} {
            incr fill_shapes
        }
    }
    item keepout_fill [expr {$fill_shapes == 0}] "$fill_shapes metal fill shapes in the keep-out"

    # Routing layers of the flow and of the layout
    set layer_problems {}
    foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers \
                               pin_layers [dict values $pin_layers]] {
        foreach layer $layers {
            if {[layer_index $layer] > $top_signal} {
                lappend layer_problems "$name $layer"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] ni {POWER GROUND} && [layer_index $layer] > $top_signal} {
                    lappend layer_problems "pin [$bterm getName] $layer"
                }
            }
        }
    }
    foreach key [dict keys $wrong_layers] {
        lappend layer_problems "special wire $key"
    }
    item layers [expr {[llength $layer_problems] == 0}] \
        "signals up to $top_signal_layer, supplies on $supply_layers; [llength $layer_problems] outside [lrange $layer_problems 0 4]"

    # Pin sides
    set margin [dbu 0.01]
    set misplaced {}
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set expected ""
        foreach {pattern side} $pin_sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} {
            lappend misplaced "$name unplaced"
            continue
        }
        set box [box_list [[lindex $bpins 0] getBBox]]
        lassign $box x0 y0 x1 y1
        set sides {}
        if {$x0 <= $die_x0 + $margin} { lappend sides west }
        if {$x1 >= $die_x1 - $margin} { lappend sides east }
        if {$y0 <= $die_y0 + $margin} { lappend sides south }
        if {$y1 >= $die_y1 - $margin} { lappend sides north }
        if {$expected eq ""} continue
        incr checked
        if {$expected ni $sides} {
            lappend misplaced "$name on [join $sides /], not $expected"
        }
    }
    item pins [expr {[llength $misplaced] == 0}] \
        "$checked pins with a side; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

    # Every supply pin on a supply net
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [[$inst getITerm $mterm] getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
                lappend unconnected "[$inst getName]/[$mterm getName]"
            }
        }
    }
    item supplies [expr {[llength $unconnected] == 0}] \
        "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 4]"

    # No macros in this design
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    item macros [expr {[llength $macros] == 0}] "[llength $macros] macros"

    # SLVT share of the ASAP7 cells
    if {$kit eq "asap7"} {
        set counted 0
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            incr counted
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
        set share [expr {$counted ? double($slvt) / $counted : 1.0}]
        item slvt_share [expr {$counted > 0 && $share <= 0.28}] \
            [format "%d of %d cells are SLVT (%.1f%%, at most 28%%)" $slvt $counted [expr {100 * $share}]]
    }

    # Network region
    set region [$block findRegion network]
    if {$region eq "NULL"} {
        item region 0 "no region named network"
    } else {
        set boxes [lmap box [$region getBoundaries] {format "(%.1f %.1f %.1f %.1f)" {*}[lmap value [box_list $box] {microns $value}]}]
        item region [expr {[llength $boxes] > 0}] "network in [join $boxes { }]"
    }

    # Scan chains, from scan_in to scan_out, each on one clock
    for {set chain 0} {$chain < 8} {incr chain} {
        set expected_clock [expr {$chain < 7 ? "clk" : "hclk"}]
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            item chain_$chain 0 "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set clocks {}
        set problem ""
        set visited {}
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                set problem "after $length flops the chain reaches [llength $next] scan inputs or ports"
                break
            }
            lassign [lindex $next 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    set problem "ends at $target"
                }
                break
            }
            set name [$target getName]
            if {[dict exists $visited $name]} {
                set problem "loops at $name"
                break
            }
            dict set visited $name 1
            incr length
            dict set clocks [clock_root [[$target findITerm CLK] getNet]] 1
            set output [$target findITerm $scan_out_pin]
            if {$output eq "NULL"} {
                set problem "$name has no pin $scan_out_pin"
                break
            }
            set net [$output getNet]
        }
        if {$problem eq "" && $length == 0} {
            set problem "no flop between the ports"
        }
        if {$problem eq "" && [dict keys $clocks] ne [list $expected_clock]} {
            set problem "clocked by [dict keys $clocks], not $expected_clock alone"
        }
        item chain_$chain [expr {$problem eq ""}] \
            [expr {$problem eq "" ? "$length flops on $expected_clock" : $problem}]
    }
} message]} {
    puts "FAIL  read           $message"
    puts "check_floorplan: could not finish"
    exit 1
}

puts "check_floorplan: [expr {$items - $failures}] of $items items passed"
if {$failures > 0} {
    exit 1
}
