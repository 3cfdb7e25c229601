# Cell classes, drive strengths, threshold flavours and endpoint slack, for the power and area
# recovery and its reports. Sourced after load.tcl.

# Classes in the order that they are tested. A cell belongs to the first that takes it.
set recovery_classes {
    fill        "fill and decap"
    tap         "tap"
    tie         "tie"
    spare       "spares"
    clock_gate  "clock gates"
    clock_tree  "clock tree buffers"
    register    "registers"
    port_buffer "port buffers"
    hold        "hold buffers"
    repair      "slew, capacitance and fanout repair buffers"
    setup       "setup repair buffers and inverters"
    buffer      "other buffers and inverters"
    logic       "other logic"
}

# Names that the tools give inserted cells, by the step that inserted them
set repair_prefixes {fanout load_slew max_cap wire split eco_scan_enable}
set setup_prefixes {rebuffer}
set hold_prefixes {hold}
set port_prefixes {input output}

proc name_prefix {name} {
    regsub {[0-9_]+$} $name {} prefix
    return $prefix
}

# Buffers and inverters by the Liberty function of their one output
proc buffer_kind {master_name} {
    set cells [get_lib_cells -quiet */$master_name]
    if {[llength $cells] == 0} {
        return ""
    }
    set cell [lindex $cells 0]
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    return ""
}

# Drivers of clock nets, found once
proc clock_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    return $drivers
}

# Class of every cell, as a dictionary from instance name to class
proc cell_classes {} {
    global fill_cells decap_cells tap_cell tie_high tie_low repair_prefixes setup_prefixes hold_prefixes port_prefixes
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set clock [clock_drivers]
    set kinds {}
    set classes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set type [$master getType]
        set prefix [name_prefix $name]
        if {$type eq "CORE_SPACER" || $master_name in $fill_cells || $master_name in $decap_cells} {
            set class fill
        } elseif {$type eq "CORE_WELLTAP" || $master_name in $tap_cell || $type eq "ENDCAP" || [string match "ENDCAP*" $type]} {
            set class tap
        } elseif {$master_name in $ties || [string match "CORE_TIE*" $type]} {
            set class tie
        } elseif {[string match spare_* $name]} {
            set class spare
        } elseif {[dict exists $clock $name] && [$master isSequential]} {
            set class clock_gate
        } elseif {[dict exists $clock $name]} {
            set class clock_tree
        } elseif {[$master isSequential]} {
            set class register
        } else {
            if {![dict exists $kinds $master_name]} {
                dict set kinds $master_name [buffer_kind $master_name]
            }
            set kind [dict get $kinds $master_name]
            if {$kind ne "" && $prefix in $port_prefixes} {
                set class port_buffer
            } elseif {$prefix in $hold_prefixes} {
                set class hold
            } elseif {$kind ne "" && $prefix in $repair_prefixes} {
                set class repair
            } elseif {$kind ne "" && $prefix in $setup_prefixes} {
                set class setup
            } elseif {$kind ne ""} {
                set class buffer
            } else {
                set class logic
            }
        }
        dict set classes $name $class
    }
    return $classes
}

# Function family, drive and threshold flavour from a master's name:
# IHP sg13g2_FUNC_DRIVE, ASAP7 FUNCxDRIVE_ASAP7_75t_VT
proc master_parts {master_name} {
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} $master_name -> family drive]} {
        return [list $family $drive ""]
    }
    if {[regexp {^(.+)x([0-9p]+)_ASAP7_75t_([A-Z]+)$} $master_name -> family drive vt]} {
        return [list $family [string map {p .} $drive] $vt]
    }
    return [list $master_name "" ""]
}

proc vt_name {vt} {
    return [dict get {L LVT R RVT SL SLVT} $vt]
}

# Region of a cell, by the floorplan's regions, or "other"
proc cell_region {inst} {
    set region [$inst getRegion]
    if {$region ne "NULL"} {
        return [$region getName]
    }
    return other
}

