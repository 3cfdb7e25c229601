# IHP floorplan

# Outline from the routed cell area of the first full pass: the narrowest die on the site grid
# that holds it at the target utilization over the core less its keep-out.
set routed_cell_area 912010
set target_utilization 0.50
set aspect 1.4
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
proc outline {die_width} {
    global aspect site_width row_height margin_x margin_y
    set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
    set core_height [expr {round(($die_width / $aspect - 2 * $margin_y) / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set side [expr {$die_width / 4}]
    set keepout_x [expr {$margin_x + floor(($die_width - $side - $margin_x) / $site_width) * $site_width}]
    set keepout_y [expr {$margin_y + floor(($die_height - $side - $margin_y) / $row_height) * $row_height}]
    set keepout_area [expr {($die_width - $margin_x - $keepout_x) * ($die_height - $margin_y - $keepout_y)}]
    return [list $core_width $core_height $die_width $die_height [expr {$core_width * $core_height - $keepout_area}]]
}
set die_width [expr {floor(sqrt($routed_cell_area / $target_utilization / (1 / $aspect - 1 / 16.0)) / $site_width) * $site_width}]
while {$routed_cell_area / [lindex [outline $die_width] 4] > $target_utilization} {
    set die_width [expr {$die_width + $site_width}]
}
lassign [outline $die_width] core_width core_height die_width die_height
puts [format "floorplan: outline for %.0f um2 of routed cells at %.1f%%: die %.2f x %.2f um, %.0f um2" \
    $routed_cell_area [expr {100 * $target_utilization}] $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cells' grid, 0.48 across and 0.42 up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep-out for the sector monitor, a quarter of the die width, on row and site edges
set keepout_side [expr {$die_width / 4}]
set keepout_x [expr {$margin_x + floor(($die_width - $keepout_side - $margin_x) / $site_width) * $site_width}]
set keepout_y [expr {$margin_y + floor(($die_height - $keepout_side - $margin_y) / $row_height) * $row_height}]
make_keepout $keepout_x $keepout_y $die_width $die_height
set keepout_area [expr {($die_width - $margin_x - $keepout_x) * ($die_height - $margin_y - $keepout_y)}]

# Core corners
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set density [expr {$scan_area / ($core_width * $core_height - $keepout_area)}]

# Regions, west to east: ingest, network, then link and match over the CSR, and the output.
# Channels between them hold the cells of no region, which the placer keeps out of every region.
set channel 30.0
set ingest_x1 [expr {$core_x0 + max(40.0, $unit_area(ingest) / $density / $core_height)}]
set network_x0 [expr {$ingest_x1 + $channel}]
set network_x1 [expr {$network_x0 + $unit_area(network) / $density / $core_height}]
set match_x0 [expr {$network_x1 + $channel}]
set lower_height [expr {$keepout_y - $core_y0}]
set output_width [expr {max(40.0, $unit_area(output) / $density / $lower_height)}]
set output_x0 [expr {$core_x1 - $output_width}]
set match_x1 [expr {$output_x0 - $channel}]
set csr_height [expr {max(8 * $row_height, $unit_area(csr) / $density / ($match_x1 - $match_x0))}]
set csr_y1 [expr {$core_y0 + $csr_height}]
set match_y0 [expr {$csr_y1 + $channel}]
set match_boxes [list [list $match_x0 $match_y0 [expr {min($keepout_x, $match_x1)}] $core_y1]]
if {$keepout_x < $match_x1} {
    lappend match_boxes [list $keepout_x $match_y0 $match_x1 $keepout_y]
}

make_region ingest [list [list $core_x0 $core_y0 $ingest_x1 $core_y1]]
make_region network [list [list $network_x0 $core_y0 $network_x1 $core_y1]]
make_region match $match_boxes
make_region csr [list [list $match_x0 $core_y0 $match_x1 $csr_y1]]
make_region output [list [list $output_x0 $core_y0 $core_x1 $keepout_y]]

# Pins: segments west, results east below the keep-out, AHB-Lite south by the CSR
set middle [expr {$die_width / 2}]
pin_side {s_axis_* scan_in*} left:*
pin_side {m_axis_* scan_out*} [format "right:%.2f-%.2f" $core_y0 [expr {$keepout_y - 10}]]
pin_side {clk rst_n} [format "bottom:%.2f-%.2f" [expr {$middle - 10}] [expr {$middle + 10}]]
pin_side {scan_en test_mode} [format "bottom:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle - 20}]]
pin_side {h*} [format "bottom:%.2f-%.2f" [expr {max($match_x0, $middle + 20)}] $match_x1]
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] \
    -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks \
    -exclude [format "top:%.2f-%.2f" $keepout_x $die_width] \
    -exclude [format "right:%.2f-%.2f" $keepout_y $die_height]
