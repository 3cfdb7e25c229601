# Shift-mode timing models

set flow [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(KIT)
set build $::env(BUILD_DIR)
set views $build/views
set top $::env(TOP)
set step $::env(VIEW_STEP)
source $flow/$kit/setup.tcl
puts "views_shift: $::env(LEVEL), $step"

# Take the tool's own settings for timing the views, as the functional models do
set hook [file join $::env(FLOW_HOOKS) views.tcl]
if {[file exists $hook]} {
    source $hook
}

if {$step eq "constraints"} {
    # Leave the drivers of the ports out of shift.sdc, as model.sdc does for func.sdc
    set channel [open $views/shift.sdc]
    set lines [split [read $channel] \n]
    close $channel
    if {[llength [lsearch -all -regexp $lines {^set_case_analysis 1 \[get_ports \{?scan_en\}?\]}]] != 1} {
        error "views_shift: $views/shift.sdc does not hold scan_en high"
    }
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set channel [open $views/model_shift.sdc w]
    puts $channel [join $kept \n]
    close $channel
    puts "views_shift: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of model_shift.sdc"
} else {
    # Write one corner's model in a session of its own. With more corners loaded the router
    # writes the first corner's delays into every model.
    if {![info exists libraries($step)]} {
        error "views_shift: the kit has no libraries for $step"
    }
    foreach library $libraries($step) {
        read_liberty $library
    }
    read_db $build/6_final.odb
    set ::clock_tree_built 1
    read_spef $views/${top}_$step.spef
    read_sdc $views/model_shift.sdc
    write_timing_model -library_name ${top}_shift_$step -cell_name $top $views/${top}_shift_$step.lib
}
puts "views_shift: $step written to $views"