# Worst setup slack over every scene at a cell's output pins, in ns, or "" where none is timed
proc cell_setup_slack {inst} {
    global time_unit
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        set slack [expr {$slack / $time_unit}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Each endpoint's worst slack in one scene, in ns, as a dictionary from pin to {slack clock}
proc endpoint_slacks {scene side} {
    global time_unit
    set slacks {}
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e9}]
        set target [$path_end target_clk]
        set clock [expr {$target eq "NULL" ? "none" : [get_name $target]}]
        if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
            dict set slacks $pin [list $slack $clock]
        }
    }
    return $slacks
}

# Write every endpoint's setup slack at the slow corner, and hold slack at every corner, in both modes
proc write_endpoints {folder} {
    global corners
    file mkdir $folder
    foreach mode {func shift} {
        foreach corner $corners {
            set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
            foreach side {max min} check {setup hold} {
                if {$check eq "setup" && $corner ne "slow"} continue
                set slacks [endpoint_slacks $scene $side]
                set file [open $folder/${check}_${mode}_$corner.tsv w]
                puts $file "endpoint\tclock\tslack_ns"
                foreach pin [lsort [dict keys $slacks]] {
                    lassign [dict get $slacks $pin] slack clock
                    puts $file [format "%s\t%s\t%.4f" $pin $clock $slack]
                }
                close $file
                puts "endpoints: $check $mode $corner, [dict size $slacks] endpoints in $folder"
            }
        }
    }
}

# One line a cell: name, master, class, region, area, family, drive, flavour, setup slack
proc write_cell_table {file classes} {
    set channel [open $file w]
    puts $channel "instance\tmaster\tclass\tregion\tarea_um2\tfamily\tdrive\tvt\tsetup_slack_ns\tx_um\ty_um"
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set class [dict get $classes $name]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        lassign [master_parts [$master getName]] family drive vt
        set slack [expr {$class in {fill tap tie} ? "" : [cell_setup_slack $inst]}]
        lassign [$inst getLocation] x y
        puts $channel [join [list $name [$master getName] $class [cell_region $inst] [format %.4f $area] \
            $family $drive $vt [expr {$slack eq "" ? "" : [format %.4f $slack]}] \
            [format %.3f [microns $x]] [format %.3f [microns $y]]] \t]
    }
    close $channel
    puts "cells: wrote $file"
}

# Slew, capacitance and fanout violators, by kind, or an error where the report can't be read
proc electrical_violations {} {
    set counts {}
    foreach {kind command} {slew sta::max_slew_violation_count capacitance sta::max_capacitance_violation_count \
            fanout sta::max_fanout_violation_count} {
        dict set counts $kind [$command]
    }
    return $counts
}

# The cells that drive the inputs of the given cells, and those that drive theirs, to the given
# depth, as full names. The timer gives a cell's output the worst slew over all its inputs, so an
# edit that slows a side input's driver slows the paths through the cell too.
proc input_drivers {names depth} {
    set found {}
    set frontier $names
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach name $frontier {
            set cell [get_cells -quiet $name]
            if {$cell eq ""} continue
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set driver_name [get_full_name [get_cells -of_objects $driver]]
                    if {![dict exists $found $driver_name]} {
                        dict set found $driver_name 1
                        lappend next $driver_name
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The clock nets from the clock root to the clock pins of the given cells, as the timer names
# them: the clock arrivals of those cells, and so the setup and hold of their paths, follow the
# capacitance of every one of these nets
proc clock_nets_to {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} continue
        set frontier [list $inst]
        for {set level 0} {$level < 64 && [llength $frontier]} {incr level} {
            set next {}
            foreach cell $frontier {
                foreach iterm [$cell getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
                    set net_name [string map {\\ ""} [$net getName]]
                    if {[dict exists $found $net_name]} continue
                    dict set found $net_name 1
                    set driver [net_driver $net]
                    if {$driver ne "NULL"} {
                        lappend next [$driver getInst]
                    }
                }
            }
            set frontier $next
        }
    }
    return $found
}

# Removal of buffers and inverter pairs, and its undoing
# The one input and one output of a buffer or inverter
proc buffer_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc signal_net_free {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]}]
}

