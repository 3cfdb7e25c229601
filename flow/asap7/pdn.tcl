# ASAP7 power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 rails joined by via stacks to pairs of M9 straps, which take the chip's grid. A rail has
# 70 ohm/um, so the pairs repeat every 5.4 um, and one pair stands 0.1 um east of the keep-out,
# beside the network's clock buffers. The two straps of a pair stand 1 um apart, which the deck
# asks beside long M9 edges. Straps under 0.5 um wide need only 0.04 um of spacing to the
# keep-out, so the straps that it cuts still feed the rows right above and below it.
# strap_width, strap_spacing and strap_pitch are set in flow/asap7/floorplan.tcl, which cuts the
# rows beside the keep-out to the straps
set strap_offset [expr {fmod($keepout_x1 + 0.1 + $strap_width / 2 - $core_x0, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

# Limit each stack to three cuts at a pitch of 0.114. Its landings on M2 to M7 then stay under
# 0.3 um, within the deck's maximum widths of M5 and M7, and block few tracks. Its M8 landing
# still has the minimum area, and the V6 and V8 cuts keep the spacing that the deck asks.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114 -max_columns 3
pdngen

# Run M2 10 nm past the outer V1 cuts of the stacks. The deck takes only an M2 end cap longer
# than 5 nm as one, and wants 30 nm between the corners of uncapped V1 cuts, where the router
# keeps the LEF's 18 nm.
set block [ord::get_db_block]
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M1"} continue
    $params setXTopEnclosure [dbu 0.010]
    $via setViaParams $params
}

# Lay M8 straps over every fifth rail, so that they alternate between VDD and VSS. The grid
# builder makes no via stack through a layer that holds straps, so they are drawn here, after
# it. Each strap covers a rail of its own net and is narrow enough to clear the stacks of the
# other net's rails one row away, so it joins its rail and the M9 straps through the stacks
# that it covers.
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
puts [format "floorplan: M9 strap pairs every %.1f um, %d M8 straps over the rails" $strap_pitch $straps]
