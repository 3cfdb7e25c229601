# Spare cells

source $flow/$kit/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Check the masters of the mix
set spare_masters {}
foreach {kind name weight} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: the kit has no master $name for $kind"
    }
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            error "spares: $name for $kind is on the kit's dont_use list"
        }
    }
    dict set spare_masters $kind $master
}
lassign $tie_high tie_high_name tie_high_pin
set tie_high_master [$db findMaster $tie_high_name]

# Refuse a second set
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the block already holds spare cells, such as [$inst getName]"
    }
}

# Index the rows from the bottom of the core
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_row_origin [[$block getCoreArea] yMin]
array unset ::spare_rows
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $::spare_row_origin) / $::spare_row_height}]
    lappend ::spare_rows($index) [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}

# Mark the stretches of each row that a cell or a blockage covers
proc spare_occupy {box} {
    set first [expr {int(floor(double([$box yMin] - $::spare_row_origin) / $::spare_row_height))}]
    set last [expr {int(ceil(double([$box yMax] - $::spare_row_origin) / $::spare_row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend ::spare_taken($index) [list [$box xMin] [$box xMax]]
    }
}
array unset ::spare_taken
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        spare_occupy [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    spare_occupy [$blockage getBBox]
}

# List the logic cells of a region, leaving out ties, taps, fill, decap and antenna cells and the
# cells that drive a clock net (tree buffers and clock gates)
set ::spare_left_out [concat [lindex $tie_high 0] [lindex $tie_low 0] $tap_cell $fill_cells $decap_cells $antenna_cell]
proc spare_logic_cells {region} {
    set found {}
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master getName] in $::spare_left_out || ![$inst isPlaced]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            lappend found $inst
        }
    }
    return $found
}

# Find the free stretches of the rows inside a region, on the site grid, by row index
proc spare_free_rows {region} {
    set free {}
    foreach box [$region getBoundaries] {
        set first [expr {int(ceil(double([$box yMin] - $::spare_row_origin) / $::spare_row_height))}]
        set last [expr {int(floor(double([$box yMax] - $::spare_row_origin) / $::spare_row_height)) - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            if {![info exists ::spare_rows($index)]} continue
            set taken {}
            if {[info exists ::spare_taken($index)]} {
                set taken [lsort -integer -index 0 $::spare_taken($index)]
            }
            foreach segment $::spare_rows($index) {
                lassign $segment row_x0 row_x1 spacing orient
                set x0 [expr {max($row_x0, [$box xMin])}]
                set x1 [expr {min($row_x1, [$box xMax])}]
                set x0 [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $spacing)) * $spacing}]
                set x1 [expr {$row_x0 + int(floor(double($x1 - $row_x0) / $spacing)) * $spacing}]
                set start $x0
                foreach stretch [concat $taken [list [list $x1 $x1]]] {
                    lassign $stretch taken_x0 taken_x1
                    if {$taken_x1 <= $start} continue
                    set end [expr {min($taken_x0, $x1)}]
                    set end [expr {$row_x0 + int(floor(double($end - $row_x0) / $spacing)) * $spacing}]
                    if {$end > $start} {
                        dict lappend free $index [list $start $end $spacing $orient]
                    }
                    set start [expr {$row_x0 + int(ceil(double(max($start, $taken_x1) - $row_x0) / $spacing)) * $spacing}]
                    if {$start >= $x1} break
                }
            }
        }
    }
    return $free
}

