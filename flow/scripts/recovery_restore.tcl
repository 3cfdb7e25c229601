# One round of the recovery's timing ECO on the routed layout: on the extracted wires, find the
# endpoints whose setup slack at the slow corner ends below the guard (the smaller of the start's
# slack and the guard share of the clk period, with a margin), and the hold paths below the
# start's worst, and undo the recovery edits on their worst paths: put removed buffers and
# inverter pairs back where they stood, and give resized cells their start master again. Then
# route what changed and write the layout, as the recovery does.
# RESTORE_ROUND numbers the round; RESTORE_START_REPORTS holds the start's endpoint reports.

source [file join [file dirname [info script]] load.tcl]
source $flow/scripts/recovery_lib.tcl
source $flow/$kit/recovery.tcl
set round $::env(RESTORE_ROUND)
set start_reports $::env(RESTORE_START_REPORTS)
set work $build/recovery
set start_time [clock seconds]
proc elapsed {} {
    return [expr {[clock seconds] - $::start_time}]
}
# A cell's master and place. Masters that differ only in threshold share a footprint, so they
# count as one, and a threshold swap leaves the cell's nets as they are routed.
proc placement_of {inst} {
    return [list [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [placement_of $inst]"
    }
    return [lsort $pins]
}
puts "restore: $::env(LEVEL), round $round"

read_db $build/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $flow/$kit/clock.tcl

set round_signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set round_signatures [$net getName] [net_signature $net]
    }
}
set round_cells {}
foreach inst [$block getInsts] {
    dict set round_cells [$inst getName] [placement_of $inst]
}
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental
write_extraction restore_$round
read_modes restore_$round
report_modes restore round${round}_before

# Names as the timer gives them: the layout's escapes of brackets taken off
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# Start slacks, in ns
proc read_slacks {file} {
    set slacks {}
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] pin clock slack
        dict set slacks $pin $slack
    }
    close $channel
    if {[dict size $slacks] == 0} {
        error "restore: no endpoints in $file"
    }
    return $slacks
}
set clock_period [expr {[get_property [get_clocks clk] period] / $time_unit}]
set guard [expr {$guard_share * $clock_period}]

# Pins of the paths to the endpoints that break the guard, in both modes, up to this many a
# endpoint, so that a round undoes the edits on each failing path and not only the worst
set restore_paths 20
set path_pins {}
set failing 0
set failing_ends {}
foreach mode {func shift} {
    set scene [expr {$mode eq "func" ? "slow" : "shift_slow"}]
    set start [read_slacks $start_reports/endpoints/setup_${mode}_slow.tsv]
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 10000000 \
            -endpoint_path_count $restore_paths -unique_paths_to_endpoint -slack_max [expr {($guard + $restore_margin) * $time_unit}] -sort_by_slack] {
        set pin [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e9}]
        set bound [expr {[dict exists $start $pin] ? min([dict get $start $pin], $guard) : $guard}]
        if {$slack >= $bound + $restore_margin} continue
        if {![dict exists $failing_ends $pin]} {
            dict set failing_ends $pin 1
            incr failing
            puts [format "restore: setup %s %s at %.4f ns, bound %.4f ns" $mode $pin $slack $bound]
        }
        foreach path_pin [[$path_end path] pins] {
            dict set path_pins [get_full_name $path_pin] 1
        }
    }
    # Hold paths below the start's worst at each corner
    foreach corner $corners {
        set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
        set start_hold [tcl::mathfunc::min {*}[dict values [read_slacks $start_reports/endpoints/hold_${mode}_$corner.tsv]]]
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
                -endpoint_path_count $restore_paths -unique_paths_to_endpoint -slack_max [expr {$start_hold * $time_unit}] -sort_by_slack] {
            set slack [expr {[$path_end slack] * 1e9}]
            if {$slack >= $start_hold} continue
            set pin [get_full_name [$path_end pin]]
            if {![dict exists $failing_ends "$corner $pin"]} {
                dict set failing_ends "$corner $pin" 1
                incr failing
                puts [format "restore: hold %s %s %s at %.4f ns, start worst %.4f ns" $mode $corner $pin $slack $start_hold]
            }
            foreach path_pin [[$path_end path] pins] {
                dict set path_pins [get_full_name $path_pin] 1
            }
        }
    }
}

# Pins over their slew or capacitance limit: the nets that they are on and those nets' drivers
report_check_types -max_slew -max_capacitance -violators > $work/restore_${round}_electrical.txt
set channel [open $work/restore_${round}_electrical.txt]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
        set section $kind
        continue
    }
    if {$section eq "" || ![regexp {\(VIOLATED\)} $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "restore: cannot find the pin $name of the $section report"
    }
    incr failing
    puts "restore: $section over its limit at $name"
    dict set path_pins $name 1
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set path_pins [get_full_name $driver] 1
    }
}
close $channel
puts "restore: $failing endpoints or pins below the guard, the start's worst hold or an electrical limit"

