# Hand-off view check

set failures 0
set items 0

proc item {name passed detail} {
    global failures items
    incr items
    if {$passed} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr failures
    }
}

proc read_text {path} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Source the timer's own settings for a step, where the tool folder has them
proc hook {name} {
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

proc read_cells {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

# Ports of each interface, by the clock they are timed on
set clk_chains {}
foreach index {0 1 2 3 4 5 6} {
    lappend clk_chains "scan_in\[$index\]" "scan_out\[$index\]"
}
set port_groups [list \
    stream_inputs  [list clk {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}] \
    stream_outputs [list clk {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}] \
    ahb_inputs     [list hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready}] \
    ahb_outputs    [list hclk {hreadyout hrdata* hresp}] \
    resets         [list hclk {hresetn rst_n} clk {hresetn rst_n}] \
    scan           [list clk [concat $clk_chains scan_en test_mode] hclk {scan_in[7] scan_out[7]}]]

# Boxes of each pin, by layer, in the block's frame
proc bterm_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [list [$bterm getIoType] [lsort $boxes]]
    }
    return $shapes
}

proc mterm_shapes {master x y} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
        dict set shapes [$mterm getName] [list [$mterm getIoType] [lsort $boxes]]
    }
    return $shapes
}

# Findings of check_setup, as {heading name} pairs with the counts taken out of each heading
proc setup_findings {file} {
    set findings {}
    set heading ""
    foreach line [split [read_text $file] \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s+(\S+)$} $line -> name] && $heading ne ""} {
            lappend findings [list $heading $name]
        } elseif {[regexp {^\S} $line]} {
            regsub -all {[0-9]+} $line N heading
            lappend findings [list $heading ""]
        } else {
            error "unparsed line in $file: $line"
        }
    }
    return [lsort -unique $findings]
}

# Record each pattern of the finders that matches nothing, while the constraints are read
proc watch_finders {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::watched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-hsc -filter -of_objects}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {[llength $found] == 0} {
                lappend ::unmatched "COMMAND $args"
            } elseif {[llength $patterns] > 1 && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {[llength [::watched_COMMAND {*}$options $pattern]] == 0} {
                        lappend ::unmatched "COMMAND $pattern"
                    }
                }
            }
            return $found
        }]
    }
}

proc release_finders {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::watched_$command ::$command
    }
}

# Clocks, case analysis, loads, drivers, derates and false paths of a mode, which both timing
# sessions share. Port delays, uncertainty and delay bounds stay out, since a model carries none.
proc port_environment {text} {
    set kept {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis|set_load|set_timing_derate|set_driving_cell|set_input_transition|set_false_path) } $line]} {
            lappend kept $line
        }
    }
    return $kept
}

