# Floorplan with a cell in the keep-out

set kit $::env(KIT)
set flow [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow/$kit/setup.tcl
puts "floorplan_keepout: moving one cell of $::env(FLOORPLAN_DEF) into the keep-out"

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]

# Middle of the keep-out square
set die [$block getDieArea]
set width [$die dx]
if {$kit eq "ihp"} {
    set x [expr {[$die xMax] - $width / 8}]
    set y [expr {[$die yMax] - $width / 8}]
} else {
    set x [expr {[$die xMin] + $width / 3}]
    set y [expr {[$die yMin] + [$die dy] / 2}]
}

# Move the first logic cell there
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} break
}
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts "floorplan_keepout: [$inst getName] now at ($x $y)"

write_def $::env(BAD_DEF)
puts "floorplan_keepout: wrote $::env(BAD_DEF)"
