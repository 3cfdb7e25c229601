# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set reset_pin [dict get $scan_pins reset]

# Whether a net is tied high, through the buffers that share the tie cell
proc tied_high {net} {
    global tie_high
    while {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {$master eq [lindex $tie_high 0]} {
            return 1
        }
        if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
            return 0
        }
        set net [[$driver getFirstInput] getNet]
    }
    return 0
}

set swapped 0
set left_out {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]

    # Leave synchronizer stages out of the chains
    if {[string match -nocase *sync* $name]} {
        lappend left_out $name
        continue
    }

    # Leave out flops whose asynchronous reset is in use
    if {$reset_pin ne "" && ![tied_high [[$inst findITerm $reset_pin] getNet]]} {
        lappend left_out $name
        continue
    }

    # Rebuild the flop as its twin under the same name
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm [dict get $scan_pins scan_enable]] connect $scan_enable_net
    incr swapped
}

puts "scan: $swapped flops swapped for scan twins, [llength $left_out] left out of the chains"
foreach name $left_out {
    puts "scan: left out $name"
}
