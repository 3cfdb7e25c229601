# Comparison of two releases' views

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

# Abstract of one cell: size, class, pins with their attributes and shapes, and obstructions
proc read_abstract {path top} {
    set abstract [dict create size {} class {} pins {} obstructions {}]
    set section ""
    set pin ""
    set layer ""
    set in_macro 0
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^MACRO (\S+)$} $line -> name]} {
            set in_macro [expr {$name eq $top}]
            dict set abstract macro $name
            continue
        }
        if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|MANUFACTURINGGRID) .*;$} $line]
                || $line in {UNITS {END UNITS} {END LIBRARY}}} {
            continue
        }
        if {!$in_macro} {
            if {[regexp {^END (\S+)$} $line]} continue
            error "unparsed line $number of $path: $line"
        }
        if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
            dict set abstract size [list $width $height]
        } elseif {[regexp {^(CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE) (.*) ;$} $line -> key value] && $section eq ""} {
            dict set abstract [string tolower $key] $value
        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
            set section pin
            dict set abstract pins $pin [dict create attributes {} shapes {}]
        } elseif {$line eq "OBS"} {
            set section obstructions
            set layer ""
        } elseif {$line eq "PORT" && $section eq "pin"} {
            set layer ""
        } elseif {[regexp {^(DIRECTION|USE|SHAPE|ANTENNA\S*) (.*) ;$} $line -> key value] && $section eq "pin"} {
            if {[regexp {^(.*) LAYER (\S+)$} $value -> value layer_name]} {
                append key " $layer_name"
            }
            dict set abstract pins $pin attributes $key $value
        } elseif {[regexp {^CLASS (\S+) ;$} $line] && $section eq "pin"} {
            continue
        } elseif {[regexp {^LAYER (\S+)( .*)? ;$} $line -> layer]} {
            continue
        } elseif {[regexp {^(RECT|POLYGON) (MASK \d+ )?(.*) ;$} $line -> kind mask points] && $layer ne ""} {
            if {[catch {lmap point $points {format %.4f $point}} points]} {
                error "unparsed shape, line $number of $path: $line"
            }
            set shape "$layer $kind [join $points { }]"
            if {$section eq "pin"} {
                dict set abstract pins $pin shapes $shape 1
            } elseif {$section eq "obstructions"} {
                dict set abstract obstructions $shape 1
            } else {
                error "shape outside a pin or the obstructions, line $number of $path: $line"
            }
        } elseif {$line eq "END"} {
            set layer ""
        } elseif {[regexp {^END (\S+)$} $line -> name]} {
            if {$section eq "pin" && $name eq $pin} {
                set section ""
            } elseif {$name eq $top} {
                set in_macro 0
                set section ""
            } else {
                error "unexpected END $name, line $number of $path"
            }
        } else {
            error "unparsed line $number of $path: $line"
        }
    }
    if {![dict exists $abstract macro] || [dict get $abstract size] eq ""} {
        error "$path has no MACRO $top with a SIZE"
    }
    if {[dict size [dict get $abstract pins]] == 0 || [dict size [dict get $abstract obstructions]] == 0} {
        error "$path has no PIN or no OBS section for $top"
    }
    return $abstract
}

# Layers of a set of shapes, with the area that each covers in um2
proc layer_areas {shapes} {
    set areas {}
    foreach shape $shapes {
        lassign $shape layer kind x0 y0 x1 y1
        if {![dict exists $areas $layer]} {
            dict set areas $layer 0.0
        }
        if {$kind eq "RECT"} {
            dict set areas $layer [expr {[dict get $areas $layer] + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    return $areas
}

# Arguments of a Liberty group or complex attribute, without quotes
proc liberty_arguments {text} {
    set arguments {}
    foreach {whole quoted plain} [regexp -all -inline {\s*(?:"([^"]*)"|([^,"]+))\s*(?:,|$)} $text] {
        lappend arguments [expr {$quoted ne "" ? $quoted : [string trim $plain]}]
    }
    return $arguments
}

