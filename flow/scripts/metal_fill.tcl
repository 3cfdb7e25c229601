# Metal fill

source $flow/$kit/fill.tcl
set block [ord::get_db_block]
set die [$block getDieArea]

# Start every fill layer with no shapes
foreach {layer_name figures} $metal_fill {
    set signal_boxes($layer_name) {}
    set supply_boxes($layer_name) {}
}

# Metal boxes of a via, relative to its origin
proc via_metal {via} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $boxes
}

# Add a via's metal to the boxes of one class
proc add_via {class via x y} {
    global via_boxes
    upvar #0 $class boxes
    if {![dict exists $via_boxes $via]} {
        dict set via_boxes $via [via_metal $via]
    }
    foreach {layer_name x0 y0 x1 y1} [dict get $via_boxes $via] {
        if {[info exists boxes($layer_name)]} {
            lappend boxes($layer_name) [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }
    }
}

# Collect the routed wires and vias of every net, supply nets apart
set via_boxes {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set class [expr {[$net getSigType] in {POWER GROUND} ? "supply_boxes" : "signal_boxes"}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                add_via $class $via {*}[$shape getViaXY]
                continue
            }
            set layer_name [[$shape getTechLayer] getName]
            if {[info exists ${class}($layer_name)]} {
                lappend ${class}($layer_name) [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                add_via $class $via {*}[$box getViaXY]
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {[info exists ${class}($layer_name)]} {
                lappend ${class}($layer_name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Collect the pins of the block
foreach bterm [$block getBTerms] {
    set class [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_boxes" : "signal_boxes"}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {[info exists ${class}($layer_name)]} {
                lappend ${class}($layer_name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Collect the pins and obstructions of every cell, which keep the kit's spacing as supply wires do
set master_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_boxes $master]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach pin [$mterm getMPins] {
                foreach box [$pin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL"} {
                        lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set master_boxes $master $boxes
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach {layer_name x0 y0 x1 y1} [dict get $master_boxes $master] {
        if {![info exists supply_boxes($layer_name)]} continue
        switch $orient {
            R0 {}
            MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
            MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
            R180 {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default {error "finish: [$inst getName] is placed $orient, which the fill does not handle"}
        }
        lappend supply_boxes($layer_name) [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
}

# Keep fill out of the keep-outs on every layer and out of routing obstructions on theirs
set keepout_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepout_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {[info exists supply_boxes($layer_name)]} {
        lappend supply_boxes($layer_name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Join a flat list of boxes into one set
proc box_set {boxes} {
    set sets {}
    foreach {x0 y0 x1 y1} $boxes {
        lappend sets [odb::newSetFromRect $x0 $y0 $x1 $y1]
    }
    set union [odb::orSets $sets]
    foreach set $sets {
        odb::destroySet $set
    }
    return $union
}

# Remove the parts of a set narrower than the width
proc opening {set width} {
    set half [expr {($width + 1) / 2}]
    set shrunk [odb::shrinkSet $set $half]
    set opened [odb::bloatSet $shrunk $half]
    odb::destroySet $shrunk
    return $opened
}

# Find the piece that a rectangle belongs to
proc find_root {index} {
    upvar #0 fill_parent parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Fill one layer. The free area is cut into strips that cross the wires and are as wide as the
# largest fill shape, and only a piece that is taller than that shape across the wires is cut
# again, on a grid of its own. A fixed grid in both directions would also cut the narrow pieces
# between parallel wires, and cost Metal3 about 2.5 points of density.
proc fill_layer {layer_name figures} {
    global block die keepout_boxes signal_boxes supply_boxes fill_parent
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [lmap value $figures {dbu $value}] min_width max_width fill_space metal_space signal_space
    set pitch [expr {$max_width + $fill_space}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]

    # Free area inside the die, away from metal
    set area [odb::newSetFromRect [expr {[$die xMin] + $fill_space}] [expr {[$die yMin] + $fill_space}] \
        [expr {[$die xMax] - $fill_space}] [expr {[$die yMax] - $fill_space}]]
    set blocked [list \
        [odb::bloatSet [box_set $signal_boxes($layer_name)] $signal_space] \
        [odb::bloatSet [box_set $supply_boxes($layer_name)] $metal_space] \
        [odb::bloatSet [box_set $keepout_boxes] $metal_space]]
    set free [odb::subtractSet $area [odb::orSets $blocked]]
    set usable [opening $free $min_width]

    # Cut into strips
    set strips {}
    if {$horizontal} {
        for {set x [expr {[$die xMin] + $fill_space}]} {$x < [$die xMax]} {incr x $pitch} {
            lappend strips $x [$die yMin] [expr {$x + $max_width}] [$die yMax]
        }
    } else {
        for {set y [expr {[$die yMin] + $fill_space}]} {$y < [$die yMax]} {incr y $pitch} {
            lappend strips [$die xMin] $y [$die xMax] [expr {$y + $max_width}]
        }
    }
    set pieces [odb::andSet $usable [box_set $strips]]

    # Join the touching rectangles of each strip into pieces
    set boxes {}
    foreach rect [odb::getRectangles $pieces] {
        lappend boxes [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    set count [expr {[llength $boxes] / 4}]
    array unset fill_parent
    set bottoms {}
    set lefts {}
    for {set index 0} {$index < $count} {incr index} {
        set fill_parent($index) $index
        lassign [lrange $boxes [expr {4 * $index}] [expr {4 * $index + 3}]] x0 y0 x1 y1
        set strip [expr {$horizontal ? ($x0 - [$die xMin]) / $pitch : ($y0 - [$die yMin]) / $pitch}]
        dict lappend bottoms "$strip $y0" $index
        dict lappend lefts "$strip $x0" $index
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $boxes [expr {4 * $index}] [expr {4 * $index + 3}]] x0 y0 x1 y1
        set strip [expr {$horizontal ? ($x0 - [$die xMin]) / $pitch : ($y0 - [$die yMin]) / $pitch}]
        if {[dict exists $bottoms "$strip $y1"]} {
            foreach other [dict get $bottoms "$strip $y1"] {
                lassign [lrange $boxes [expr {4 * $other}] [expr {4 * $other + 3}]] u0 v0 u1 v1
                if {min($x1, $u1) > max($x0, $u0)} {
                    set fill_parent([find_root $other]) [find_root $index]
                }
            }
        }
        if {[dict exists $lefts "$strip $x1"]} {
            foreach other [dict get $lefts "$strip $x1"] {
                lassign [lrange $boxes [expr {4 * $other}] [expr {4 * $other + 3}]] u0 v0 u1 v1
                if {min($y1, $v1) > max($y0, $v0)} {
                    set fill_parent([find_root $other]) [find_root $index]
                }
            }
        }
    }
    set extents {}
    for {set index 0} {$index < $count} {incr index} {
        set root [find_root $index]
        lassign [lrange $boxes [expr {4 * $index}] [expr {4 * $index + 3}]] x0 y0 x1 y1
        if {[dict exists $extents $root]} {
            lassign [dict get $extents $root] u0 v0 u1 v1
            set x0 [expr {min($x0, $u0)}]
            set y0 [expr {min($y0, $v0)}]
            set x1 [expr {max($x1, $u1)}]
            set y1 [expr {max($y1, $v1)}]
        }
        dict set extents $root [list $x0 $y0 $x1 $y1]
    }

    # Cut the long pieces on grids of their own
    set gaps {}
    set long 0
    dict for {root extent} $extents {
        lassign $extent x0 y0 x1 y1
        if {$horizontal && $y1 - $y0 > $max_width} {
            incr long
            for {set y [expr {$y0 + $max_width}]} {$y < $y1} {incr y $pitch} {
                lappend gaps $x0 $y $x1 [expr {$y + $fill_space}]
            }
        } elseif {!$horizontal && $x1 - $x0 > $max_width} {
            incr long
            for {set x [expr {$x0 + $max_width}]} {$x < $x1} {incr x $pitch} {
                lappend gaps $x $y0 [expr {$x + $fill_space}] $y1
            }
        }
    }
    set fill [opening [odb::subtractSet $pieces [box_set $gaps]] $min_width]

    # Draw the fill
    set shapes 0
    set fill_area 0.0
    foreach rect [odb::getRectangles $fill] {
        odb::dbFill_create $block 0 0 $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        set fill_area [expr {$fill_area + double([$rect dx]) * [$rect dy]}]
        incr shapes
    }
    set die_area [expr {double([$die dx]) * [$die dy]}]
    puts [format "finish: fill %-9s %7d shapes in %6d pieces (%d cut), %9.0f um2, %5.2f%% of the die" \
        $layer_name $shapes [dict size $extents] $long [expr {$fill_area / [dbu 1] / [dbu 1]}] [expr {100.0 * $fill_area / $die_area}]]
}

# Fill each layer
foreach {layer_name figures} $metal_fill {
    fill_layer $layer_name $figures
}

# Take out the fill shapes that break the fill width or spacing rules once merged. The strips'
# pieces follow the wires' jogs, and two of them can meet across a corner closer than the
# least width, which square shrinking and growing cannot see. Each pass can leave a new
# narrow part, so it runs again until the check finds nothing.
set rules_file $build/fill_rules.txt
set channel [open $rules_file w]
foreach {layer_name figures} $metal_fill {
    lassign $figures min_width max_width fill_space
    puts $channel "$layer_name [dbu $min_width] [dbu $fill_space]"
}
close $channel
for {set pass 1} {1} {incr pass} {
    set fills [$block getFills]
    set channel [open $build/fill_shapes.txt w]
    foreach fill $fills {
        set rect [$fill getRect]
        puts $channel "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
    close $channel
    puts [exec $::env(KLAYOUT_PYTHON) $flow/scripts/fill_clean.py $rules_file $build/fill_shapes.txt $build/fill_taken.txt]
    set channel [open $build/fill_taken.txt]
    set taken [read -nonewline $channel]
    close $channel
    if {[llength $taken] == 0} break
    if {$pass == 8} {
        error "finish: fill still breaks its width or spacing rules after $pass passes"
    }
    foreach index $taken {
        odb::dbFill_destroy [lindex $fills $index]
    }
    puts "finish: fill pass $pass took out [llength $taken] shapes"
}
array unset signal_boxes
array unset supply_boxes