# Take a chain of buffers, or of two inverters, out of the netlist: the loads of the last
# go onto the net that feeds the first. Returns what is needed to put them back.
proc take_out {insts} {
    set block [ord::get_db_block]
    lassign [buffer_pins [lindex $insts 0]] first_input -
    lassign [buffer_pins [lindex $insts end]] - last_output
    set feed [$first_input getNet]
    set out_net [$last_output getNet]
    set record [list [$feed getName] [$out_net getName] {}]
    set moved {}
    foreach iterm [$out_net getITerms] {
        if {$iterm eq $last_output} continue
        lappend moved "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $feed
        $load setDoNotTouch $held
    }
    set cells {}
    foreach inst $insts {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    set inner_nets {}
    foreach inst [lrange $insts 0 end-1] {
        lassign [buffer_pins $inst] - output
        lappend inner_nets [[$output getNet] getName]
    }
    foreach inst $insts {
        odb::dbInst_destroy $inst
    }
    foreach name [concat $inner_nets [list [$out_net getName]]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [list [$feed getName] $moved $cells $inner_nets [lindex $record 1]]
}
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}
proc put_back {record} {
    set block [ord::get_db_block]
    lassign $record feed moved cells inner_nets out_name
    foreach cell $cells {
        lassign $cell name master_name location orient pins
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        foreach {pin net_name} $pins {
            [$inst findITerm $pin] connect [net_named $net_name]
        }
    }
    set out_net [net_named $out_name]
    foreach entry $moved {
        lassign $entry inst_name pin
        set load [$block findInst $inst_name]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        set iterm [$load findITerm $pin]
        $iterm disconnect
        $iterm connect $out_net
        $load setDoNotTouch $held
    }
}


# Fill the gaps that the edits left, route every net whose pins changed since the start signatures,
# draw the metal fill of the signal layers again, and write the layout. The router must have been
# following the edits since global_route -start_incremental.
proc finish_edits {start_signatures start_cells routed_db} {
    global build reports fill_cells tech_lef cell_lefs gds_files layer_map work
    set block [ord::get_db_block]
    # Fill the gaps that smaller and removed cells left, and count what was added
    set before_fill {}
    foreach inst [$block getInsts] {
        dict set before_fill [$inst getName] 1
    }
    filler_placement $fill_cells
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_fill [$inst getName]]} {
            dict incr added [[$inst getMaster] getName]
        }
    }
    set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
    puts "recovery: $added_count filler cells added ([join [lmap {master count} $added {format "%s %d" $master $count}] {, }])"
    foreach master [dict keys $added] {
        if {$master ni $fill_cells} {
            error "recovery: a cell of $master was added, which is no filler"
        }
    }

    # Unroute every net whose pins changed, and note where its pins are
    set changed {}
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $start_signatures $name] && [dict get $start_signatures $name] eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
        set box [$net getTermBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channel [open $work/changed_nets.txt w]
    puts $channel [join $changed \n]
    close $channel
    puts "recovery: [llength $changed] nets to route again"

    # Metal fill stays where it is, so that the wires that keep their route keep their
    # capacitance. Once the changed nets are routed, the fill shapes that their new wires reach,
    # or come nearer to than the fill's own spacing to wires, are taken out.
    proc clear_fill {boxes} {
        set removed 0
        foreach fill [[ord::get_db_block] getFills] {
            set rect [$fill getRect]
            set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            foreach box $boxes {
                if {[overlap $shape $box] > 0} {
                    odb::dbFill_destroy $fill
                    incr removed
                    break
                }
            }
        }
        return $removed
    }
    set fills_before [llength [$block getFills]]

    # Route the changed nets globally, then in detail with every other routed net held as it is
    # (hold_nets): the router otherwise moves the wires beside the changed nets, clock wires
    # among them, and with them the timing of paths that no edit touched.
    # With no net changed (threshold swaps only), nothing is routed and every wire stays.
    if {[llength $changed] > 0} {
        set detached [detach_unchanged $changed]
        global_route -end_incremental
        set held [hold_nets $detached]
        detailed_route -output_drc $reports/recovery_drc.rpt -droute_end_iter 64
        release_nets $held
        set violations [detailed_route_num_drvs]
        puts "recovery: $violations violations left by the router, after [elapsed] s"
    } else {
        puts "recovery: no net to route, every wire stays as it was"
    }
    check_antennas -report_file $reports/recovery_antennas.rpt
    write_db $build/$routed_db

    # Fill by layer in bins of the grid, then each shape of the changed nets' new wires, grown by
    # the spacing, against the fill of its layer
    set bin [dbu 20]
    set spacing [dbu $::fill_wire_spacing]
    set fills_by_bin {}
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        for {set bx [expr {[$rect xMin] / $bin}]} {$bx <= [$rect xMax] / $bin} {incr bx} {
            for {set by [expr {[$rect yMin] / $bin}]} {$by <= [$rect yMax] / $bin} {incr by} {
                dict lappend fills_by_bin "$layer $bx $by" $fill
            }
        }
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set doomed {}
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            set layers {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via ne "NULL"} {
                    lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
                }
            } else {
                lappend layers [[$shape getTechLayer] getName]
            }
            set box [list [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
                [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]]
            lassign $box x0 y0 x1 y1
            foreach layer $layers {
                for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                        if {![dict exists $fills_by_bin "$layer $bx $by"]} continue
                        foreach fill [dict get $fills_by_bin "$layer $bx $by"] {
                            if {[dict exists $doomed $fill]} continue
                            set rect [$fill getRect]
                            if {[overlap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $box] > 0} {
                                dict set doomed $fill 1
                            }
                        }
                    }
                }
            }
        }
    }
    foreach fill [dict keys $doomed] {
        odb::dbFill_destroy $fill
    }
    puts "recovery: [dict size $doomed] of $fills_before fill shapes taken out where the new wires reach"

    # Keep the fill out of the keep-out, which belongs to the top level
    set keepouts {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "recovery: [clear_fill $keepouts] fill shapes taken out of the keep-out, [llength [$block getFills]] left against $fills_before before"

    # No cell of the start moved
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 end] ne [lrange [placement_of $inst] 1 end]} {
            error "recovery: cell $name moved"
        }
    }
    check_placement -verbose

    # Save the layout and the netlist without fill
    global_connect
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog -remove_cells $fill_cells $build/final.v
    # Extracted wires of the final layout for each corner, which the hand-off views read
    write_extraction finish
    # The netlist without physical cells, for the proof against release 1.2's function
    write_verilog -remove_cells [concat $::tap_cell $fill_cells $::decap_cells $::antenna_cell] $build/recovered.v

    report_wire_length -summary -detailed_route

    # List the views that the stream merge needs
    set views [open $build/gds_views.txt w]
    puts $views "technology $layer_map"
    puts $views "lef $tech_lef"
    foreach lef $cell_lefs {
        puts $views "lef $lef"
    }
    foreach gds $gds_files {
        puts $views "gds $gds"
    }
    close $views
}

