# Port drivers

# Ports that a clock starts from, which the tree builder buffers
proc clock_source_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Give the cell on each output port's net the kit's port driver, and the cell on each input port's
# net the kit's port buffer, placed at the pin. Both cells and the nets between them and the pins
# are dont_touch, so that no repair resizes, swaps or bypasses them: the timing models promise the
# top level these drivers and pin loads.
proc fix_port_drivers {} {
    global port_output_driver port_input_buffer port_cell_exceptions
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set clock_ports [clock_source_ports]
    set fixed {}
    set unread 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue

        # Find the one cell on the port's net
        set direction [$bterm getIoType]
        if {$direction eq "INPUT"} {
            set cell $port_input_buffer
            set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        } elseif {$direction eq "OUTPUT"} {
            set cell $port_output_driver
            set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        } else {
            continue
        }
        if {[llength $iterms] == 0 && $direction eq "INPUT"} {
            incr unread
            continue
        }
        if {[llength [$net getITerms]] != 1} {
            error "port_drivers: [$bterm getName] has [llength [$net getITerms]] cells on its net, one expected"
        }
        set inst [[lindex $iterms 0] getInst]
        if {[info exists port_cell_exceptions] && [dict exists $port_cell_exceptions [$bterm getName]]} {
            set cell [dict get $port_cell_exceptions [$bterm getName]]
        }

        # Swap the cell, and place it at the pin, inside the core
        if {[[$inst getMaster] getName] ne $cell} {
            replace_cell [get_cells [$inst getName]] $cell
        }
        set pin [$bterm getBBox]
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        $inst setLocation $x $y
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        lappend fixed [list [$bterm getName] $inst]
    }
    puts "port_drivers: [llength $fixed] port cells fixed, $port_output_driver on outputs and $port_input_buffer on inputs; $unread unread inputs"
    return $fixed
}

# Report how far legalization put each port cell from its pin
proc report_port_drivers {stage fixed} {
    set farthest 0.0
    set name ""
    foreach entry $fixed {
        lassign $entry port inst
        set pin [[[ord::get_db_block] findBTerm $port] getBBox]
        set box [$inst getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) \
            + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance > $farthest} {
            set farthest $distance
            set name $port
        }
    }
    puts [format "port_drivers: %s, farthest port cell %.2f um from its pin (%s)" $stage [microns $farthest] $name]
}

# Count the ports whose cell is not the rule's, or not dont_touch
proc check_port_drivers {stage} {
    global port_output_driver port_input_buffer port_cell_exceptions
    set block [ord::get_db_block]
    set clock_ports [clock_source_ports]
    set wrong 0
    set checked 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set direction [$bterm getIoType]
        set cell [expr {$direction eq "INPUT" ? $port_input_buffer : $port_output_driver}]
        if {[info exists port_cell_exceptions] && [dict exists $port_cell_exceptions [$bterm getName]]} {
            set cell [dict get $port_cell_exceptions [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            incr checked
            if {[[$inst getMaster] getName] ne $cell || ![$inst isDoNotTouch] || ![$net isDoNotTouch] \
                    || [llength [$net getITerms]] != 1} {
                puts "port_drivers: [$bterm getName] has [[$inst getMaster] getName] [$inst getName], not the rule's $cell"
                incr wrong
            }
        }
    }
    puts "port_drivers: $stage, $checked port cells checked, $wrong not as the rule sets"
    return $wrong
}
