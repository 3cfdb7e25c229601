# Hand-off views

set flow [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(KIT)
set build $::env(BUILD_DIR)
set views $build/views
set top $::env(TOP)
set step $::env(VIEW_STEP)
source $flow/$kit/setup.tcl
file mkdir $views
set view_corners [dict keys $parasitic_scale]
puts "views: $::env(LEVEL), $step"

# Take the tool's own settings for timing the views, so that they agree with the sign-off timer
set hook [file join $::env(FLOW_HOOKS) views.tcl]
if {[file exists $hook]} {
    source $hook
}

if {$step eq "layout"} {
    # Read the final layout with the libraries of every corner
    foreach corner $view_corners {
        foreach library $libraries($corner) {
            read_liberty $library
        }
    }
    read_db $build/6_final.odb
    set ::clock_tree_built 1

    # Copy the layout, the netlist and the parasitics, which the finishing stage extracted as
    # sign-off does
    file copy -force $build/6_final.gds $views/$top.gds
    file copy -force $build/final.v $views/$top.v
    foreach corner $view_corners {
        file copy -force $build/finish_$corner.spef $views/${top}_$corner.spef
    }

    # Drop the keep-out's routing obstructions before writing the abstract. They only keep the
    # block's own router out, and the top level may route there.
    set block [ord::get_db_block]
    set obstructions [$block getObstructions]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "views: [llength $obstructions] routing obstructions of the keep-out left out of the abstract"
    write_abstract_lef $views/$top.lef

    # Write each mode's constraints as timed on the tree. The port budgets then count from the
    # register whose arrival is nearest the mean at all three corners, on the extracted wires.
    foreach corner $view_corners {
        read_spef -name $corner $views/${top}_$corner.spef
    }
    set folder [file dirname $::env(FLOW_SDC)]
    foreach mode {func shift} {
        set_mode $mode
        foreach corner $view_corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
        }
        read_sdc $folder/$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc $views/$mode.sdc

        # Let the drivers name no library. write_sdc names the slow one, and a session of
        # another corner, which lacks it, stops reading the file at the first driver.
        set channel [open $views/$mode.sdc]
        set text [read $channel]
        close $channel
        set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
        set channel [open $views/$mode.sdc w]
        puts -nonewline $channel $text
        close $channel
        puts "views: $count drivers of $mode.sdc take the cell of the corner in use"
    }

    # Leave the drivers of the ports out of the constraints of the timing models, since a model
    # would count the clock port's driver into every arc
    set channel [open $views/func.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set channel [open $views/model.sdc w]
    puts $channel [join $kept \n]
    close $channel
    puts "views: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of model.sdc"
} else {
    # Write the timing model of one corner, in a session of its own
    if {![info exists libraries($step)]} {
        error "views: the kit has no libraries for $step"
    }
    foreach library $libraries($step) {
        read_liberty $library
    }
    read_db $build/6_final.odb
    set ::clock_tree_built 1
    read_spef $views/${top}_$step.spef
    read_sdc $views/model.sdc
    write_timing_model -library_name ${top}_$step -cell_name $top $views/${top}_$step.lib
}
puts "views: $step written to $views"
