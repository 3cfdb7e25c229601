# Setup endpoints of a finished layout by path class, in the functional mode at the slow corner,
# against the constraints of the checkout. Each endpoint falls in the first class that its path
# matches: a crossing between clk and hclk, a port path, then the unit of its capture register.

source [file join [file dirname [info script]] load.tcl]
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
read_modes finish

# Endpoints under this slack in ns; the default counts failing ones
set limit_ns [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]
set limit [expr {$limit_ns * $time_unit}]
set classes {
    comparators {*u_pair.*}
    "minimum trees" {*u_min_above.* *u_min_below.*}
    "link array sweep" {u_link.*}
    "match array" {u_match.* u_encoder.*}
    output {u_out.*}
    control {u_ctrl.*}
    "row pair net" {u_pairs.*}
    ingest {u_ingest.* u_store.*}
    registers {u_csr.* u_cdc.* u_rst_sync.* u_rst_to_hclk.* u_hrst_to_clk.*}
}

proc path_start {path_end} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set pins [[$path_end path] pins]
    foreach pin [lreverse $pins] {
        if {[get_property $pin is_register_clock] \
                || ([get_property $pin is_port] && [get_full_name $pin] ni $clock_ports)} {
            return $pin
        }
    }
    return [lindex $pins end]
}

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set found {}
foreach path_end $ends {
    set start [path_start $path_end]
    set end [lindex [[$path_end path] pins] 0]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set launch [get_property $path_end startpoint_clock]
    set launch [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}]
    set target [$path_end target_clk]
    set capture [expr {$target eq "NULL" ? "none" : [get_name $target]}]
    if {$launch ne $capture && $launch ne "none" && $capture ne "none"} {
        set class crossings
    } elseif {[get_property $start is_port] || [get_property $end is_port]} {
        set class ports
    } else {
        set class other
        foreach {name patterns} $classes {
            foreach pattern $patterns {
                if {[string match $pattern $end_name]} {
                    set class $name
                    break
                }
            }
            if {$class ne "other"} break
        }
    }
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $found $class]} {
        dict set found $class [list 0 0.0 $slack $start_name $end_name]
    }
    lassign [dict get $found $class] count total worst first_start first_end
    dict set found $class [list [incr count] [expr {$total + $slack}] $worst $first_start $first_end]
}

set file [open $reports/path_classes.txt w]
set header [format "%-17s %9s %11s %11s  %s" class endpoints "WNS (ns)" "sum (ns)" "worst path"]
puts $file "path_classes: setup endpoints under $limit_ns ns of slack, func mode, slow corner"
puts $file $header
puts "path_classes: [llength $ends] endpoints under $limit_ns ns of slack"
foreach class [concat crossings ports [dict keys $classes] other] {
    if {![dict exists $found $class]} {
        set line [format "%-17s %9d %11s %11s" $class 0 - -]
    } else {
        lassign [dict get $found $class] count total worst start end
        set line [format "%-17s %9d %11.4f %11.4f  %s -> %s" $class $count $worst $total $start $end]
    }
    puts "path_classes: $line"
    puts $file $line
}
close $file

# The worst path of each class in full
set file [open $reports/path_classes_paths.txt w]
close $file
foreach class [dict keys $found] {
    lassign [dict get $found $class] count total worst start end
    set channel [open $reports/path_classes_paths.txt a]
    puts $channel "\n==== $class: $count endpoints, worst $start -> $end"
    close $channel
    report_checks -path_delay max -scenes slow -from $start -to $end -fields {slew capacitance fanout} -digits 4 \
        >> $reports/path_classes_paths.txt
}
puts "path_classes: wrote $reports/path_classes.txt and $reports/path_classes_paths.txt"