# Take the free stretch nearest to a point for a group of cells side by side, and return the
# group's lower left corner, the row's orientation and the distance from the point
proc spare_take {x y width} {
    set best ""
    set best_cost inf
    set order [lsort -real -index 1 [lmap index [dict keys $::spare_free] {
        list $index [expr {abs($::spare_row_origin + ($index + 0.5) * $::spare_row_height - $y)}]
    }]]
    foreach entry $order {
        lassign $entry index dy
        if {$dy >= $best_cost} break
        set position 0
        foreach stretch [dict get $::spare_free $index] {
            lassign $stretch x0 x1 spacing orient
            if {$x1 - $x0 >= $width} {
                set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
                set left [expr {min($x0 + int(round(double($left - $x0) / $spacing)) * $spacing, $x1 - $width)}]
                set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $position $left $orient]
                }
            }
            incr position
        }
    }
    if {$best eq ""} {
        return ""
    }

    # Split the stretch around the group
    lassign $best index position left orient
    set stretches [dict get $::spare_free $index]
    lassign [lindex $stretches $position] x0 x1 spacing
    set pieces {}
    if {$left > $x0} {
        lappend pieces [list $x0 $left $spacing $orient]
    }
    if {$x1 > $left + $width} {
        lappend pieces [list [expr {$left + $width}] $x1 $spacing $orient]
    }
    dict set ::spare_free $index [lreplace $stretches $position $position {*}$pieces]
    return [list $left [expr {$::spare_row_origin + $index * $::spare_row_height}] $orient $best_cost]
}

# Place one new cell in a region
proc spare_cell {name master region x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "spares: could not create $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $region addInst $inst
    return $inst
}