# Take out the filler cells that overlap a box in dbu, other than the given cell
proc remove_fillers_in {box keep} {
    global fill_cells
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $keep} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" && [$master getName] ni $fill_cells} continue
        set bbox [$inst getBBox]
        if {[overlap [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $box] > 0} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}


# Hold the routed nets that the edits left as they were while the changed nets are routed, so
# that no wire but those of the changed nets can move. The global router takes the wires off every
# net that it routes again, and it routes again nets beside the changed ones and nets whose cells
# changed threshold; so before it runs, every unchanged net's wire is read and taken off its net
# (detach_unchanged). Once it has run, each net's shapes stand as special wiring, which the
# detailed router treats as fixed (hold_nets). A net with a shape on the pin layers within the
# margin of a pin of a changed net gets its wire back as a normal wire instead, so that the router
# can reach the pin; the edit step leaves out every edit with such a pin beside a clock wire,
# with the same margin, so that every clock net is held. With hold_signal_nets 0 only the clock
# nets are held. release_nets gives each held net its own wire back.
proc detach_unchanged {changed} {
    global pin_layers_held clock_hold_margin hold_signal_nets
    set block [ord::get_db_block]
    set margin [dbu $clock_hold_margin]
    set bin [dbu 2]
    set changed_names {}
    foreach name $changed {
        dict set changed_names $name 1
    }
    # Pins of the changed nets, grown by the margin, in bins
    set pin_boxes {}
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            lassign $grown x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    dict lappend pin_boxes "$bx $by" $grown
                }
            }
        }
    }
    # Whether a shape, as a box in dbu, touches a grown pin box
    proc near_pin {pin_boxes bin x0 y0 x1 y1} {
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $pin_boxes "$bx $by"]} continue
                foreach box [dict get $pin_boxes "$bx $by"] {
                    lassign $box px0 py0 px1 py1
                    if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
                        return 1
                    }
                }
            }
        }
        return 0
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set detached {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND} || [$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
        if {$type ne "CLOCK" && !$hold_signal_nets} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes {}
        set near 0
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                lappend shapes [list via $via [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            if {$near} continue
            set on_pin_layer 0
            foreach layer $layers {
                if {$layer in $pin_layers_held} {
                    set on_pin_layer 1
                }
            }
            if {$on_pin_layer && [near_pin $pin_boxes $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set near 1
            }
        }
        odb::dbWire_detach $wire
        lappend detached [list $net $wire [expr {$near ? {} : $shapes}] $near]
    }
    puts "recovery: [llength $detached] unchanged nets' wires kept off their nets while the changed nets are routed globally"
    return $detached
}
proc hold_nets {detached} {
    set held {}
    set free_clock 0
    set free_signal 0
    set held_clock 0
    foreach entry $detached {
        lassign $entry net wire shapes near
        set type [$net getSigType]
        if {[$net getWire] ne "NULL"} {
            error "recovery: the global router gave the unchanged net [$net getName] a wire"
        }
        if {$near} {
            if {$type eq "CLOCK"} {
                incr free_clock
            } else {
                incr free_signal
            }
            odb::dbWire_attach $wire $net
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                odb::dbSBox_create $special [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
            } else {
                odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
            }
        }
        $net setSpecial
        lappend held [list $net $wire $special]
        if {$type eq "CLOCK"} {
            incr held_clock
        }
    }
    puts "recovery: [llength $held] nets held as they are while the changed nets are routed ($held_clock clock nets),\
        $free_signal signal and $free_clock clock nets given their wires back and left free beside the changed pins"
    return $held
}

# Give each held net its own wire back. The router routes a held net again although its shapes
# stand as special wiring, and writes it a new wire; that wire is dropped, so that every held
# net leaves the router as it came. The changed nets were routed against the held shapes, which
# are the same as the wires given back.
proc release_nets {held} {
    set rerouted 0
    foreach entry $held {
        lassign $entry net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        set new [$net getWire]
        if {$new ne "NULL" && $new ne $wire} {
            odb::dbWire_destroy $new
            incr rerouted
        }
        odb::dbWire_attach $wire $net
        if {[$net getWire] ne $wire} {
            error "recovery: net [$net getName] did not get its own wire back"
        }
    }
    puts "recovery: $rerouted held nets had new wires from the router, dropped; every held net has its own wire back"
}
