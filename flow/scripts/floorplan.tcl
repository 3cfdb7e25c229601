# Floorplan stage

source [file join [file dirname [info script]] load.tcl]
puts "floorplan: $::env(LEVEL)"

# Read netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints
set block [ord::get_db_block]
set synth_area [cell_area [standard_cells]]

# Swap in scan flops first, so that the outline is sized on the scan netlist
source $flow/scripts/scan_swap.tcl

# Give each tie load its own cell
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

set scan_area [cell_area [standard_cells]]
puts [format "floorplan: cell area %.1f um2 after synthesis, %.1f um2 with scan flops (+%.1f%%)" \
    $synth_area $scan_area [expr {100.0 * ($scan_area / $synth_area - 1)}]]

# Units that the regions hold, by the paths of their registers
# window_ctrl drives the store's write enables, the pair network and its clock gate, which hold
# most of its loads, so it joins the network. So does the core reset synchronizer, whose pin lies
# there. The hclk reset synchronizer and the hresetn synchronizer stand by the AHB-Lite pins.
set units {
    ingest {u_ingest*}
    network {u_store* u_pairs* *u_pair* *u_min_* u_ctrl* u_compare_gate* u_rst_sync*}
    match {u_link* u_match* u_encoder*}
    output {u_out*}
    csr {u_csr* u_cdc* u_rst_to_hclk* u_hrst_to_clk*}
}

# Give every gate the unit of its nearest register, by a breadth-first walk over signal nets.
# Synthesis is flat and names only registers and instantiated cells; wide nets (clocks, resets,
# scan_en) are not followed, and cones of other registers stay in no unit.
set unit_of {}
set origin_of {}
set front {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {[ug]_*} $name]} continue
    set found none
    foreach {unit patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $unit
            }
        }
    }
    dict set unit_of $inst $found
    dict set origin_of $inst [lindex [split $name .] 0]
    lappend front $inst
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $unit_of $inst]
        set origin [dict get $origin_of $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {[dict exists $unit_of $neighbor]} continue
                dict set unit_of $neighbor $unit
                dict set origin_of $neighbor $origin
                lappend next $neighbor
            }
        }
    }
    set front $next
}
foreach {unit patterns} $units {
    set members($unit) {}
}
dict for {inst unit} $unit_of {
    if {$unit ne "none"} {
        lappend members($unit) $inst
    }
}
# List the cells that no region holds, which the placer puts in the channels, by the
# register or instantiated cell that they were reached from
set loose {}
set unreached 0
foreach inst [standard_cells] {
    if {![dict exists $unit_of $inst]} {
        incr unreached
    } elseif {[dict get $unit_of $inst] eq "none"} {
        dict incr loose [dict get $origin_of $inst]
    }
}
dict for {origin count} $loose {
    puts [format "floorplan: channels get %6d cells of %s" $count $origin]
}
puts [format "floorplan: channels get %6d cells that no register reaches" $unreached]

foreach {unit patterns} $units {
    set unit_area($unit) [cell_area $members($unit)]
    puts [format "floorplan: unit %-8s %6d cells %10.1f um2  %5.1f%%" $unit [llength $members($unit)] \
        $unit_area($unit) [expr {100.0 * $unit_area($unit) / $scan_area}]]
}

# Make one region, a fence for its own cells; the placer keeps all others out
proc make_region {name boxes} {
    global members
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    foreach inst $members($name) {
        $region addInst $inst
    }
    puts [format "floorplan: region %-8s %6d cells in %s" $name [llength $members($name)] \
        [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]]
}

# Keep-out: no cells, no signal wires and no grid
proc make_keepout {x0 y0 x1 y1} {
    global all_routing_layers keepout_row_margin keepout_row_west
    set block [ord::get_db_block]
    create_blockage -region [list $x0 $y0 $x1 $y1]

    # Cut the rows, so that neither taps nor rails enter it. Where a kit sets keepout_row_margin,
    # the rows within that distance above and below the keep-out are cut across its width too,
    # since the rails along its top and bottom edges have no via stack over that width. Where it
    # sets keepout_row_west, the cut rows also end that far west of the keep-out, where their
    # rails would run on past the last strap that feeds them.
    set margin [expr {[info exists keepout_row_margin] ? $keepout_row_margin : 0.0}]
    set west [expr {[info exists keepout_row_west] ? $keepout_row_west : 0.0}]
    set w0 [dbu [expr {$x0 - $west}]]
    set k0 [dbu $x0]
    set l0 [dbu [expr {$y0 - $margin}]]
    set k1 [dbu $x1]
    set l1 [dbu [expr {$y1 + $margin}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $l0 || [$box yMin] >= $l1 || [$box xMax] <= $k0 || [$box xMin] >= $k1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set left [expr {max(0, ($w0 - [$box xMin]) / $step)}]
        set right [expr {([$box xMax] - $k1) / $step}]
        set right_x [expr {[$box xMax] - $right * $step}]
        set row_x [$box xMin]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $y $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $step
        }
    }
    # Block every routing layer but the rails' own. The cut rows keep rails and cells out, and an
    # obstruction there would trim the rails that run along the keep-out's edges.
    foreach name [lrange $all_routing_layers 1 end] {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    puts [format "floorplan: keep-out (%.1f %.1f %.1f %.1f), %.1f um square" $x0 $y0 $x1 $y1 [expr {$x1 - $x0}]]
}

# Pins of a port list on one stretch of an edge
proc pin_side {patterns region} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names -region $region
}

source $flow/$kit/floorplan.tcl
set_layers

# Report utilization of the trial outline
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $keepout_area}]
puts [format "floorplan: die %.2f x %.2f um, core %.1f um2, keep-out %.1f um2" \
    [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]] $core_area $keepout_area]
puts [format "floorplan: utilization %.1f%% with scan flops, target %.0f%% in the final layout (cell area over the core less its keep-out)" \
    [expr {100.0 * $scan_area / $free_area}] [expr {100.0 * $target_utilization}]]

# Taps and grid
if {$tap_cell ne ""} {
    tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25
}
source $flow/$kit/pdn.tcl

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