# Add the spares of each region, spread by the density of its logic on bins ten rows square
set bin_size [expr {10 * $::spare_row_height}]
# Index the tie-high nets of the layout by place, with their loads. Spares share them, since a
# tie cell for every spare took over a third of the spare area on IHP.
set ::spare_tie_nets {}
proc spare_tie_index {net x y} {
    set key "[expr {$x / $::spare_tie_bin}] [expr {$y / $::spare_tie_bin}]"
    dict lappend ::spare_tie_nets $key [list $net $x $y]
}
set ::spare_tie_bin [expr {int($spare_tie_reach * [dbu 1])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_high_name} continue
    set net [[$inst findITerm $tie_high_pin] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    spare_tie_index $net $x $y
}

# Nearest tie-high net within reach with room for more loads
proc spare_tie_near {x y loads} {
    global max_fanout
    set best ""
    set best_distance inf
    set column [expr {$x / $::spare_tie_bin}]
    set line [expr {$y / $::spare_tie_bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$line + $dy}]"
            if {![dict exists $::spare_tie_nets $key]} continue
            foreach entry [dict get $::spare_tie_nets $key] {
                lassign $entry net tie_x tie_y
                set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
                if {$distance > $::spare_tie_bin || $distance >= $best_distance} continue
                if {[llength [$net getITerms]] - 1 + $loads > $max_fanout} continue
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

set mix_weight 0
foreach {kind name weight} $spare_mix {
    incr mix_weight $weight
}
set spare_total 0
set tie_total 0
set shared_ties 0
set spare_area 0.0
foreach region [$block getRegions] {
    set region_name [$region getName]
    set cells [spare_logic_cells $region]
    if {[llength $cells] == 0} {
        puts "spares: $region_name has no logic cells and gets no spares"
        continue
    }

    # Count by kind, at least one of each
    set wanted [expr {[llength $cells] * $spare_share}]
    set counts {}
    foreach {kind name weight} $spare_mix {
        dict set counts $kind [expr {max(1, int(round($wanted * $weight / $mix_weight)))}]
    }

    # Interleave the kinds, so that every part of the region gets a mix
    set sequence {}
    dict for {kind count} $counts {
        for {set n 0} {$n < $count} {incr n} {
            lappend sequence [list [expr {($n + 0.5) / $count}] $kind]
        }
    }
    set sequence [lsort -real -index 0 $sequence]

    # Weigh each bin of the region by its logic cells
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    foreach box [$region getBoundaries] {
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set columns [expr {int(ceil(double($x_max - $x_min) / $bin_size))}]
    set bins {}
    foreach inst $cells {
        set box [$inst getBBox]
        set column [expr {(([$box xMin] + [$box xMax]) / 2 - $x_min) / $bin_size}]
        set line [expr {(([$box yMin] + [$box yMax]) / 2 - $y_min) / $bin_size}]
        dict incr bins [expr {$line * $columns + $column}]
    }
    set bins [lsort -integer -stride 2 -index 0 $bins]

    # Draw the targets at even steps through the bins' cumulative weight
    set ::spare_free [spare_free_rows $region]
    set step [expr {double([llength $cells]) / [llength $sequence]}]
    set issued [dict map {kind count} $counts {expr 0}]
    set farthest 0
    set passed 0
    set sample 0
    foreach entry $sequence {
        set kind [lindex $entry 1]
        set point [expr {($sample + 0.5) * $step}]
        incr sample
        while {[llength $bins] > 2 && $passed + [lindex $bins 1] < $point} {
            incr passed [lindex $bins 1]
            set bins [lrange $bins 2 end]
        }
        lassign $bins bin weight
        set fraction [expr {min(1.0, ($point - $passed) / $weight)}]
        set bin_x0 [expr {$x_min + $bin % $columns * $bin_size}]
        set bin_y0 [expr {$y_min + $bin / $columns * $bin_size}]
        set x [expr {$bin_x0 + $fraction * (min($bin_x0 + $bin_size, $x_max) - $bin_x0)}]
        set y [expr {($bin_y0 + min($bin_y0 + $bin_size, $y_max)) / 2.0}]

        # Find room for the spare
        set master [dict get $spare_masters $kind]
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            lappend inputs [$mterm getName]
        }
        set slot [spare_take $x $y [$master getWidth]]
        if {$slot eq ""} {
            error "spares: no room left in $region_name for a $kind spare"
        }
        lassign $slot left bottom orient distance
        set farthest [expr {max($farthest, $distance)}]

        # Make the spare and tie every input high, to the nearest tie-high net with room or else to
        # a tie cell of its own, and leave the output open. High suits every input, the flop's
        # active-low reset among them.
        set name spare_${region_name}_${kind}_[dict get $issued $kind]
        dict incr issued $kind
        set spare [spare_cell $name $master $region $left $bottom $orient]
        set ties {}
        set tie_net [spare_tie_near $left $bottom [llength $inputs]]
        if {$tie_net eq ""} {
            set tie_slot [spare_take $left $bottom [$tie_high_master getWidth]]
            if {$tie_slot eq ""} {
                error "spares: no room left in $region_name for the tie of $name"
            }
            lassign $tie_slot tie_left tie_bottom tie_orient
            set tie [spare_cell ${name}_tie $tie_high_master $region $tie_left $tie_bottom $tie_orient]
            lappend ties $tie
            set tie_net [odb::dbNet_create $block ${name}_high]
            [$tie findITerm $tie_high_pin] connect $tie_net
            spare_tie_index $tie_net $tie_left $tie_bottom
        } else {
            incr shared_ties
        }
        foreach pin $inputs {
            [$spare findITerm $pin] connect $tie_net
        }

        # Keep repairs off the spare and its ties. A metal fix clears this before it rewires them.
        # Spare flops stay free, because the tree builder stops on a dont_touch flop.
        set kept $ties
        if {[$master getName] ni [dict values $scan_twins]} {
            lappend kept $spare
        }
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        incr spare_total
        incr tie_total [llength $ties]
        set spare_area [expr {$spare_area + [cell_area [concat [list $spare] $ties]]}]
    }
    set kinds [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "]
    puts [format "spares: %-8s %6d logic cells, %4d spares (%s), farthest %.2f um from its target" \
        $region_name [llength $cells] [llength $sequence] $kinds [microns $farthest]]
}

# Connect the supplies of the new cells
global_connect
puts [format "spares: %d spares and %d tie cells, %.1f um2; %d spares share a tie-high net" \
    $spare_total $tie_total $spare_area $shared_ties]