# Cells and nets on those paths
set path_insts {}
set path_nets {}
foreach name [dict keys $path_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    dict set path_insts [get_full_name [get_cells -of_objects $pin]] 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict set path_nets [get_full_name $net] 1
    }
}
# The clock nets that reach the paths' cells, beside which an edit's wires move the clock arrivals
# of the paths' registers: their wires join the paths' for the coupling check below
set path_clock_nets [clock_nets_to [dict keys $path_insts]]
puts "restore: [dict size $path_clock_nets] clock nets reach the paths' cells"

# Edits that are still in the layout
set resized {}
set channel [open $work/edits.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind name class from to
    if {$kind in {resize threshold} && ![dict exists $resized [plain_name $name]]} {
        dict set resized [plain_name $name] [list $name $from]
    }
    # An edit that the recovery's settle step undid before routing
    if {$kind eq "undo"} {
        dict unset resized [plain_name $name]
    }
}
close $channel
set removals {}
set channel [open $work/removals.tcl]
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend removals [lindex $line 0]
    }
}
close $channel

# Cells that drive the inputs of the paths' cells, to a depth: the timer gives a cell's output the
# worst slew over all its inputs
foreach name [dict keys [input_drivers [dict keys $path_insts] $settle_fanin_depth]] {
    dict set path_insts $name 1
}
# Resized cells on the paths, and those that load the paths' nets, whose input pins set the
# nets' delay and so the hold of the paths
foreach name [dict keys $path_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
        dict set path_insts [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Edits near the cells of those paths: their rerouted nets can push the paths' own wires aside,
# so they are undone as well
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
# From the second round on, when the paths' own edits have been undone
set radius [dbu [expr {$round >= 2 ? $restore_radius : 0.0}]]
set path_places {}
foreach name [expr {$radius > 0 ? [dict keys $path_insts] : {}}] {
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict set path_places "[expr {$x / $radius}] [expr {$y / $radius}]" 1
}
proc near_paths {x y} {
    global radius path_places
    if {$radius == 0} {
        return 0
    }
    set bx [expr {$x / $radius}]
    set by [expr {$y / $radius}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $path_places "[expr {$bx + $dx}] [expr {$by + $dy}]"]} {
                return 1
            }
        }
    }
    return 0
}
set near 0
foreach name [dict keys $resized] {
    if {[dict exists $path_insts $name]} continue
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    if {[near_paths {*}[$inst getLocation]]} {
        dict set path_insts $name 1
        incr near
    }
}
puts "restore: $near resized cells near the paths"