# Numbers of a list of Liberty strings, each a comma-separated row
proc liberty_numbers {rows where} {
    set numbers {}
    foreach row $rows {
        set values {}
        foreach value [split $row ,] {
            set value [string trim $value]
            if {![string is double -strict $value]} {
                error "no number in $where: $value"
            }
            lappend values $value
        }
        lappend numbers $values
    }
    return $numbers
}

# Pins and timing arcs of one cell in a Liberty file. An arc is keyed by its pin, related pin,
# type and conditions, and holds its tables with their indices.
proc read_model {path top} {
    set model [dict create time_unit {} capacitance_unit {} pins {} arcs {}]
    set templates {}
    set stack {}
    set number 0
    set in_comment 0
    set pending ""
    foreach line [split [read_text $path] \n] {
        incr number
        if {$in_comment} {
            if {[set end [string first "*/" $line]] < 0} continue
            set line [string range $line [expr {$end + 2}] end]
            set in_comment 0
        }
        regsub -all {/\*.*?\*/} $line {} line
        if {[set start [string first "/*" $line]] >= 0} {
            set line [string range $line 0 [expr {$start - 1}]]
            set in_comment 1
        }

        # Join a statement continued over several lines, and name it by its first line
        set line [string trim $line]
        if {$pending eq ""} {
            set first $number
        }
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1]
            continue
        }
        set line "$pending$line"
        set pending ""
        if {$line eq ""} continue
        set where "line $first of $path"
        set context [lindex $stack end 0]

        if {$line eq "\}"} {
            if {[llength $stack] == 0} {
                error "unmatched brace, $where"
            }
            lassign [lindex $stack end] type name
            set stack [lrange $stack 0 end-1]
            if {$type eq "timing"} {
                if {![dict exists $arc timing_type]} {
                    error "timing group without timing_type before $where"
                }
                set key [list $pin [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : "-"}] [dict get $arc timing_type] \
                    [expr {[dict exists $arc sdf_cond] ? [dict get $arc sdf_cond] : "-"}] \
                    [expr {[dict exists $arc when] ? [dict get $arc when] : "-"}]]
                set suffix 1
                set unique $key
                while {[dict exists $model arcs $unique]} {
                    set unique [lreplace $key end end "[lindex $key end]#[incr suffix]"]
                }
                dict set model arcs $unique [dict get $arc tables]
            } elseif {$type eq "table"} {
                if {![dict exists $table values]} {
                    error "table $name without values before $where"
                }
                if {![dict exists $templates [dict get $table template]] && [dict get $table template] ne "scalar"} {
                    error "table $name names no known template, before $where"
                }
                set shape [expr {[dict get $table template] eq "scalar" ? {} : [dict get $templates [dict get $table template]]}]
                foreach axis {index_1 index_2} {
                    if {![dict exists $table $axis] && [dict exists $shape $axis]} {
                        dict set table $axis [dict get $shape $axis]
                    }
                }
                dict set table variables [expr {[dict exists $shape variables] ? [dict get $shape variables] : {}}]
                # Hold every table as rows by columns, a one-index table as a single row
                if {[dict exists $table index_2]} {
                    dict set table rows [dict get $table index_1]
                    dict set table columns [dict get $table index_2]
                } else {
                    dict set table rows {0}
                    dict set table columns [expr {[dict exists $table index_1] ? [dict get $table index_1] : {0}}]
                }
                set values [dict get $table values]
                if {[llength $values] != [llength [dict get $table rows]]
                        || [llength [lsort -unique [lmap row $values {llength $row}]]] != 1
                        || [llength [lindex $values 0]] != [llength [dict get $table columns]]} {
                    error "table $name has values that do not fit its indices, before $where"
                }
                dict set arc tables $name $table
            }
            continue
        }

        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> type arguments]} {
            set name [lindex [liberty_arguments $arguments] 0]
            switch -- $type {
                library {
                    lappend stack [list library $name]
                }
                cell {
                    lappend stack [list [expr {$name eq $top ? "cell" : "other"} ] $name]
                    if {$name eq $top} {
                        dict set model cell $name
                    }
                }
                pin {
                    if {$context in {cell bus}} {
                        set pin $name
                        dict set model pins $pin [dict create]
                        lappend stack [list pin $name]
                    } else {
                        lappend stack [list other $name]
                    }
                }
                bus {
                    lappend stack [list [expr {$context eq "cell" ? "bus" : "other"}] $name]
                }
                timing {
                    if {$context ne "pin"} {
                        error "timing group outside a pin, $where"
                    }
                    set arc [dict create tables {}]
                    lappend stack [list timing $pin]
                }
                lu_table_template {
                    set template [dict create variables {}]
                    lappend stack [list template $name]
                }
                default {
                    if {$context eq "timing"} {
                        set table [dict create template $name]
                        lappend stack [list table $type]
                    } else {
                        lappend stack [list other $name]
                    }
                }
            }
            continue
        }

        if {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> attribute value]} {
            set value [string trim $value \"]
            switch -- $context {
                library {
                    if {$attribute eq "time_unit"} {
                        dict set model time_unit $value
                    }
                }
                pin {
                    if {$attribute in {direction capacitance rise_capacitance fall_capacitance}} {
                        dict set model pins $pin $attribute $value
                    }
                }
                timing {
                    if {$attribute in {related_pin timing_type sdf_cond when timing_sense}} {
                        dict set arc $attribute $value
                    }
                }
                template {
                    if {[string match variable_* $attribute]} {
                        dict lappend template variables $value
                        dict set templates [lindex $stack end 1] $template
                    }
                }
            }
            continue
        }

        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute arguments]} {
            set arguments [liberty_arguments $arguments]
            if {$context eq "library" && $attribute eq "capacitive_load_unit"} {
                dict set model capacitance_unit [join $arguments " "]
            } elseif {$context eq "template" && $attribute in {index_1 index_2}} {
                dict set template $attribute [lindex [liberty_numbers $arguments $where] 0]
                dict set templates [lindex $stack end 1] $template
            } elseif {$context eq "table" && $attribute in {index_1 index_2}} {
                dict set table $attribute [lindex [liberty_numbers $arguments $where] 0]
            } elseif {$context eq "table" && $attribute eq "values"} {
                dict set table values [liberty_numbers $arguments $where]
            }
            continue
        }

        error "unparsed line $first of $path: $line"
    }
    if {[llength $stack]} {
        error "$path ends inside [lindex $stack end 0] [lindex $stack end 1]"
    }
    if {![dict exists $model cell]} {
        error "$path has no cell $top"
    }
    foreach field {time_unit capacitance_unit} {
        if {[dict get $model $field] eq ""} {
            error "$path gives no library $field"
        }
    }
    if {[dict size [dict get $model pins]] == 0 || [dict size [dict get $model arcs]] == 0} {
        error "$path has no pins or no timing arcs in cell $top"
    }
    return $model
}

