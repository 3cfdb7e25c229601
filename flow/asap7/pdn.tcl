# ASAP7 power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 rails joined by via stacks to M9 straps, which take the chip's grid. The cut pitch of
# 0.114 keeps the V6 and V8 cuts of the stacks apart by what the rule deck asks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114
pdngen

# Lay M8 straps over every fifth rail, so that they alternate between VDD and VSS. The grid
# builder makes no via stack through a layer that holds straps, so they are drawn here, after
# it. Each strap covers a rail of its own net and is narrow enough to clear the stacks of the
# other net's rails one row away, so it joins its rail and the M9 straps through the stacks
# that it covers.
set block [ord::get_db_block]
set m1 [[ord::get_db_tech] findLayer M1]
set m8 [[ord::get_db_tech] findLayer M8]
set strap_half [expr {[dbu 0.288] / 2}]
set core_y [[$block getCoreArea] yMin]
set straps 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m1} continue
            lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach rail $rails {
        lassign $rail x0 x1 y
        if {round(double($y - $core_y) / [dbu $row_height]) % 5 != 1} continue
        odb::dbSBox_create $swire $m8 $x0 [expr {$y - $strap_half}] $x1 [expr {$y + $strap_half}] STRIPE
        incr straps
    }
}
puts "floorplan: $straps M8 straps over the rails"

