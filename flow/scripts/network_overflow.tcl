# Network region overflow

set flow [file normalize [file join [file dirname [info script]] ..]]
source $flow/scripts/overflow.tcl

if {[catch {
    foreach name {KIT OVERFLOW_DEF OVERFLOW_PICTURE FLOW_SDC FLOW_HOME} {
        if {![info exists ::env($name)]} {
            error "the environment gives no $name"
        }
    }
    set kit $::env(KIT)
    source $flow/$kit/setup.tcl
    puts "network_overflow: $::env(OVERFLOW_DEF) on $kit"

    # Read the routed layout, and the slow corner for the clock nets
    foreach library $libraries(slow) {
        read_liberty $library
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(OVERFLOW_DEF)
    read_sdc $::env(FLOW_SDC)
    set boxes [region_boxes network]
    puts "network_overflow: region network in [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]"

    # Route globally on the flow's layers and adjustments. The router skips nets that have
    # wires, so the detailed routes are removed first.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
    global_route -allow_congestion

    # Report each layer
    set total 0
    foreach {layer tracks gcells} [layer_overflow $boxes [layer_range $signal_layers]] {
        puts [format "network_overflow: %-10s %4d tracks over on %4d gcells" $layer $tracks $gcells]
        incr total $tracks
    }

    # Draw the congestion map over the die, without wires and cells
    file delete $::env(OVERFLOW_PICTURE)
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
        -display_option {{Nets/*} false} -display_option {{Instances/*} false} $::env(OVERFLOW_PICTURE)
    if {![file exists $::env(OVERFLOW_PICTURE)]} {
        error "no picture written to $::env(OVERFLOW_PICTURE)"
    }
    puts "network_overflow: wrote $::env(OVERFLOW_PICTURE)"
} message]} {
    puts "network_overflow: FAIL, $message"
    exit 1
}

if {$total > 0} {
    puts "network_overflow: FAIL, $total tracks of overflow in the network region"
    exit 1
}
puts "network_overflow: PASS, no overflow in the network region"
