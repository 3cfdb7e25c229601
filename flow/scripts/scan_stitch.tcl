# Scan chain stitching

set block [ord::get_db_block]
set scan_in_pin [dict get $scan_pins scan_in]
set output_pin [dict get $scan_pins output]
set scan_masters [dict values $scan_twins]

# Sort the scan flops by clock, through the clock gates
set domain {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan: $name is clocked by neither clk nor hclk"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops([dict get $domain $name]) [list $inst $x $y]
}
puts "scan: [llength $flops(clk)] flops on clk, [llength $flops(hclk)] on hclk"

# Order flops west to east in a serpentine of narrow columns, so each link is short
proc serpentine {flops column} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {int($x / $column)}]
        set rank [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $rank $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Net on a port, made if the netlist left the port open
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on a flop's output, made if nothing reads it
proc output_net {inst} {
    global output_pin
    set iterm [$inst findITerm $output_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output from the chain's last flop, in place of the tie that the netlist holds
proc drive_scan_out {name net} {
    global port_buffer tie_high tie_low
    set block [ord::get_db_block]
    set port_net [port_net $name]
    set driver [$port_net getFirstDriverInst]
    if {$driver ne "NULL" && [get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
        set input [$driver getFirstInput]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${name}_buffer"]
        set out_net [odb::dbNet_create $block "${name}_out"]
        odb::dbNet_destroy $port_net
        [$block findBTerm $name] connect $out_net
        foreach iterm [$buffer getITerms] {
            set io [[$iterm getMTerm] getIoType]
            set sig [[$iterm getMTerm] getSigType]
            if {$sig ne "SIGNAL"} continue
            if {$io eq "INPUT"} {
                $iterm connect $net
            } elseif {$io eq "OUTPUT"} {
                $iterm connect $out_net
            }
        }
        return
    }

    # Remove the tie once it drives nothing
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [$tie_net getFirstDriverInst]
        if {$tie ne "NULL" && [[$tie getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

# Link one chain from its scan input port to its scan output port
proc stitch {chain order} {
    global scan_in_pin
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set iterm [$inst findITerm $scan_in_pin]
        $iterm disconnect
        $iterm connect $net
        set net [output_net $inst]
    }
    drive_scan_out "scan_out\[$chain\]" $net
    puts "scan: chain $chain has [llength $order] flops"
}

# Chains 0 to 6 on clk, in bands from south to north, ranked like their scan inputs along the west edge
set column 20.0
set dbu_column [dbu $column]
set sorted [lsort -real -index 2 $flops(clk)]
set count [llength $sorted]
set ranked {}
foreach chain {0 1 2 3 4 5 6} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [$bterm getFirstPinLocation] found x y
    lappend ranked [list $chain $y]
}
set start 0
foreach entry [lsort -integer -index 1 $ranked] band {0 1 2 3 4 5 6} {
    set size [expr {$count / 7 + ($band < $count % 7 ? 1 : 0)}]
    set members [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
    stitch [lindex $entry 0] [serpentine $members $dbu_column]
}

# Chain 7 on hclk
stitch 7 [serpentine $flops(hclk) $dbu_column]
