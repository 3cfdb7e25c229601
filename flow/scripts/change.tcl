# Functional ECO stage

source [file join [file dirname [info script]] load.tcl]
puts "change: $::env(LEVEL) from $::env(CHANGE_START)"
set start_time [clock seconds]
read_db $::env(CHANGE_START)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $flow/$kit/clock.tcl
source $flow/$kit/eco.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set work $build/change
file mkdir $work

# Hold the start's cells and their places, which the change must keep
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "change: [dict size $start_cells] cells in the start layout"
set channel [open $::env(FROZEN_CELLS) w]
puts $channel [join [dict keys $start_cells] \n]
close $channel

# Pins and places on every net, to find the nets that the change touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    return [lsort $pins]
}
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set routed [$net getName] [net_signature $net]
    }
}

# Follow every edit from here on for the incremental global route
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# Take out the fill cells and the metal fill, which finishing puts back
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
set fills [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "change: $fillers fill cells and $fills metal fill shapes taken out"

# Write the direction of every library pin, for the patch
set channel [open $work/pins.txt w]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            puts $channel "[$master getName] [$mterm getName] [$mterm getIoType]"
        }
    }
}
close $channel

# Make the patch from the start's netlist, the new netlist and the changed points
set ties {}
foreach tie [list $tie_high $tie_low] level {high low} {
    lappend ties --tie [lindex $tie 0]=$level
}
puts [exec python3 $flow/scripts/eco_patch.py \
    --old $::env(CHANGE_START)/1_synth.v --old-registers $::env(CHANGE_START)/synth_registers.tsv \
    --new $build/1_synth.v --new-registers $build/synth_registers.tsv \
    --changed $::env(CHANGE_POINTS) --pins $work/pins.txt {*}$ties --output $work/patch.tcl]
source $work/patch.tcl

# Names as the layout keeps them, with the brackets of a bus bit escaped
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Nets of the patch: its own, or where the layout keeps a register output, a port or a constant
set added {}
proc patch_net {reference} {
    global block tie_high tie_low added
    lassign $reference kind name pin
    switch $kind {
        net {
            set name [layout_name $name]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        register {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "change: register $name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "change: $name/$pin drives no net in the layout"
            }
            return $net
        }
        port {
            # Take the port buffer's output where the port has one
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[get_property [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0] is_buffer]} {
                    return [[$buffer getFirstOutput] getNet]
                }
            }
            return $net
        }
        tie {
            set cell [expr {$name eq "high" ? $tie_high : $tie_low}]
            set index [llength $added]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cell 0]] eco_tie_$index]
            lappend added $inst
            set net [odb::dbNet_create $block eco_tie_net_$index]
            [$inst findITerm [lindex $cell 1]] connect $net
            return $net
        }
    }
    error "change: cannot read the reference $reference"
}

# Add the gates of the new cones
foreach entry $patch_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
    lappend added $inst
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}

# Add the new registers as scan flops, each clock kept aside for the tree
set new_registers {}
foreach entry $patch_registers {
    lassign $entry name master pins
    set twin [dict get $scan_twins $master]
    set inst [odb::dbInst_create $block [$db findMaster $twin] [layout_name $name]]
    lappend added $inst
    lappend new_registers $inst
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} {
            set clock_root([$inst getName]) [lindex $reference 1]
            continue
        }
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}

# Move the changed register inputs to the new cones
foreach entry $patch_endpoints {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $reference]
}
foreach entry $patch_ports {
    lassign $entry name reference
    error "change: output port $name changed, which this stage does not handle"
}
puts "change: [llength $added] cells added, [llength $patch_endpoints] register inputs moved to new cones"

# Remove the gates that no longer drive anything, until none is left
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {$outputs == 0 || $used} continue
        lappend removed [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set sweep 1
    }
}
puts "change: [llength $removed] cells that drove nothing removed"
set channel [open $work/removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# Start each new cell at the mean place of the placed cells it connects to, in a few passes so
# that cells deep in a cone follow their neighbours
proc connected_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbor [$other getInst]
            if {$neighbor eq $inst || ![$neighbor isPlaced]} continue
            lappend places [$neighbor getLocation]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend places [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $places
}
set core [$block getCoreArea]
for {set pass 0} {$pass < 8} {incr pass} {
    set waiting 0
    foreach inst $added {
        if {[$inst isPlaced]} continue
        set places [connected_places $inst]
        if {![llength $places]} {
            incr waiting
            continue
        }
        set x 0
        set y 0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x / [llength $places]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y / [llength $places]))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "change: [$inst getName] connects to no placed cell"
    }
}

