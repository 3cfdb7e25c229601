# Hand-off views

set flow [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(KIT)
set build $::env(BUILD_DIR)
set views $build/views
set top $::env(TOP)
set step $::env(VIEW_STEP)
source $flow/$kit/setup.tcl
file mkdir $views
puts "views: $::env(LEVEL), $step"

# Read the final layout with one corner's libraries
set corner [expr {$step eq "layout" ? "slow" : $step}]
if {![info exists libraries($corner)]} {
    error "views: the kit has no libraries for $corner"
}
foreach library $libraries($corner) {
    read_liberty $library
}
read_db $build/6_final.odb
set ::clock_tree_built 1

if {$step eq "layout"} {
    # Write the abstract, and each mode's constraints as timed on the tree
    write_abstract_lef $views/$top.lef
    set folder [file dirname $::env(FLOW_SDC)]
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $folder/$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc $views/$mode.sdc
    }

    # Leave the drivers of the ports out of the constraints of the timing models. Their cells
    # name the slow library, and a model would count the clock port's driver into every arc.
    set channel [open $views/func.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set channel [open $views/model.sdc w]
    puts $channel [join $kept \n]
    close $channel
    puts "views: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of model.sdc"

    # Copy the layout, netlist and parasitics
    file copy -force $build/6_final.gds $views/$top.gds
    file copy -force $build/final.v $views/$top.v
    foreach name [dict keys $parasitic_scale] {
        file copy -force $build/finish_$name.spef $views/${top}_$name.spef
    }
} else {
    # Write the timing model of one corner, in a session of its own
    read_spef $build/finish_$corner.spef
    read_sdc $views/model.sdc
    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}
puts "views: $step written to $views"
