# Timing ECO stage

source [file join [file dirname [info script]] load.tcl]
puts "eco: $::env(LEVEL)"
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
source $flow/$kit/clock.tcl
source $flow/$kit/eco.tcl
source $flow/scripts/decap.tcl

# Time both modes at both corners on the extracted wires
write_extraction eco_routed
read_modes eco_routed
report_modes eco routed

# Cell and connection signatures, to find the nets that a repair touches
proc placement_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [placement_of [$iterm getInst]]"
    }
    return [lsort $pins]
}
proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Whether any scene has less setup slack at the slow corner, or hold slack at the fast one,
# than the margins
proc timing_missed {} {
    global eco_setup_margin eco_hold_margin time_unit
    foreach {corner side margin} [list slow max $eco_setup_margin fast min $eco_hold_margin] {
        foreach scene [list $corner shift_$corner] {
            set worst [lindex [scene_slack $scene $side] 0]
            if {$worst ne "none" && $worst < $margin / $time_unit} {
                return 1
            }
        }
    }
    return 0
}

# Register clock pins slower than the limit at the slow corner. Sign-off holds clock pins to a
# slew limit at the typical corner, which the flow does not time.
proc slow_clock_pins {} {
    global eco_clock_slew
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $eco_clock_slew} {
            lappend found $pin
        }
    }
    return $found
}

# Upsize the clock buffers that drive those pins
proc upsize_clock_drivers {} {
    global clock_buffers
    set upsized {}
    foreach pin [slow_clock_pins] {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set size [lsearch -exact $clock_buffers [get_property $inst ref_name]]
            if {[get_full_name $inst] in $upsized || $size < 0 || $size == [llength $clock_buffers] - 1} continue
            replace_cell $inst [lindex $clock_buffers $size+1]
            lappend upsized [get_full_name $inst]
        }
    }
    puts "eco: [llength $upsized] clock buffers upsized for the slew at register clock pins"
}

# Repair on the extracted wires, route the touched nets again and time the result, round by round.
# Each round starts from the wires that the last one routed, so estimates never judge a change twice.
hook repair
hook eco

# Hold the start layout's cells in place and as they are, after a functional change
set frozen [frozen_cells]
foreach inst $frozen {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
if {[llength $frozen]} {
    puts "eco: [llength $frozen] cells of the start layout held in place"
}
puts "eco: [llength [slow_clock_pins]] register clock pins slower than $eco_clock_slew at the slow corner"
for {set round 1} {$round <= $eco_rounds && ([timing_missed] || [llength [slow_clock_pins]])} {incr round} {
    set routed {}
    foreach net [signal_nets] {
        dict set routed [$net getName] [net_signature $net]
    }

    global_route -start_incremental

    # Repair slew, capacitance and fanout, then setup at the slow corner and hold at the fast one.
    # Setup repair only sizes and buffers, since logic rebuilt here is timed on estimated wires.
    upsize_clock_drivers
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
    repair_hold $eco_hold_margin

    # Legalize the new and resized cells, in the sites of any decap cells under them
    if {[info exists decap_share]} {
        clear_decaps
    }
    adopt_cells
    detailed_placement
    check_placement -verbose

    # Unroute every net whose pins changed or moved, and route them again
    set changed 0
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "eco: round $round, $changed nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64
    puts "eco: round $round, [detailed_route_num_drvs] violations left by the router"

    # Time both modes on the new wires
    write_extraction eco
    read_modes eco
    report_modes eco round$round
}
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}
check_antennas -report_file $reports/eco_antennas.rpt

# Save and report
write_db $build/5_eco.odb
write_def $build/5_eco.def
report_modes eco final
report_port_skew eco
puts "eco: [llength [slow_clock_pins]] register clock pins slower than $eco_clock_slew at the slow corner"
report_stage eco
puts "eco: wrote $build/5_eco.odb and $build/5_eco.def"