# Larger of a pin's rise and fall capacitance, or its plain capacitance
proc pin_capacitance {attributes} {
    set values [lmap name {rise_capacitance fall_capacitance} {expr {[dict exists $attributes $name] ? [dict get $attributes $name] : [continue]}}]
    if {[llength $values] == 0 && [dict exists $attributes capacitance]} {
        set values [list [dict get $attributes capacitance]]
    }
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : "none"}]
}

# Scale of a Liberty unit to ps or fF
proc unit_scale {unit} {
    if {![regexp {^\s*([0-9.]+)\s*,?\s*(ps|ns|fF|pF|ff|pf)\s*$} $unit -> number name]} {
        error "unknown unit $unit"
    }
    return [expr {$number * [dict get {ps 1.0 ns 1000.0 fF 1.0 ff 1.0 pF 1000.0 pf 1000.0} $name]}]
}

# Position of a value on an axis: the index of the segment's start and the fraction along it,
# beyond the ends taken on from the last segment
proc axis_position {axis value} {
    set count [llength $axis]
    if {$count == 1} {
        return {0 0.0}
    }
    set index 0
    while {$index < $count - 2 && $value > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {($value - $low) / double($high - $low)}]]
}

# A table's value at a point, interpolated between its entries
proc table_value {table row_value column_value} {
    set values [dict get $table values]
    lassign [axis_position [dict get $table rows] $row_value] row row_fraction
    lassign [axis_position [dict get $table columns] $column_value] column column_fraction
    set next_row [expr {min($row + 1, [llength $values] - 1)}]
    set next_column [expr {min($column + 1, [llength [lindex $values 0]] - 1)}]
    set low [expr {[lindex $values $row $column] * (1 - $column_fraction) + [lindex $values $row $next_column] * $column_fraction}]
    set high [expr {[lindex $values $next_row $column] * (1 - $column_fraction) + [lindex $values $next_row $next_column] * $column_fraction}]
    return [expr {$low * (1 - $row_fraction) + $high * $row_fraction}]
}