# Registers by the root of their clock, a port or a clock gate
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } else {
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL"} {
            set master [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                set root [clock_root [[$driver getFirstInput] getNet]]
            } else {
                set root [$driver getName]
            }
        }
    }
    set root_of($net) $root
    return $root
}
set clock_pin CLK
set scan_enable_pin [dict get $scan_pins scan_enable]
set scan_in_pin [dict get $scan_pins scan_in]
set output_pin [dict get $scan_pins output]
set chain_flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_registers $inst] >= 0} continue
    set iterm [$inst findITerm $scan_in_pin]
    if {$iterm eq "NULL" || [$inst findITerm $scan_enable_pin] eq "NULL"} continue
    set net [[$inst findITerm $clock_pin] getNet]
    if {$net eq "NULL"} continue
    lappend chain_flops [list $inst [clock_root $net] {*}[$inst getLocation]]
}

# Nearest chain flops of a clock root to a place
proc nearest_flops {root x y count} {
    global chain_flops
    set found {}
    foreach entry $chain_flops {
        lassign $entry inst flop_root fx fy
        if {$flop_root ne $root} continue
        lappend found [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
    }
    return [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]]
}

# Join each new register to the leaf clock net of a near flop of its clock,
# where the leaf has room under the fanout limit
foreach inst $new_registers {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set joined 0
    foreach entry [nearest_flops $clock_root($name) $x $y 40] {
        set neighbor [lindex $entry 1]
        set clock_net [[$neighbor findITerm $clock_pin] getNet]
        if {[llength [$clock_net getITerms]] > $max_fanout} continue
        [$inst findITerm $clock_pin] connect $clock_net
        set joined 1
        break
    }
    if {!$joined} {
        error "change: no leaf of $clock_root($name) with room near $name"
    }
}

