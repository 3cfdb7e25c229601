# Shift-mode models with a moved scan arc and the wrong corner's model

lassign $argv source target top
if {$top eq ""} {
    puts "usage: tclsh views_shift_faults.tcl VIEWS FAULTY_VIEWS TOP"
    exit 1
}
puts "views_shift_faults: copying $source to $target"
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

# Move the arcs of one scan output from clk to hclk in the typical model
set pin {scan_out[5]}
set model $target/${top}_shift_typical.lib
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set inside 0
set moved 0
set edited {}
foreach line $lines {
    if {[string trim $line] eq "pin(\"$pin\") \{"} {
        set inside 1
    } elseif {$inside && [regexp {^\s*pin\(} $line]} {
        set inside 0
    } elseif {$inside && [regsub {related_pin : "clk";} $line {related_pin : "hclk";} line]} {
        incr moved
    }
    lappend edited $line
}
if {$moved == 0} {
    puts "views_shift_faults: no arc of $pin against clk in [file tail $model]"
    exit 1
}
set channel [open $model w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "views_shift_faults: $moved arcs of $pin moved from clk to hclk in [file tail $model]"

# Stand the slow shift model in for the fast one
file copy -force $source/${top}_shift_slow.lib $target/${top}_shift_fast.lib
puts "views_shift_faults: ${top}_shift_fast.lib is the slow shift model"
