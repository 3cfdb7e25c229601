# Metal-only change on spare gates

source [file join [file dirname [info script]] load.tcl]
set step $::env(METAL_STEP)
set start $::env(METAL_START)
puts "metal: $::env(LEVEL), step $step, from $start"
set start_time [clock seconds]
read_db $start/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $flow/$kit/clock.tcl
source $flow/$kit/metal_map.tcl
set block [ord::get_db_block]
set work $build/metal
file mkdir $work

# Check the start's nets and pins against the map, so that the map never lands on another layout
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
foreach {name driver} $metal_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: the start has no net $name"
    }
    set iterm [net_driver $net]
    lassign $driver inst_name master
    if {$iterm eq "NULL" || [[$iterm getInst] getName] ne $inst_name || [[[$iterm getInst] getMaster] getName] ne $master} {
        error "metal: net $name is not driven by $inst_name ($master) in the start"
    }
}
foreach {inst_name pin old_net new_net} $metal_loads {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "metal: the start has no pin $inst_name/$pin"
    }
    if {[[[$inst findITerm $pin] getNet] getName] ne $old_net} {
        error "metal: $inst_name/$pin is not on $old_net in the start"
    }
}
puts "metal: [expr {[llength $metal_nets] / 2}] nets and [expr {[llength $metal_loads] / 4}] pins of the start found as the map expects"

# Pins and places on every net, to find the nets that the change touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    return [lsort $pins]
}
set start_signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_signatures [$net getName] [net_signature $net]
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Follow the edits for the incremental global route
if {$step eq "route"} {
    set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
    global_route -start_incremental
}