# Give the new registers scan enable leaves of their own: each group of near registers gets a copy
# of a near leaf driver of the scan_en tree, fed from that driver's input, so the existing leaves
# keep their load and delay
set enable_groups {}
foreach inst $new_registers {
    dict lappend enable_groups "$clock_root([$inst getName]) [regsub {\\?\[[0-9]+\\?\]} [$inst getName] {}]" $inst
}
set enable_leaves 0
dict for {key members} $enable_groups {
    set root [lindex $key 0]
    for {set first 0} {$first < [llength $members]} {incr first [expr {$max_fanout / 2}]} {
        set group [lrange $members $first [expr {$first + $max_fanout / 2 - 1}]]
        set x 0
        set y 0
        foreach inst $group {
            set x [expr {$x + [lindex [$inst getLocation] 0]}]
            set y [expr {$y + [lindex [$inst getLocation] 1]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]

        # Copy the driver of the enable net of the nearest flop whose driver's input has room
        set copy ""
        foreach entry [nearest_flops $root $x $y 40] {
            set leaf [[[lindex $entry 1] findITerm $scan_enable_pin] getNet]
            set driver [$leaf getFirstDriverInst]
            if {$driver eq "NULL"} continue
            set feed [[$driver getFirstInput] getNet]
            if {[llength [$feed getITerms]] > $max_fanout} continue
            set copy [odb::dbInst_create $block [$driver getMaster] eco_scan_enable_$enable_leaves]
            [$copy getFirstInput] connect $feed
            set net [odb::dbNet_create $block eco_scan_enable_net_$enable_leaves]
            [$copy getFirstOutput] connect $net
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED
            lappend added $copy
            incr enable_leaves
            break
        }
        if {$copy eq ""} {
            error "change: no scan enable driver with room near [$inst getName]"
        }
        foreach inst $group {
            [$inst findITerm $scan_enable_pin] connect $net
        }
    }
}
puts "change: $enable_leaves scan enable leaves added for the new registers"

# Stitch the new registers into chains: each bus is one run, ordered by place from the end
# nearest to a chain flop of its clock, and goes in after that flop
proc bus_of {name} {
    return [regsub {\\?\[[0-9]+\\?\]} $name {}]
}
proc scan_successor {anchor} {
    global output_pin scan_in_pin
    set successor ""
    set seen {}
    set front [list [[$anchor findITerm $output_pin] getNet]]
    while {[llength $front] && $successor eq ""} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                set load [$iterm getInst]
                if {$load eq $anchor} continue
                if {[[$iterm getMTerm] getName] eq $scan_in_pin} {
                    set successor $iterm
                    break
                }
                set master [lindex [get_lib_cells */[[$load getMaster] getName]] 0]
                if {([get_property $master is_buffer] || [get_property $master is_inverter]) && $load ni $seen} {
                    lappend seen $load
                    lappend next [[$load getFirstOutput] getNet]
                }
            }
            if {$successor ne ""} break
        }
        set front $next
    }
    return $successor
}
set runs {}
foreach inst $new_registers {
    dict lappend runs [bus_of [$inst getName]] $inst
}
set scan_changes 0
dict for {bus members} $runs {
    set root $clock_root([[lindex $members 0] getName])

    # Order the run by a walk to the nearest unvisited register
    set best {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set entry [lindex [nearest_flops $root $x $y 1] 0]
        if {![llength $best] || [lindex $entry 0] < [lindex $best 0]} {
            set best [list [lindex $entry 0] [lindex $entry 1] $inst]
        }
    }
    lassign $best -> anchor first
    lassign [$first getLocation] x y
    set anchors [lmap entry [nearest_flops $root $x $y 20] {lindex $entry 1}]
    set order [list $first]
    set left [lsearch -all -inline -not -exact $members $first]
    while {[llength $left]} {
        lassign [[lindex $order end] getLocation] x y
        set closest ""
        set distance 0
        foreach inst $left {
            lassign [$inst getLocation] ix iy
            set d [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$closest eq "" || $d < $distance} {
                set closest $inst
                set distance $d
            }
        }
        lappend order $closest
        set left [lsearch -all -inline -not -exact $left $closest]
    }

    # Find the scan input that a near chain flop feeds, through any buffers on the way. A flop at
    # the end of its chain feeds none and is passed over.
    set successor ""
    foreach anchor $anchors {
        set successor [scan_successor $anchor]
        if {$successor ne ""} break
    }
    if {$successor eq ""} {
        error "change: no scan successor near [$first getName] for $bus"
    }

    # Splice the run in between the anchor and its successor
    set feed [$successor getNet]
    $successor disconnect
    [[lindex $order 0] findITerm $scan_in_pin] connect $feed
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        [[lindex $order $index] findITerm $scan_in_pin] connect [[$previous findITerm $output_pin] getNet]
    }
    set last [[lindex $order end] findITerm $output_pin]
    if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create $block "[[lindex $order end] getName]_scan"]
    }
    $successor connect [$last getNet]
    incr scan_changes 2
    puts "change: scan run $bus, [llength $order] registers after [$anchor getName] on $root"
}
puts "change: $scan_changes scan connections of the start changed"

# Spare cells for later changes in metal alone
if {[file exists $flow/scripts/spares.tcl]} {
    source $flow/scripts/spares.tcl
}

# Legalize the new cells with every cell of the start locked in place
adopt_cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# Repair the new logic, with every cell of the start held as it is and where it is
foreach inst $locked {
    $inst setDoNotTouch 1
}
hook repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $change_setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the clock sinks that the change adds: new registers and spare flops
set channel [open $work/clock_sinks_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst findITerm $clock_pin] ne "NULL"} {
        puts $channel [$inst getName]
    }
}
close $channel

# Report moves of the start's cells, which must be none
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
        incr moved
        puts "change: moved $name"
    }
}
puts "change: $moved cells of the start moved"

# Unroute every net whose pins changed or moved, then route the changed nets globally and in detail
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "change: $changed nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/change_drc.rpt -droute_end_iter 64
puts "change: [detailed_route_num_drvs] violations left by the router"
check_antennas -report_file $reports/change_antennas.rpt

# Save and report
write_db $build/5_route.odb
write_def $build/5_route.def
read_extraction route
report_stage change
report_port_skew change
report_wire_length -summary -detailed_route
puts "change: took [expr {[clock seconds] - $start_time}] s"
puts "change: wrote $build/5_route.odb and $build/5_route.def"