# Largest difference of the new table from the old one, over the old table's points:
# {old new difference}
proc table_difference {old new} {
    set worst {}
    foreach row_value [dict get $old rows] row [dict get $old values] {
        foreach column_value [dict get $old columns] old_value $row {
            set new_value [table_value $new $row_value $column_value]
            set difference [expr {$new_value - $old_value}]
            if {$worst eq "" || abs($difference) > abs([lindex $worst 2])} {
                set worst [list $old_value $new_value $difference]
            }
        }
    }
    return $worst
}

if {[catch {
    foreach name {BASE_VIEWS NEW_VIEWS TOP CORNERS COMPARE_DIR VIEW_TOLERANCE_SHARE} {
        if {![info exists ::env($name)]} {
            error "the environment gives no $name"
        }
    }
    set base $::env(BASE_VIEWS)
    set new $::env(NEW_VIEWS)
    set top $::env(TOP)
    set out $::env(COMPARE_DIR)
    file mkdir $out
    puts "compare_views: $new against $base"

    # Compare the abstracts
    set old_abstract [read_abstract $base/$top.lef $top]
    set new_abstract [read_abstract $new/$top.lef $top]
    set differences {}
    foreach field {size class foreign origin symmetry site} {
        set old_value [expr {[dict exists $old_abstract $field] ? [dict get $old_abstract $field] : "none"}]
        set new_value [expr {[dict exists $new_abstract $field] ? [dict get $new_abstract $field] : "none"}]
        if {$old_value ne $new_value} {
            lappend differences "$field: $old_value, now $new_value"
        }
    }
    set old_pins [dict get $old_abstract pins]
    set new_pins [dict get $new_abstract pins]
    foreach pin [lsort -dictionary [dict keys $old_pins]] {
        if {![dict exists $new_pins $pin]} {
            lappend differences "pin $pin: removed"
        }
    }
    foreach pin [lsort -dictionary [dict keys $new_pins]] {
        if {![dict exists $old_pins $pin]} {
            lappend differences "pin $pin: added, [dict size [dict get $new_pins $pin shapes]] shapes"
            continue
        }
        set old_attributes [dict get $old_pins $pin attributes]
        set new_attributes [dict get $new_pins $pin attributes]
        foreach key [lsort -unique [concat [dict keys $old_attributes] [dict keys $new_attributes]]] {
            set old_value [expr {[dict exists $old_attributes $key] ? [dict get $old_attributes $key] : "none"}]
            set new_value [expr {[dict exists $new_attributes $key] ? [dict get $new_attributes $key] : "none"}]
            if {$old_value ne $new_value} {
                lappend differences "pin $pin: $key $old_value, now $new_value"
            }
        }
        set old_shapes [dict get $old_pins $pin shapes]
        set new_shapes [dict get $new_pins $pin shapes]
        foreach shape [dict keys $old_shapes] {
            if {![dict exists $new_shapes $shape]} {
                lappend differences "pin $pin: shape removed, $shape"
            }
        }
        foreach shape [dict keys $new_shapes] {
            if {![dict exists $old_shapes $shape]} {
                lappend differences "pin $pin: shape added, $shape"
            }
        }
    }

    # Layers of pins and obstructions, and the obstructions of each layer
    foreach {label old_shapes new_shapes} [list \
            pins [concat {*}[lmap pin [dict values $old_pins] {dict keys [dict get $pin shapes]}]] \
                 [concat {*}[lmap pin [dict values $new_pins] {dict keys [dict get $pin shapes]}]] \
            obstructions [dict keys [dict get $old_abstract obstructions]] [dict keys [dict get $new_abstract obstructions]]] {
        set old_areas [layer_areas $old_shapes]
        set new_areas [layer_areas $new_shapes]
        foreach layer [lsort -unique [concat [dict keys $old_areas] [dict keys $new_areas]]] {
            if {![dict exists $new_areas $layer]} {
                lappend differences "layers: $label no longer use $layer"
            } elseif {![dict exists $old_areas $layer]} {
                lappend differences "layers: $label now use $layer"
            }
        }
    }
    set old_obstructions [dict get $old_abstract obstructions]
    set new_obstructions [dict get $new_abstract obstructions]
    set removed [lmap shape [dict keys $old_obstructions] {expr {[dict exists $new_obstructions $shape] ? [continue] : $shape}}]
    set added [lmap shape [dict keys $new_obstructions] {expr {[dict exists $old_obstructions $shape] ? [continue] : $shape}}]
    set old_areas [layer_areas [dict keys $old_obstructions]]
    set new_areas [layer_areas [dict keys $new_obstructions]]
    foreach layer [lsort -unique [concat [lmap shape $removed {lindex $shape 0}] [lmap shape $added {lindex $shape 0}]]] {
        set layer_removed [lsearch -all -inline -index 0 -exact $removed $layer]
        set layer_added [lsearch -all -inline -index 0 -exact $added $layer]
        lappend differences [format "obstructions on %s: %d shapes removed, %d added, area %.3f um2, now %.3f um2; first %s" \
            $layer [llength $layer_removed] [llength $layer_added] \
            [expr {[dict exists $old_areas $layer] ? [dict get $old_areas $layer] : 0}] \
            [expr {[dict exists $new_areas $layer] ? [dict get $new_areas $layer] : 0}] \
            [lindex [concat $layer_removed $layer_added] 0]]
    }
    write_text $out/abstract.txt [join [concat [list "abstract $new/$top.lef against $base/$top.lef"] $differences] \n]\n
    if {[llength $differences] == 0} {
        puts [format "compare_views: abstract identical, %s by %s um, %d pins, %d obstruction shapes" \
            {*}[dict get $new_abstract size] [dict size $new_pins] [dict size $new_obstructions]]
    } else {
        puts "compare_views: abstract differs in [llength $differences] items"
        foreach difference $differences {
            puts "DIFF  $difference"
        }
    }

    # Compare each corner's arcs, table by table, in ps and fF
    set period_text [read_text $new/func.sdc]
    if {![regexp -line {^create_clock -name clk -period (\S+)} $period_text -> period]} {
        error "$new/func.sdc defines no clk"
    }
    set flagged_total 0
    foreach corner $::env(CORNERS) {
        set old_model [read_model $base/${top}_$corner.lib $top]
        set new_model [read_model $new/${top}_$corner.lib $top]
        set time_scale [unit_scale [dict get $new_model time_unit]]
        set old_time_scale [unit_scale [dict get $old_model time_unit]]
        set capacitance_scale [unit_scale [dict get $new_model capacitance_unit]]
        set old_capacitance_scale [unit_scale [dict get $old_model capacitance_unit]]
        set threshold [expr {$::env(VIEW_TOLERANCE_SHARE) * $period * $time_scale}]
        set rows [list [format "%-22s %-10s %-20s %-8s %-16s %10s %10s %10s  %s" \
            port related type sdf_cond table old new difference flag]]
        set flagged {}
        set largest {0.0 -}
        set compared 0

        # Pin capacitance, flagged above a tenth of the old value
        set old_model_pins [dict get $old_model pins]
        set new_model_pins [dict get $new_model pins]
        foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $old_model_pins] [dict keys $new_model_pins]]]] {
            if {![dict exists $new_model_pins $pin] || ![dict exists $old_model_pins $pin]} {
                set row [format "%-22s %s" $pin [expr {[dict exists $new_model_pins $pin] ? "added" : "removed"}]]
                lappend rows "$row  FLAG"
                lappend flagged $row
                continue
            }
            set old_value [pin_capacitance [dict get $old_model_pins $pin]]
            set new_value [pin_capacitance [dict get $new_model_pins $pin]]
            if {$old_value eq "none" || $new_value eq "none"} continue
            set old_value [expr {$old_value * $old_capacitance_scale}]
            set new_value [expr {$new_value * $capacitance_scale}]
            set flag [expr {abs($new_value - $old_value) > 0.1 * abs($old_value) ? "FLAG" : ""}]
            set row [format "%-22s %-10s %-20s %-8s %-16s %10.3f %10.3f %+10.3f" $pin - capacitance_fF - - \
                $old_value $new_value [expr {$new_value - $old_value}]]
            lappend rows "$row  $flag"
            if {$flag ne ""} {
                lappend flagged $row
            }
        }

        # Arcs and their tables
        set old_arcs [dict get $old_model arcs]
        set new_arcs [dict get $new_model arcs]
        foreach key [lsort -dictionary [lsort -unique [concat [dict keys $old_arcs] [dict keys $new_arcs]]]] {
            lassign $key pin related type condition when
            set label [format "%-22s %-10s %-20s %-8s" $pin $related $type [string map {" " ""} $condition]]
            if {![dict exists $new_arcs $key] || ![dict exists $old_arcs $key]} {
                set row "$label [expr {[dict exists $new_arcs $key] ? "added" : "removed"}]"
                lappend rows "$row  FLAG"
                lappend flagged $row
                continue
            }
            set old_tables [dict get $old_arcs $key]
            set new_tables [dict get $new_arcs $key]
            foreach table [lsort -unique [concat [dict keys $old_tables] [dict keys $new_tables]]] {
                if {![dict exists $new_tables $table] || ![dict exists $old_tables $table]} {
                    set row [format "%s %-16s %s" $label $table [expr {[dict exists $new_tables $table] ? "added" : "removed"}]]
                    lappend rows "$row  FLAG"
                    lappend flagged $row
                    continue
                }
                set old_table [dict get $old_tables $table]
                set new_table [dict get $new_tables $table]
                if {[dict get $old_table variables] ne [dict get $new_table variables]} {
                    set row [format "%s %-16s indexed by %s, now by %s" $label $table \
                        [join [dict get $old_table variables] ,] [join [dict get $new_table variables] ,]]
                    lappend rows "$row  FLAG"
                    lappend flagged $row
                    continue
                }
                dict set old_table values [lmap row [dict get $old_table values] {lmap value $row {expr {$value * $old_time_scale}}}]
                dict set new_table values [lmap row [dict get $new_table values] {lmap value $row {expr {$value * $time_scale}}}]
                lassign [table_difference $old_table $new_table] old_value new_value difference
                incr compared
                set flag [expr {abs($difference) > $threshold ? "FLAG" : ""}]
                set row [format "%s %-16s %10.2f %10.2f %+10.2f" $label $table $old_value $new_value $difference]
                lappend rows "$row  $flag"
                if {$flag ne ""} {
                    lappend flagged $row
                }
                if {abs($difference) > abs([lindex $largest 0])} {
                    set largest [list $difference "$pin $related $type $table"]
                }
            }
        }
        write_text $out/arcs_$corner.txt [join $rows \n]\n
        puts [format "compare_views: %s, %d tables of %d arcs and %d pins compared, largest difference %+.2f ps (%s), %d flagged over %.1f ps or a tenth of a pin's capacitance" \
            $corner $compared [dict size $new_arcs] [dict size $new_model_pins] {*}$largest [llength $flagged] $threshold]
        foreach row [lrange $flagged 0 19] {
            puts "FLAG  $corner $row"
        }
        if {[llength $flagged] > 20} {
            puts "FLAG  $corner [expr {[llength $flagged] - 20}] more in $out/arcs_$corner.txt"
        }
        incr flagged_total [llength $flagged]
    }
} message]} {
    puts "FAIL  $message"
    puts "compare_views: could not finish"
    exit 1
}

puts "compare_views: finished, [llength $differences] differences in the abstract, $flagged_total flagged in the timing models"