# Edits whose nets now run beside the paths' own wires: their coupling moves the paths' delay,
# so they are undone as well. Wires of the paths' nets go into bins by layer, grown by the
# distance; the wires of each edit's nets are then looked up in them.
set coupling [dbu $restore_coupling]
set coupling_bin [dbu 2]
set path_wire_bins {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc shape_layers {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            return {}
        }
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[$shape getTechLayer] getName]]
}
foreach name [expr {$coupling > 0 ? [concat [dict keys $path_nets] [dict keys $path_clock_nets]] : {}}] {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {$net eq "NULL" || $net eq "" || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        foreach layer [shape_layers $shape] {
            for {set bx [expr {([$shape xMin] - $coupling) / $coupling_bin}]} {$bx <= ([$shape xMax] + $coupling) / $coupling_bin} {incr bx} {
                for {set by [expr {([$shape yMin] - $coupling) / $coupling_bin}]} {$by <= ([$shape yMax] + $coupling) / $coupling_bin} {incr by} {
                    dict set path_wire_bins "$layer $bx $by" 1
                }
            }
        }
    }
}
proc runs_beside_paths {net} {
    global iterator shape path_wire_bins coupling_bin coupling
    if {$coupling == 0 || $net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        foreach layer [shape_layers $shape] {
            for {set bx [expr {[$shape xMin] / $coupling_bin}]} {$bx <= [$shape xMax] / $coupling_bin} {incr bx} {
                for {set by [expr {[$shape yMin] / $coupling_bin}]} {$by <= [$shape yMax] / $coupling_bin} {incr by} {
                    if {[dict exists $path_wire_bins "$layer $bx $by"]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}
set beside 0
foreach name [dict keys $resized] {
    if {[dict exists $path_insts $name]} continue
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[runs_beside_paths [$iterm getNet]]} {
            dict set path_insts $name 1
            incr beside
            break
        }
    }
}
set coupled_removals {}
set index 0
foreach record $removals {
    if {[runs_beside_paths [[ord::get_db_block] findNet [lindex $record 0]]]} {
        dict set coupled_removals $index 1
    }
    incr index
}
puts "restore: [expr {$beside + [dict size $coupled_removals]}] edits whose nets run beside the paths"

# Give resized cells on the paths their start master again
set log [open $work/restored_$round.tsv w]
puts $log "undo\tinstance\tmaster"
set undone 0
set chosen_names {}
foreach name [dict keys $path_insts] {
    if {![dict exists $resized $name]} continue
    lassign [dict get $resized $name] name original
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $original} continue
    # The start master is wider: take out the filler where it reaches
    set master [[ord::get_db] findMaster $original]
    lassign [$inst getLocation] x y
    remove_fillers_in [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] $inst
    $inst setDoNotTouch 0
    replace_cell $name $original
    $inst setDoNotTouch 1
    puts $log "resize\t$name\t$original"
    lappend chosen_names [plain_name $name]
    incr undone
}

# Put back removed buffers and inverter pairs whose feed net is on the paths, with every later
# removal of a cell that one of them had moved, latest first, so that each goes back as it was
set removed_by {}
set index 0
foreach record $removals {
    foreach cell [lindex $record 2] {
        dict set removed_by [plain_name [lindex $cell 0]] $index
    }
    incr index
}
set chosen {}
set index 0
foreach record $removals {
    if {[dict exists $path_nets [plain_name [lindex $record 0]]] || [dict exists $coupled_removals $index]} {
        dict set chosen $index 1
    }
    foreach cell [lindex $record 2] {
        if {[near_paths {*}[lindex $cell 2]]} {
            dict set chosen $index 1
        }
    }
    incr index
}
# Nets that each removal destroyed, by the removal
set destroyed_by {}
set index 0
foreach record $removals {
    foreach name [concat [lindex $record 3] [list [lindex $record 4]]] {
        dict set destroyed_by [plain_name $name] $index
    }
    incr index
}
set grown 1
while {$grown} {
    set grown 0
    foreach index [dict keys $chosen] {
        set needed {}
        # A later removal of a cell that this one moved onto its feed
        foreach entry [lindex $removals $index 1] {
            set load [plain_name [lindex $entry 0]]
            if {[dict exists $removed_by $load]} {
                lappend needed [dict get $removed_by $load]
            }
        }
        # A later removal that destroyed this one's feed net, taking out the feed's driver
        set feed [plain_name [lindex $removals $index 0]]
        if {[dict exists $destroyed_by $feed]} {
            lappend needed [dict get $destroyed_by $feed]
        }
        foreach other $needed {
            if {$other > $index && ![dict exists $chosen $other]} {
                dict set chosen $other 1
                set grown 1
            }
        }
    }
}
foreach index [lsort -integer -decreasing [dict keys $chosen]] {
    set record [lindex $removals $index]
    foreach cell [lindex $record 2] {
        lassign $cell name master_name location orient pins
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x y
        remove_fillers_in [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] NULL
    }
    put_back $record
    foreach cell [lindex $record 2] {
        puts $log "remove\t[lindex $cell 0]\t[lindex $cell 1]"
        lappend chosen_names [plain_name [lindex $cell 0]]
        incr undone
    }
}
set kept {}
set index 0
foreach record $removals {
    if {![dict exists $chosen $index]} {
        lappend kept $record
    }
    incr index
}
close $log
set channel [open $work/removals.tcl w]
foreach record $kept {
    puts $channel [list $record]
}
close $channel
puts "restore: $undone edits undone on those paths, after [elapsed] s"
if {$undone == 0 && $failing > 0} {
    # Nothing left to undo: the layout stays as the last round left it, and the guard fails
    set channel [open $work/restore_stuck w]
    puts $channel "round $round: $failing endpoints or pins break the guard and no edit on their paths is left to undo"
    close $channel
    puts "restore: $failing endpoints or pins break the guard and no edit on their paths is left to undo; the layout stays as it is"
    exit 0
}

# The stage runs again from the start's layout and leaves the chosen cells out, so that their
# nets keep their start wires exactly; the layout of this round is not written
if {[info exists ::env(RESTORE_SELECT)] && $::env(RESTORE_SELECT)} {
    set channel [open $work/excluded.txt a]
    foreach name $chosen_names {
        puts $channel $name
    }
    close $channel
    puts "restore: round $round, [llength $chosen_names] cells left out of the next run of the stage"
    exit 0
}
finish_edits $round_signatures $round_cells 7_3_restore_$round.odb
puts "restore: round $round took [elapsed] s"
