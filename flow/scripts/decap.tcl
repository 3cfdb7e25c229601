# Decoupling cells

# Region boxes by name, in dbu
proc decap_region_boxes {} {
    set boxes {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc decap_region_at {boxes x y} {
    foreach entry $boxes {
        lassign $entry name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return channels
}

proc is_decap {inst} {
    global decap_cells
    return [expr {[[$inst getMaster] getName] in $decap_cells}]
}

# Free stretches of each row, {row x0 x1} in dbu, between placed cells and outside hard blockages
proc row_gaps {} {
    set block [ord::get_db_block]
    set origin [[$block getCoreArea] yMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
        set index [expr {([[$row getBBox] yMin] - $origin) / $row_height}]
        lappend rows($index) $row
        set taken($index) {}
    }

    # Mark the cells and blockages on the rows they cross
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach span $spans {
        lassign $span x0 y0 x1 y1
        set first [expr {max(0, ($y0 - $origin) / $row_height)}]
        set last [expr {($y1 - 1 - $origin) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            if {[info exists taken($index)]} {
                lappend taken($index) [list $x0 $x1]
            }
        }
    }

    set gaps {}
    foreach index [lsort -integer [array names rows]] {
        set spans [lsort -integer -index 0 $taken($index)]
        foreach row $rows($index) {
            set row_x0 [[$row getBBox] xMin]
            set row_x1 [[$row getBBox] xMax]
            set x $row_x0
            foreach span $spans {
                lassign $span x0 x1
                if {$x1 <= $x} continue
                if {$x0 >= $row_x1} break
                if {$x0 > $x} {
                    lappend gaps [list $row $x $x0]
                }
                set x [expr {max($x, $x1)}]
                if {$x >= $row_x1} break
            }
            if {$x < $row_x1} {
                lappend gaps [list $row $x $row_x1]
            }
        }
    }
    return $gaps
}

# Fill the given share of each region's free row area with decap cells. Each gap takes the share
# of its width, plus what the region's earlier gaps could not take, in the widest cells that fit,
# placed in the middle of the gap, so that the sites beside the logic cells stay free for repairs
# and spares' rewiring. The cells are FIRM, so that no legalization moves them under the wires.
proc insert_decaps {stage share} {
    global decap_cells decap_capacitance
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters {}
    foreach name $decap_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "decap: no cell $name in the libraries"
        }
        lappend masters [list [$master getWidth] $master]
    }
    set masters [lsort -integer -decreasing -index 0 $masters]
    set narrowest [lindex $masters end 0]
    set boxes [decap_region_boxes]

    set count 0
    foreach gap [row_gaps] {
        lassign $gap row x0 x1
        set site_width [[$row getSite] getWidth]
        set width [expr {$x1 - $x0}]
        set y [[$row getBBox] yMin]
        set region [decap_region_at $boxes [expr {($x0 + $x1) / 2}] $y]
        if {![info exists free($region)]} {
            set free($region) 0.0
            set carry($region) 0.0
            set placed($region) {}
        }
        set free($region) [expr {$free($region) + double($width) * [[$row getSite] getHeight]}]

        # Choose the cells for this gap
        set want [expr {$share * $width + $carry($region)}]
        set room $width
        set chosen {}
        foreach entry $masters {
            lassign $entry cell_width master
            while {$cell_width <= $want && $cell_width <= $room} {
                lappend chosen $master
                set want [expr {$want - $cell_width}]
                set room [expr {$room - $cell_width}]
            }
        }
        set carry($region) [expr {min($want, 4.0 * [lindex $masters 0 0])}]
        if {[llength $chosen] == 0} continue

        # Place them side by side in the middle of the gap
        set x [expr {$x0 + ($room / 2 / $site_width) * $site_width}]
        foreach master $chosen {
            set inst [odb::dbInst_create $block $master "decap_${stage}_$count"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend placed($region) [$master getName]
            set x [expr {$x + [$master getWidth]}]
            incr count
        }
    }
    global_connect

    # Report each region's decap cells, area and capacitance
    set total_area 0.0
    set total_free 0.0
    set total_capacitance 0.0
    foreach region [lsort [array names free]] {
        set area 0.0
        set capacitance 0.0
        set cells [llength $placed($region)]
        foreach name $placed($region) {
            set master [$db findMaster $name]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            if {[dict exists $decap_capacitance $name]} {
                set capacitance [expr {$capacitance + [dict get $decap_capacitance $name]}]
            }
        }
        set area [expr {$area / [dbu 1] / [dbu 1]}]
        set free_area [expr {$free($region) / [dbu 1] / [dbu 1]}]
        puts [format "decap: %-8s %6d cells %10.1f um2 of %10.1f um2 free (%.1f%%), %8.1f pF" \
            $region $cells $area $free_area [expr {$free_area > 0 ? 100 * $area / $free_area : 0}] [expr {$capacitance / 1000}]]
        set total_area [expr {$total_area + $area}]
        set total_free [expr {$total_free + $free_area}]
        set total_capacitance [expr {$total_capacitance + $capacitance}]
    }
    puts [format "decap: all      %6d cells %10.1f um2 of %10.1f um2 free (%.1f%%), %8.1f pF" \
        $count $total_area $total_free [expr {100 * $total_area / $total_free}] [expr {$total_capacitance / 1000}]]
    return $count
}

# Take out each decap cell that a new or resized cell overlaps, ahead of legalization, so that
# a repair after the decap stage gets the sites it needs next to the cells it changes
proc clear_decaps {} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set origin [[$block getCoreArea] yMin]

    # List the decap cells of each row by their left edge
    set cells {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        if {[is_decap $inst]} {
            set box [$inst getBBox]
            lappend by_row([expr {([$box yMin] - $origin) / $row_height}]) [list [$box xMin] [$box xMax] $inst]
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    foreach index [array names by_row] {
        set by_row($index) [lsort -integer -index 0 $by_row($index)]
    }

    # Find the decap cells under each cell's box, row by row
    set doomed {}
    foreach inst $cells {
        set box [$inst getBBox]
        set first [expr {([$box yMin] - $origin) / $row_height}]
        set last [expr {([$box yMax] - 1 - $origin) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            if {![info exists by_row($index)]} continue
            set entries $by_row($index)
            set at [lsearch -integer -sorted -bisect -index 0 $entries [$box xMax]]
            for {set i $at} {$i >= 0} {incr i -1} {
                lassign [lindex $entries $i] x0 x1 decap
                if {$x1 <= [$box xMin]} break
                if {$x0 < [$box xMax]} {
                    dict set doomed $decap 1
                }
            }
        }
    }
    foreach decap [dict keys $doomed] {
        odb::dbInst_destroy $decap
    }
    puts "decap: [dict size $doomed] decap cells taken out under new or resized cells"
    return [dict size $doomed]
}