# Libraries that the drivers of a mode name, which a session of another corner lacks
proc driver_libraries {lines} {
    set names {}
    foreach line $lines {
        if {[regexp {^set_driving_cell .*-library\s+(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

# Worst slack in seconds of the paths between two objects, or none
proc worst_slack {from to side} {
    set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    set worst [[lindex $paths 0] slack]
    foreach path_end $paths {
        set worst [expr {min($worst, [$path_end slack])}]
    }
    return $worst
}

# A port's two figures in ps: setup and hold of an input, or the latest and earliest
# output time after the clock edge
proc port_figures {port direction clock} {
    set period [[get_clocks $clock] period]
    if {$direction eq "input"} {
        set late [worst_slack $port [get_clocks $clock] max]
        set early [worst_slack $port [get_clocks $clock] min]
        set first [expr {$late eq "none" ? "none" : ($period - $late) * 1e12}]
        set second [expr {$early eq "none" ? "none" : -$early * 1e12}]
    } else {
        set late [worst_slack [get_clocks $clock] $port max]
        set early [worst_slack [get_clocks $clock] $port min]
        set first [expr {$late eq "none" ? "none" : ($period - $late) * 1e12}]
        set second [expr {$early eq "none" ? "none" : $early * 1e12}]
    }
    return [lmap figure [list $first $second] {expr {$figure eq "none" ? "none" : [format %.2f $figure]}}]
}

# Period of clk in a view's constraints, in the kit's time unit
proc sdc_clk_period {sdc} {
    set periods [regexp -all -inline -line {^create_clock -name clk -period ([0-9.]+) } [read_text $sdc]]
    if {[llength $periods] != 2 || [lindex $periods 1] <= 0} {
        error "$sdc gives no single period for clk"
    }
    return [lindex $periods 1]
}

# Ports of the block as the final netlist declares them: {name direction range}
# Copy a library for OpenSTA without the SE condition on a clock gate's one-edge arc from CLK to
# GCLK. With that condition true, OpenSTA disables the plain arc beside it, so with SE held high
# in shift mode the rising clock stops at every gate of the kit's ASAP7 cells.
proc opensta_library {library folder} {
    if {[file extension $library] eq ".gz"} {
        return $library
    }
    set text [read_text $library]
    if {[string first clock_gating_integrated_cell $text] < 0} {
        return $library
    }
    set kept {}
    set gate 0
    set group {}
    set depth 0
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(} $line]} {
            set gate 0
        }
        if {[string match *clock_gating_integrated_cell* $line]} {
            set gate 1
        }
        if {$gate && $group eq "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$group ne ""} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth > 0} continue
            set body [join $group \n]
            if {[regexp {related_pin\s*:\s*"CLK"} $body] && [regexp {timing_type\s*:\s*combinational_(rise|fall)\s*;} $body]} {
                set filtered {}
                foreach entry $group {
                    if {[regexp {^\s*when\s*:\s*"([^"]*)"} $entry -> condition] && [regexp {(^|[^!A-Za-z_])SE\M} $condition]} {
                        incr dropped
                        continue
                    }
                    lappend filtered $entry
                }
                set group $filtered
            }
            lappend kept {*}$group
            set group {}
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        return $library
    }
    file mkdir $folder
    set copy [file join $folder [file tail $library]]
    write_text $copy [join $kept \n]
    puts "check_views: $dropped clock gate arcs read without their SE condition from $copy"
    return $copy
}

proc netlist_ports {netlist top} {
    set inside 0
    set ports {}
    foreach line [split [read_text $netlist] \n] {
        if {!$inside} {
            set inside [regexp "^module $top\\M" $line]
        } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend ports [list $name $direction [string trim $range]]
        } elseif {[regexp {^\s*(endmodule|\S+\s+\S+\s*\()} $line]} {
            break
        }
    }
    if {[llength $ports] == 0} {
        error "$netlist declares no port of module $top"
    }
    return $ports
}

if {[catch {
    foreach name {CHECK_STEP KIT LEVEL TOP BUILD_DIR VIEWS_DIR CHECK_DIR} {
        if {![info exists ::env($name)]} {
            error "the environment gives no $name"
        }
    }
    set step $::env(CHECK_STEP)
    set kit $::env(KIT)
    set top $::env(TOP)
    set views $::env(VIEWS_DIR)
    set out $::env(CHECK_DIR)
    file mkdir $out
    set flow [file normalize [file join [file dirname [info script]] .. flow]]
    if {$step ne "compare"} {
        source $flow/$kit/setup.tcl
    }

    switch -- $step {
        abstract {
            # Read the abstract as a library cell beside the final layout
            set def_file $::env(CHECK_DEF)
            puts "check_views: abstract $views/$top.lef against $def_file"
            read_cells
            read_lef $views/$top.lef
            read_def $def_file
            set block [ord::get_db_block]
            set master [[ord::get_db] findMaster $top]
            if {$block eq "NULL" || $master eq "NULL"} {
                error "no block in $def_file or no cell $top in the abstract"
            }

            # Compare the size and each pin's layers and boxes
            set die [$block getDieArea]
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            set size_matches [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
            item abstract_size $size_matches [format "abstract %.3f x %.3f um, layout %.3f x %.3f um" \
                [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
                [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
            set layout_pins [bterm_shapes $block]
            set abstract_pins [mterm_shapes $master [$die xMin] [$die yMin]]
            set missing [lsort [lmap name [dict keys $layout_pins] {expr {[dict exists $abstract_pins $name] ? [continue] : $name}}]]
            set extra [lsort [lmap name [dict keys $abstract_pins] {expr {[dict exists $layout_pins $name] ? [continue] : $name}}]]
            item abstract_pins [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
                "[dict size $layout_pins] pins in the layout, [dict size $abstract_pins] in the abstract;\
                 missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4]"
            set different {}
            set boxes 0
            dict for {name entry} $layout_pins {
                if {![dict exists $abstract_pins $name]} continue
                incr boxes [llength [lindex $entry 1]]
                if {[dict get $abstract_pins $name] ne $entry} {
                    lappend different $name
                }
            }
            item abstract_shapes [expr {[llength $different] == 0}] \
                "$boxes pin boxes compared by layer and rectangle; [llength $different] pins differ [lrange $different 0 4]"
        }

        constraints {
            set mode $::env(CHECK_MODE)
            set source $::env(CHECK_SOURCE)
            set libraries_read $libraries(slow)
            foreach library $libraries_read {
                read_liberty $library
            }
            if {$source eq "layout"} {
                # Findings of the mode's own constraints on the final layout
                set sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
                puts "check_views: $sdc on $::env(BUILD_DIR)/6_final.odb, for reference"
                read_db $::env(BUILD_DIR)/6_final.odb
                set ::clock_tree_built 1
                read_sdc $sdc
                check_setup -verbose > $out/setup_${mode}_layout.txt
                puts "check_views: [llength [setup_findings $out/setup_${mode}_layout.txt]] findings of check_setup"
            } else {
                # Read the view's constraints on the final netlist, and note every name that matches nothing
                puts "check_views: $views/$mode.sdc on $views/$top.v"
                read_cells
                read_verilog $views/$top.v
                link_design $top
                set ::unmatched {}
                watch_finders
                set status [catch {read_sdc $views/$mode.sdc} message]
                release_finders
                item sdc_read_$mode [expr {$status == 0}] [expr {$status ? $message : "$mode.sdc read"}]
                item sdc_names_$mode [expr {[llength $::unmatched] == 0}] \
                    "[llength $::unmatched] names match nothing [lrange $::unmatched 0 4]"

                # The view may add no finding to those of the signed-off constraints
                check_setup -verbose > $out/setup_${mode}_view.txt
                set reference [setup_findings $out/setup_${mode}_layout.txt]
                set found [setup_findings $out/setup_${mode}_view.txt]
                set added [lmap finding $found {expr {$finding in $reference ? [continue] : [join $finding " "]}}]
                set lost [lmap finding $reference {expr {$finding in $found ? [continue] : [join $finding " "]}}]
                item setup_$mode [expr {[llength $added] == 0 && [llength $lost] == 0}] \
                    "check_setup: [llength $found] findings, as the mode's own constraints give on the layout;\
                     [llength $added] added [lrange $added 0 2], [llength $lost] lost [lrange $lost 0 2]"
            }
        }

        timing {
            set view $::env(CHECK_VIEW)
            set corner $::env(CHECK_CORNER)
            set mode $::env(CHECK_MODE)
            set timer $::env(CHECK_TIMER)
            if {$timer ni {router opensta}} {
                error "unknown timer $timer"
            }
            set environment [port_environment [read_text $views/$mode.sdc]]
            if {$timer eq "router"} {
                read_cells
                hook views
            }

            # Read the corner's cells, which also drive the ports
            foreach library $libraries($corner) {
                if {$timer eq "opensta"} {
                    set library [opensta_library $library $::env(CHECK_DIR)/liberty]
                }
                read_liberty $library
            }
            if {$view eq "block"} {
                # The block itself, from its netlist and this corner's parasitics
                puts "check_views: $timer, $corner block from $views/$top.v and ${top}_$corner.spef"
                read_verilog $views/$top.v
                link_design $top
                read_spef $views/${top}_$corner.spef
            } else {
                # The model in the block's place, under a top with the same ports. The derates act on
                # its output arcs, as at the top level, and its setup and hold arcs already hold them.
                set model [expr {$mode eq "func" ? "${top}_$corner.lib" : "${top}_${mode}_$corner.lib"}]
                puts "check_views: $timer, $corner model $model in the block's place"
                if {$timer eq "router"} {
                    read_lef $views/$top.lef
                }
                read_liberty $views/$model
                set names {}
                set declarations {}
                set connections {}
                foreach port [netlist_ports $views/$top.v $top] {
                    lassign $port name direction range
                    lappend names $name
                    lappend declarations "$direction $range $name;"
                    lappend connections ".$name\($name\)"
                }
                set wrapper $out/wrapper_$corner.v
                write_text $wrapper [join [list "module ${top}_wrapper ([join $names {, }]);" {*}$declarations \
                    "$top u_block ([join $connections {, }]);" endmodule ""] \n]
                read_verilog $wrapper
                link_design ${top}_wrapper
            }

            # Drive the ports from the corner's own cells. A library that the mode names and this
            # corner lacks stops the mode's SDC in either timer.
            if {$view eq "block"} {
                foreach sdc_mode $::env(CHECK_SDC_MODES) {
                    set named [driver_libraries [port_environment [read_text $views/$sdc_mode.sdc]]]
                    set foreign [lmap name $named {expr {[llength [get_libs -quiet $name]] ? [continue] : $name}}]
                    item ${corner}_${sdc_mode}_drivers [expr {[llength $foreign] == 0}] \
                        "$sdc_mode.sdc names [llength $named] libraries for its drivers, [llength $foreign] of them missing at $corner $foreign"
                }
            }
            set drivers [lsearch -all -inline -regexp $environment {^set_driving_cell }]
            foreach line $environment {
                if {$line ni $drivers} {
                    eval $line
                }
            }
            if {[llength [all_clocks]] == 0} {
                error "$mode.sdc gives no clock"
            }

            # Leave the clock ports undriven unless asked. The top's tree delivers them, and the
            # model's lumped pin capacitance cannot show how the block's long clock port wire
            # shields a weak driver.
            set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
            foreach line $drivers {
                if {![regexp {^(set_driving_cell .*\S)\s+\[get_ports (?:\{([^\}]*)\}|([^\s\{\}]+))\]\s*$} $line -> command braced plain]} {
                    error "unparsed driving cell in $mode.sdc: $line"
                }
                set names [expr {$braced ne "" ? $braced : $plain}]
                if {!$::env(CHECK_CLOCK_DRIVERS)} {
                    set names [lmap name $names {expr {$name in $clock_ports ? [continue] : $name}}]
                }
                regsub {\s-library\s+\S+} $command {} command
                if {[llength $names]} {
                    eval $command [list [get_ports $names]]
                }
            }

            # Time the ports of one clock at a time, each with a delay of zero against the clock's
            # port, so that no path crosses between the clocks
            set pass_ports {}
            foreach {group entries} $port_groups {
                foreach {clock patterns} $entries {
                    dict lappend pass_ports $clock {*}[lmap port [get_ports $patterns] {get_full_name $port}]
                }
            }
            set figures {}
            dict for {clock names} $pass_ports {
                set names [lsort -unique $names]
                foreach name $names {
                    set port [get_ports $name]
                    if {[get_property $port direction] eq "input"} {
                        set_input_delay 0 -clock $clock $port
                    } else {
                        set_output_delay 0 -clock $clock $port
                    }
                }
                foreach name $names {
                    set port [get_ports $name]
                    set direction [get_property $port direction]
                    dict set figures $clock,$name [list $direction {*}[port_figures $port $direction $clock]]
                }
                foreach name $names {
                    set port [get_ports $name]
                    if {[get_property $port direction] eq "input"} {
                        unset_input_delay -clock $clock $port
                    } else {
                        unset_output_delay -clock $clock $port
                    }
                }
                puts "check_views: $corner $view, [llength $names] ports timed from $clock"
            }

            # Write the figures by group
            set report [list "timing $view $corner $mode $timer $::env(LEVEL)"]
            foreach clock [all_clocks] {
                lappend report [format "clock %s %.2f" [get_name $clock] [expr {[$clock period] * 1e12}]]
            }
            foreach {group entries} $port_groups {
                set lines {}
                foreach {clock patterns} $entries {
                    foreach name [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]] {
                        lassign [dict get $figures $clock,$name] direction first second
                        lappend lines "port $name $clock $direction $first $second"
                    }
                }
                lappend report "group $group [llength $lines]" {*}$lines
                set timed [llength [lsearch -all -regexp $lines { -?[0-9.]+ \S+$}]]
                puts "check_views: $corner $view $group, $timed of [llength $lines] port clocks timed"
            }
            lappend report end
            write_text $out/timing_${view}_$corner.txt "[join $report \n]\n"
        }

        compare {
            # Compare the model's port figures with the block's, port by port
            set corner $::env(CHECK_CORNER)
            foreach view {block model} {
                set lines [split [string trimright [read_text $out/timing_${view}_$corner.txt] \n] \n]
                if {![regexp "^timing $view $corner (\\S+) (\\S+) $::env(LEVEL)\$" [lindex $lines 0] -> mode($view) timer($view)] \
                        || [lindex $lines end] ne "end"} {
                    error "timing_${view}_$corner.txt is not a whole report of $::env(LEVEL) at $corner"
                }
                set group ""
                set groups($view) {}
                set figures($view) {}
                set figure {(-?[0-9]+\.[0-9]+|none)}
                foreach line [lrange $lines 1 end-1] {
                    if {[regexp {^clock (\S+) ([0-9]+\.[0-9]+)$} $line -> clock period]} {
                        dict set periods($view) $clock $period
                    } elseif {[regexp {^group (\S+) ([0-9]+)$} $line -> group count]} {
                        dict set groups($view) $group $count
                    } elseif {$group ne "" && [regexp "^port (\\S+) (\\S+) (input|output) $figure $figure\$" $line -> name clock direction first second]} {
                        dict set figures($view) $group "$name $clock" [list $direction $first $second]
                    } else {
                        error "unparsed line in timing_${view}_$corner.txt: $line"
                    }
                }
            }
            if {$mode(block) ne $mode(model) || $timer(block) ne $timer(model)} {
                error "the reports come from different modes or timers"
            }
            if {![info exists periods(block)] || ![dict exists $periods(block) clk] || $periods(block) ne $periods(model)} {
                error "the reports give different clocks, or no clk"
            }
            set tolerance_share $::env(VIEW_TOLERANCE_SHARE)
            set tolerance [expr {$tolerance_share * [dict get $periods(block) clk]}]
            set basis "clk period"
            if {$mode(block) ne "func"} {
                # Scale to the functional clk period, so that every mode has the same tolerance
                set ratio [expr {[sdc_clk_period $views/func.sdc] / [sdc_clk_period $views/$mode(block).sdc]}]
                set tolerance [expr {$tolerance * $ratio}]
                set basis "functional clk period"
            }
            puts [format "check_views: %s, %s mode, tolerance %.1f ps, %.2f%% of the %s" \
                $timer(block) $mode(block) $tolerance [expr {100 * $tolerance_share}] $basis]

            # Figures that a mode leaves untimed on every port of a group. In shift mode test_mode
            # keeps hresetn from the hclk registers, and the hold of both resets is false-pathed
            # at the reset synchronizers.
            set untimed_figures {shift {resets_hold}}

            # Optimism is what the model gives away against the block: a shorter setup or hold,
            # an earlier latest output or a later earliest output
            set kinds {
                input  1 setup               1
                input  2 hold                1
                output 1 clock_to_output_max 1
                output 2 clock_to_output_min -1
            }
            set summary {}
            foreach group [dict keys $groups(block)] {
                if {![dict exists $groups(model) $group]} {
                    item ${corner}_$group 0 "no section for $group in the model's report"
                    continue
                }
                set block_ports [dict get $figures(block) $group]
                set model_ports [dict get $figures(model) $group]
                set count [dict get $groups(block) $group]
                if {$count == 0 || [dict size $block_ports] != $count \
                        || [lsort [dict keys $block_ports]] ne [lsort [dict keys $model_ports]]} {
                    item ${corner}_$group 0 "the reports list different ports"
                    continue
                }
                foreach {direction index label sign} $kinds {
                    set pick [expr {$sign < 0 ? "tcl::mathfunc::min" : "tcl::mathfunc::max"}]
                    set worst_block none
                    set worst_model none
                    set optimism {0.0 -}
                    set pessimism {0.0 -}
                    set ports 0
                    set untimed 0
                    set faults {}
                    dict for {key block_entry} $block_ports {
                        if {[lindex $block_entry 0] ne $direction} continue
                        incr ports
                        set block_value [lindex $block_entry $index]
                        set model_value [lindex [dict get $model_ports $key] $index]
                        set name [join $key @]
                        if {$block_value eq "none" && $model_value eq "none"} {
                            incr untimed
                            continue
                        }
                        if {$block_value eq "none" || $model_value eq "none"} {
                            lappend faults "$name (block $block_value, model $model_value)"
                            continue
                        }
                        set worst_block [expr {$worst_block eq "none" ? $block_value : [$pick $worst_block $block_value]}]
                        set worst_model [expr {$worst_model eq "none" ? $model_value : [$pick $worst_model $model_value]}]
                        set gain [expr {$sign * ($block_value - $model_value)}]
                        if {$gain > [lindex $optimism 0]} {
                            set optimism [list $gain $name]
                        }
                        if {-$gain > [lindex $pessimism 0]} {
                            set pessimism [list [expr {-$gain}] $name]
                        }
                        if {abs($gain) > $tolerance} {
                            lappend faults [format "%s (%s by %.2f ps)" $name [expr {$gain > 0 ? "optimistic" : "pessimistic"}] [expr {abs($gain)}]]
                        }
                    }
                    if {$ports == 0} continue
                    set timed [expr {$ports - $untimed}]
                    if {$timed == 0} {
                        set expected [expr {[dict exists $untimed_figures $mode(block)] \
                            && "${group}_$label" in [dict get $untimed_figures $mode(block)]}]
                        item ${corner}_${group}_$label $expected \
                            "no port of $group is timed[expr {$expected ? ", in neither view, as the $mode(block) mode has no such check" : ""}]"
                        continue
                    }
                    item ${corner}_${group}_$label [expr {[llength $faults] == 0}] \
                        [format "block %s ps, model %s ps, optimistic by %.2f ps (%s), pessimistic by %.2f ps (%s), %d port clocks (%d untimed in both); %d over %.1f ps %s" \
                            $worst_block $worst_model {*}$optimism {*}$pessimism $ports $untimed [llength $faults] $tolerance [lrange $faults 0 2]]
                    lappend summary [format "%s %s %s %.2f %s %.2f %s" $group $label $timer(block) {*}$optimism {*}$pessimism]
                }
            }
            write_text $out/compare_$corner.txt "[join $summary \n]\n"
        }

        default {
            error "unknown step $step"
        }
    }
} message]} {
    puts "FAIL  [format %-24s $::env(CHECK_STEP)] $message"
    puts "check_views: could not finish"
    exit 1
}

puts "check_views: $::env(CHECK_STEP) finished, [expr {$items - $failures}] of $items items passed"
if {$failures > 0} {
    exit 1
}
