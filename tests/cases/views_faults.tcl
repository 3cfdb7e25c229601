# Views with a moved pin and the wrong corner's model

lassign $argv source target top
if {$top eq ""} {
    puts "usage: tclsh views_faults.tcl VIEWS FAULTY_VIEWS TOP"
    exit 1
}
puts "views_faults: copying $source to $target"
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

# Move the first rectangle of one result pin 1 um north
set pin {m_axis_tdata[5]}
set channel [open $target/$top.lef]
set lines [split [read $channel] \n]
close $channel
set inside 0
set moved ""
set edited {}
foreach line $lines {
    if {[string trim $line] eq "PIN $pin"} {
        set inside 1
    } elseif {$inside && $moved eq "" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set line "$head$x0 [expr {$y0 + 1.0}] $x1 [expr {$y1 + 1.0}]$tail"
        set moved [string trim $line]
    }
    lappend edited $line
}
if {$moved eq ""} {
    puts "views_faults: no rectangle of $pin in $top.lef"
    exit 1
}
set channel [open $target/$top.lef w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "views_faults: $pin now at $moved"

# Stand the slow model in for the fast one
file copy -force $source/${top}_slow.lib $target/${top}_fast.lib
puts "views_faults: ${top}_fast.lib is the slow model"
