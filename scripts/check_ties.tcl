# Tie cell check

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

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[catch {
    foreach name {KIT TIES_DEF} {
        if {![info exists ::env($name)]} {
            error "the environment gives no $name"
        }
    }
    set kit $::env(KIT)
    set flow [file normalize [file join [file dirname [info script]] .. flow]]
    source $flow/$kit/setup.tcl
    puts "check_ties: $::env(TIES_DEF) on $kit"

    # Read the layout
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(TIES_DEF)
    set block [ord::get_db_block]

    # Measure every tie: its loads, the farthest of them, and the area of all ties
    set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set ties 0
    set tie_area 0.0
    set cell_area 0.0
    set loads_total 0
    set most_loads 0
    set most_loads_tie none
    set farthest 0.0
    set farthest_tie none
    set unconnected {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
        if {[$master getName] ni $tie_masters} continue
        incr ties
        set tie_area [expr {$tie_area + double([$master getWidth]) * [$master getHeight]}]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            lappend unconnected [$inst getName]
            continue
        }
        lassign [center $inst] tie_x tie_y
        set loads 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            incr loads
            lassign [center $load] x y
            set distance [microns [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_tie [$inst getName]
            }
        }
        incr loads [llength [$net getBTerms]]
        incr loads_total $loads
        if {$loads > $most_loads} {
            set most_loads $loads
            set most_loads_tie [$inst getName]
        }
        if {$loads == 0} {
            lappend unconnected [$inst getName]
        }
    }
    if {$ties == 0} {
        error "no tie cell of [join $tie_masters { or }] in the layout"
    }
    set share [expr {100.0 * $tie_area / $cell_area}]
    puts [format "check_ties: %d ties drive %d loads, %.1f per tie; %.1f um2, %.2f%% of the cell area" \
        $ties $loads_total [expr {double($loads_total) / $ties}] [microns [microns $tie_area]] $share]

    # Hold them to the flow's limits
    item tie_loads [expr {$most_loads <= $tie_max_loads}] \
        "at most $most_loads loads on a tie ($most_loads_tie), limit $tie_max_loads"
    item tie_reach [expr {$farthest <= $tie_reach}] \
        [format "farthest load %.1f um from its tie (%s), limit %.1f um" $farthest $farthest_tie $tie_reach]
    item tie_used [expr {[llength $unconnected] == 0}] \
        "[llength $unconnected] ties without a load[expr {[llength $unconnected] ? ", such as [lindex $unconnected 0]" : ""}]"
    if {$kit eq "ihp"} {
        item tie_area [expr {$share < 1.0}] [format "ties take %.2f%% of the cell area, under 1%%" $share]
    }
} message]} {
    puts "FAIL  read           $message"
    puts "check_ties: could not finish"
    exit 1
}

puts "check_ties: [expr {$items - $failures}] of $items items passed"
if {$failures > 0} {
    exit 1
}
