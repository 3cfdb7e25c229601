# Shared tie cells

set block [ord::get_db_block]
set db [ord::get_db]

# Gather the loads of every tie net by kind, and take the tie cells and their nets away.
# A tie net that reaches a port keeps its cell, since the port fixes where it must go.
# Spares and their ties are held dont_touch, which odb enforces on edits too, so the hold
# is lifted here and set again on the spares at the end.
set tie_kinds [list high $tie_high low $tie_low]
set removed 0
set kept_for_ports 0
set held_loads {}
foreach {kind tie} $tie_kinds {
    lassign $tie master_name pin_name
    set tie_loads($kind) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            incr kept_for_ports
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            lappend tie_loads($kind) $iterm
            if {[$load isDoNotTouch]} {
                $load setDoNotTouch 0
                lappend held_loads $load
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

# Split a group of loads until each part fits one tie: at most tie_max_loads loads, none further
# than tie_cluster_reach from the part's median point, which leaves legalization the rest of tie_reach. Cuts fall at multiples of tie_max_loads, across the
# longer side, so that nearly every part is full.
proc tie_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc tie_split {loads} {
    global tie_max_loads tie_reach_dbu
    set points {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [tie_median [lmap point $points {lindex $point 1}]]
    set y [tie_median [lmap point $points {lindex $point 2}]]
    set farthest 0
    foreach point $points {
        set farthest [expr {max($farthest, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
    }
    set count [llength $points]
    if {$count <= $tie_max_loads && $farthest <= $tie_reach_dbu} {
        return [list [list $x $y $loads]]
    }

    # Cut across the longer side of the part's box
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    if {$count <= $tie_max_loads} {
        set cut [expr {$count / 2}]
    } else {
        set cut [expr {$tie_max_loads * int(ceil($count / 2.0 / $tie_max_loads))}]
    }
    set first [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $sorted $cut end] {lindex $point 0}]
    return [concat [tie_split $first] [tie_split $second]]
}

# Group the loads by region, so that each tie joins its loads' fence
set tie_reach_dbu [dbu $tie_cluster_reach]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set made 0
set tie_area 0.0
foreach {kind tie} $tie_kinds {
    lassign $tie master_name pin_name
    set master [$db findMaster $master_name]
    set by_region {}
    foreach iterm $tie_loads($kind) {
        set region [[$iterm getInst] getRegion]
        dict lappend by_region $region $iterm
    }
    dict for {region loads} $by_region {
        foreach part [tie_split $loads] {
            lassign $part x y members

            # Place the tie at the part's median point, on the site grid, for legalization to settle
            set name tie_${kind}_$made
            set inst [odb::dbInst_create $block $master $name]
            set left [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
            set bottom [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            if {$region ne "NULL"} {
                $region addInst $inst
            }
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $pin_name] connect $net
            foreach iterm $members {
                $iterm connect $net
            }
            $inst setDoNotTouch 1
            incr made
            set tie_area [expr {$tie_area + [cell_area [list $inst]]}]
        }
    }
}
foreach inst [lsort -unique $held_loads] {
    $inst setDoNotTouch 1
}
global_connect
set loads [expr {[llength $tie_loads(high)] + [llength $tie_loads(low)]}]
puts [format "ties: %d tie cells for %d loads, at most %d loads within %.1f um; %d removed, %d kept on ports; %.1f um2" \
    $made $loads $tie_max_loads $tie_cluster_reach $removed $kept_for_ports $tie_area]
