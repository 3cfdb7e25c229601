# ASAP7 floorplan

# Outline from the routed cell area of the first full pass: the narrowest die on the site grid
# that holds it at the target utilization over the core less its keep-out.
set routed_cell_area 5874.0
set target_utilization 0.52
set aspect 1.4
set site_width 0.054
set row_height 0.27
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
proc outline {die_width} {
    global aspect site_width row_height margin_x margin_y
    set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
    set core_height [expr {round(($die_width / $aspect - 2 * $margin_y) / (2 * $row_height)) * 2 * $row_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set side [expr {$die_width / 5}]
    set row_pair [expr {2 * $row_height}]
    set keepout_x0 [expr {$margin_x + floor(($die_width / 3 - $side / 2 - $margin_x) / $site_width + 1e-6) * $site_width}]
    set keepout_y0 [expr {$margin_y + floor(($die_height / 2 - $side / 2 - $margin_y) / $row_pair + 1e-6) * $row_pair}]
    set keepout_x1 [expr {$margin_x + ceil(($die_width / 3 + $side / 2 - $margin_x) / $site_width - 1e-6) * $site_width}]
    set keepout_y1 [expr {$margin_y + ceil(($die_height / 2 + $side / 2 - $margin_y) / $row_pair - 1e-6) * $row_pair}]
    set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
    return [list $core_width $core_height $die_width $die_height [expr {$core_width * $core_height - $keepout_area}]]
}
set die_width [expr {floor(sqrt($routed_cell_area / $target_utilization / (1 / $aspect - 1 / 25.0)) / $site_width) * $site_width}]
while {$routed_cell_area / [lindex [outline $die_width] 4] > $target_utilization} {
    set die_width [expr {$die_width + $site_width}]
}
lassign [outline $die_width] core_width core_height die_width die_height
puts [format "floorplan: outline for %.1f um2 of routed cells at %.1f%%: die %.2f x %.2f um, %.0f um2" \
    $routed_cell_area [expr {100 * $target_utilization}] $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Keep-out for the TSV field, a fifth of the die width, centered a third in from the west edge.
# Round its corners outward to sites and row pairs, so that the blockage covers the whole square.
set keepout_side [expr {$die_width / 5}]
set row_pair [expr {2 * $row_height}]
set keepout_x [expr {$margin_x + floor(($die_width / 3 - $keepout_side / 2 - $margin_x) / $site_width + 1e-6) * $site_width}]
set keepout_y [expr {$margin_y + floor(($die_height / 2 - $keepout_side / 2 - $margin_y) / $row_pair + 1e-6) * $row_pair}]
set keepout_x1 [expr {$margin_x + ceil(($die_width / 3 + $keepout_side / 2 - $margin_x) / $site_width - 1e-6) * $site_width}]
set keepout_y1 [expr {$margin_y + ceil(($die_height / 2 + $keepout_side / 2 - $margin_y) / $row_pair - 1e-6) * $row_pair}]
# The M9 straps stop 0.04 um short of the keep-out, so the rails along its top and bottom edges
# get no via stack over its width and are fed through 26 um of M1 from its sides. At 0.833 ns
# the clock buffers that stood on the bottom one dropped VSS by 3.8%. The row on each side of
# the keep-out is cut over its width, so that no cell stands on those rails.
set keepout_row_margin $row_height
# The M9 strap pairs of flow/asap7/pdn.tcl start 0.1 um east of the keep-out and repeat every
# strap_pitch, VDD then VSS, so the VSS strap of the last pair west of the keep-out ends some
# 4 um short of it. West of it the rails of the cut rows ran on to the keep-out's edge fed from
# one end, and the clock buffers there dropped VSS by 1.93% (run M). Those rows end at that VSS
# strap.
set strap_width 0.4
set strap_spacing 1.0
set strap_pitch 5.4
set pair_span [expr {2 * $strap_width + $strap_spacing}]
set first_pair [expr {$keepout_x1 + 0.1}]
set vss_east [expr {$first_pair + $pair_span - $strap_pitch * ceil(($first_pair + $pair_span - $keepout_x) / $strap_pitch)}]
set keepout_row_west [expr {$keepout_x - $vss_east}]
puts [format "floorplan: rows beside the keep-out end at the VSS strap %.2f um west of it" $keepout_row_west]
make_keepout $keepout_x $keepout_y $keepout_x1 $keepout_y1
set keepout_area [expr {($keepout_x1 - $keepout_x) * ($keepout_y1 - $keepout_y)}]

# Core corners
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set density [expr {$scan_area / ($core_width * $core_height - $keepout_area)}]

# Regions: the network east of the keep-out, the output at the east edge, and the ingest,
# link and match arrays and the CSR west of and around the keep-out. Channels between them
# hold the cells of no region, which the placer keeps out of every region.
set channel 3.0
set output_x0 [expr {$core_x1 - max(4.0, $unit_area(output) / $density / $core_height)}]
set network_x1 [expr {$output_x0 - $channel}]
set network_x0 [expr {$network_x1 - $unit_area(network) / $density / $core_height}]
set network_x0 [expr {max($network_x0, $keepout_x1 + $channel)}]
set west_x1 [expr {$network_x0 - $channel}]
set ingest_x1 [expr {$core_x0 + max(4.0, $unit_area(ingest) / $density / $core_height)}]
set match_x0 [expr {$ingest_x1 + $channel}]
set csr_y1 [expr {$core_y0 + max(8 * $row_height, $unit_area(csr) / $density / ($west_x1 - $match_x0))}]
set match_y0 [expr {$csr_y1 + $channel}]

make_region ingest [list [list $core_x0 $core_y0 $ingest_x1 $core_y1]]
make_region match [list [list $match_x0 $match_y0 $west_x1 $core_y1]]
make_region csr [list [list $match_x0 $core_y0 $west_x1 $csr_y1]]
make_region network [list [list $network_x0 $core_y0 $network_x1 $core_y1]]
make_region output [list [list $output_x0 $core_y0 $core_x1 $core_y1]]

# Pins: release 2.0's, each at the same place on the same layer with the same shape, so that the
# top level takes the speed grade with new timing models only. flow/asap7/pins.tcl is generated
# from release 2.0's final DEF; it keeps 2.0's sides: segments west, results east, AHB-Lite south
# by the CSR, clk and rst_n at the middle of the south edge.
source $flow/asap7/pins.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no place in flow/asap7/pins.tcl: [lrange $unplaced 0 9]"
}