# A spare is free while every input is on a tie net
set tie_master [lindex $tie_high 0]
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::tie_master} {
            return 0
        }
    }
    return 1
}
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take each gate from the free spare of its kind nearest to the cells that it joins: the drivers
# of its inputs, the pins that its output takes over, and the spares chosen before it
set chosen {}
set metal_gates_by_name {}
foreach {gate kind inputs output} $metal_gates {
    set points {}
    foreach {pin name} $inputs {
        set net [$block findNet $name]
        if {$net ne "NULL" && [net_driver $net] ne "NULL"} {
            lappend points [inst_center [[net_driver $net] getInst]]
        }
    }
    foreach {inst_name pin old_net new_net} $metal_loads {
        if {$new_net eq $output} {
            lappend points [inst_center [$block findInst $inst_name]]
        }
    }
    foreach {other spare} $chosen {
        foreach {pin name} [dict get $metal_gates_by_name $other inputs] {
            if {$name eq $output} {
                lappend points [inst_center $spare]
            }
        }
    }
    if {[llength $points] == 0} {
        error "metal: gate $gate joins no placed cell"
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set best NULL
    set best_distance 0
    set taken [lmap {other spare} $chosen {set spare}]
    foreach inst [$block getInsts] {
        if {![string match "spare_*_${kind}_*" [$inst getName]] || $inst in $taken || ![spare_free $inst]} continue
        lassign [inst_center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "metal: no free $kind spare left for $gate"
    }
    lappend chosen $gate $best
    dict set metal_gates_by_name $gate inputs $inputs
    puts [format "metal: %s on %s (%s) at %.2f %.2f um, %.1f um from the centre of %d cells" $gate [$best getName] \
        [[$best getMaster] getName] {*}[lmap value [inst_center $best] {microns $value}] [microns $best_distance] [llength $points]]
}

# Free the tied inputs and wire each spare in
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}
foreach {gate kind inputs output} $metal_gates {
    set spare [dict get $chosen $gate]

    # Spares are held dont_touch so that no repair uses them unasked; let go of this one while it is wired
    $spare setDoNotTouch 0
    foreach {pin name} $inputs {
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect [net_named $name]
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                error "metal: the output of [$spare getName] is already wired"
            }
            $iterm connect [net_named $output]
        }
    }
    $spare setDoNotTouch 1
}
foreach {inst_name pin old_net new_net} $metal_loads {
    set inst [$block findInst $inst_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [net_named $new_net]
    $inst setDoNotTouch $held
}

# List the spares used, with their places
set channel [open $work/spares_used.txt w]
foreach {gate spare} $chosen {
    puts $channel [format "%s %s %s %.3f %.3f" $gate [$spare getName] [[$spare getMaster] getName] \
        [microns [lindex [$spare getLocation] 0]] [microns [lindex [$spare getLocation] 1]]]
}
close $channel

# The changed netlist, without physical cells, for the proof; the route step must rebuild it exactly
set physical [concat $tap_cell $fill_cells $decap_cells $antenna_cell]
if {$step eq "map"} {
    write_verilog -remove_cells $physical $build/changed.v
    puts "metal: wrote $build/changed.v"
    puts "metal: took [expr {[clock seconds] - $start_time}] s"
    exit 0
}
write_verilog -remove_cells $physical $work/changed_route.v
if {[catch {exec cmp $build/changed.v $work/changed_route.v} message]} {
    error "metal: the netlist differs from the proved one in $build/changed.v: $message"
}
puts "metal: the netlist equals the proved one"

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
puts "metal: [llength $changed] nets to route: [join $changed {, }]"

# Take out the metal fill around them, which the router does not see
set margin [dbu $metal_fill_margin]
proc grow {box distance} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
}
set clear_boxes [lmap box $boxes {grow $box $margin}]
proc clear_fill {boxes} {
    set removed 0
    foreach fill [[ord::get_db_block] getFills] {
        if {[[$fill getTechLayer] getName] ni $::metal_fill_layers} continue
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
# Fill on the layers above the signal layers must stay as it is, so note it first
proc fill_key {fill} {
    set rect [$fill getRect]
    return "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
set fixed_fill {}
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $metal_fill_layers} {
        dict set fixed_fill [fill_key $fill] 1
    }
}
set fills_before [llength [$block getFills]]
puts "metal: [clear_fill $clear_boxes] of $fills_before fill shapes taken out around the changed nets"

# Route the changed nets globally and in detail
global_route -end_incremental
detailed_route -output_drc $reports/metal_drc.rpt -droute_end_iter 64
puts "metal: [detailed_route_num_drvs] violations left by the router"
check_antennas -report_file $reports/metal_antennas.rpt

# Take out fill that the new wires reach beyond the cleared boxes, then fill the cleared areas again
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "metal: net $name has no wire after routing"
    }
    set box [$wire getBBox]
    lappend clear_boxes [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin]
}
puts "metal: [clear_fill $clear_boxes] more fill shapes taken out along the new wires"
if {[info exists fill_rules]} {
    foreach box $clear_boxes {
        density_fill -rules $fill_rules -area [lmap value $box {microns $value}]
    }
}
set added 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $metal_fill_layers && ![dict exists $fixed_fill [fill_key $fill]]} {
        odb::dbFill_destroy $fill
        incr added
    }
}
puts "metal: $added fill shapes drawn above the signal layers taken out again"

# Keep the fill out of the keep-out, which belongs to the top level
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "metal: [clear_fill $keepouts] fill shapes taken out of the keep-out, [llength [$block getFills]] left against $fills_before before"

# Hold every cell of the start, fill and ties included, to its master, place and orientation
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed_cells
        puts "metal: cell $name differs from the start"
    }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal: $changed_cells cells differ from the start, which a metal-only change must keep"
}
puts "metal: all [dict size $start_cells] cells of the start kept"

# Save the layout and the netlist without fill
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Report on extracted wires
read_extraction finish
report_stage finish
report_port_skew finish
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
puts "metal: took [expr {[clock seconds] - $start_time}] s"
puts "metal: wrote $build/6_final.odb, $build/6_final.def and $build/final.v"
