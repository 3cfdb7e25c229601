# Overflow by routing layer

# Overflow of the global routes on each named layer, in tracks and gcells, over the gcells whose
# centre lies in one of the boxes (microns). The router keeps its usage and capacity in the grid.
proc layer_overflow {boxes layers} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "the design has no global routing grid"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set xs [concat [$grid getGridX] [$die xMax]]
    set ys [concat [$grid getGridY] [$die yMax]]

    # Pick the gcells of the boxes
    set cells {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0 / $dbu}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0 / $dbu}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    lappend cells $i $j
                    break
                }
            }
        }
    }
    if {[llength $cells] == 0} {
        error "no gcell lies in [join $boxes {, }]"
    }

    # Sum usage over capacity by layer
    set result {}
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "no layer $name in the technology"
        }
        set tracks 0
        set hot 0
        foreach {i j} $cells {
            set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
            if {$excess > 0} {
                set tracks [expr {$tracks + $excess}]
                incr hot
            }
        }
        lappend result $name [expr {round($tracks)}] $hot
    }
    return $result
}

# Boxes of a region of the design, in microns
proc region_boxes {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        error "the design has no region $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
    if {[llength $boxes] == 0} {
        error "the region $name has no boxes"
    }
    return $boxes
}

# Routing layers from the lowest to the highest of a pair, in the technology's order
proc layer_range {pair} {
    lassign $pair low high
    set tech [ord::get_db_tech]
    set first [[$tech findLayer $low] getRoutingLevel]
    set last [[$tech findLayer $high] getRoutingLevel]
    set names {}
    for {set level $first} {$level <= $last} {incr level} {
        lappend names [[$tech findRoutingLayer $level] getName]
    }
    return $names
}
