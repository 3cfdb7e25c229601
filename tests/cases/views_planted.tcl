# Views with one planted difference

lassign $argv source target top plant
if {$plant ni {pin arc missing garbled}} {
    puts "usage: tclsh views_planted.tcl VIEWS PLANTED_VIEWS TOP pin|arc|missing|garbled"
    exit 1
}
puts "views_planted: copying $source to $target, planting $plant"
file delete -force $target
file mkdir $target

# Link the large views and copy the rest
foreach path [glob -directory $source *] {
    set name [file tail $path]
    if {[file extension $name] in {.gds .spef .v}} {
        file link -symbolic $target/$name [file normalize $path]
    } else {
        file copy $path $target/$name
    }
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

switch -- $plant {
    pin {
        # Move the first rectangle of one result pin 1 um north
        set pin {m_axis_tdata[5]}
        set inside 0
        set moved ""
        set edited {}
        foreach line [read_lines $target/$top.lef] {
            if {[string trim $line] eq "PIN $pin"} {
                set inside 1
            } elseif {$inside && $moved eq "" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
                set line "$head$x0 [expr {$y0 + 1.0}] $x1 [expr {$y1 + 1.0}]$tail"
                set moved [string trim $line]
            }
            lappend edited $line
        }
        if {$moved eq ""} {
            puts "views_planted: no rectangle of $pin in $top.lef"
            exit 1
        }
        write_lines $target/$top.lef $edited
        puts "views_planted: $pin now at $moved"
    }
    arc {
        # Make the setup of hresetn against hclk 50 ps longer in the slow model
        set model $target/${top}_slow.lib
        set lines [read_lines $model]
        set scale ""
        foreach line $lines {
            if {[regexp {time_unit : "1(ns|ps)"} $line -> unit]} {
                set scale [expr {$unit eq "ns" ? 0.001 : 1.0}]
            }
        }
        set state outside
        set changed 0
        set edited {}
        foreach line $lines {
            switch -- $state {
                outside {
                    if {[string match {pin("hresetn")*} [string trim $line]]} {
                        set state pin
                    }
                }
                pin {
                    if {[string match {*related_pin : "hclk";*} $line]} {
                        set state related
                    }
                }
                related {
                    if {[string match {*timing_type : setup_rising;*} $line]} {
                        set state arc
                    } elseif {[string match {*timing_type*} $line]} {
                        set state pin
                    }
                }
                arc {
                    if {[regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head row tail]} {
                        set row [join [lmap value [split $row ,] {format %.6g [expr {$value + 50 * $scale}]}] ,]
                        set line "$head\"$row\"$tail"
                        incr changed
                    } elseif {$changed > 0 && [string trim $line] eq "\}"} {
                        set state done
                    }
                }
            }
            lappend edited $line
        }
        if {$changed == 0 || $scale eq ""} {
            puts "views_planted: no setup arc of hresetn against hclk in ${top}_slow.lib"
            exit 1
        }
        write_lines $model $edited
        puts "views_planted: $changed rows of the hresetn setup arc 50 ps longer"
    }
    missing {
        # Leave out the typical model
        file delete $target/${top}_typical.lib
        puts "views_planted: ${top}_typical.lib left out"
    }
    garbled {
        # Put a line that is no Liberty into the fast model
        set lines [read_lines $target/${top}_fast.lib]
        set middle [expr {[llength $lines] / 2}]
        write_lines $target/${top}_fast.lib [linsert $lines $middle "    this line is not Liberty"]
        puts "views_planted: line [expr {$middle + 1}] of ${top}_fast.lib is not Liberty"
    }
}
