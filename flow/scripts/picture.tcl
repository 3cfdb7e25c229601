# Layout picture

set flow [file normalize [file join [file dirname [info script]] ..]]
source $flow/$::env(KIT)/setup.tcl
puts "picture: $::env(PICTURE_DEF)"

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, pins and the grid, without the routing tracks
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -width 1600 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
