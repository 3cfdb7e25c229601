# Timing with the metal fill as ground

source [file join [file dirname [info script]] load.tcl]
puts "fill_timing: $::env(LEVEL)"
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Move every fill shape onto a grounded special net. The extractor reads no fill shapes, so
# sign-off times the block without them; as ground they give each wire the most that the fill
# could add, since floating fill couples less.
set fills [$block getFills]
if {[llength $fills] == 0} {
    error "fill_timing: the layout holds no fill"
}
set ground [odb::dbNet_create $block fill_ground]
$ground setSpecial
$ground setSigType GROUND
set wire [odb::dbSWire_create $ground ROUTED]
foreach fill $fills {
    set rect [$fill getRect]

    # Trim an odd side by one unit, since DEF writes a special wire from its even width
    set x1 [expr {[$rect xMax] - ([$rect dx] % 2)}]
    set y1 [expr {[$rect yMax] - ([$rect dy] % 2)}]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] $x1 $y1 STRIPE
    odb::dbFill_destroy $fill
}
puts "fill_timing: [llength $fills] fill shapes on the grounded net"

# Extract and time both modes at both corners
write_extraction fill_ground
read_modes fill_ground
report_modes fill fill_ground

# Hold both modes to zero slack
set failed 0
foreach mode {func shift} {
    foreach {corner side check} {slow max setup fast min hold} {
        set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
        set worst [lindex [scene_slack $scene $side] 0]
        if {$worst eq "none"} {
            error "fill_timing: no $check path in $scene"
        }
        set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        if {$worst < 0} {
            set failed 1
        }
        puts [format "%s  %-5s %-4s %-5s %9.4f ns with the fill as ground" $verdict $mode $corner $check $worst]
    }
}
if {$failed} {
    puts "fill_timing: FAIL, negative slack with the fill as ground"
    exit 1
}
puts "fill_timing: PASS, no negative slack with the fill as ground"
