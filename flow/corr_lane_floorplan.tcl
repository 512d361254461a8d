# Lane outline

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Measure the cell area with the scan flops in
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

# Size the core for 58% utilisation, about 0.9 wide for 1 high, on whole sites and rows
set utilisation 0.58
set aspect 0.9
set site_width 0.054
set row_height 0.270
set core_area [expr {$cell_area / $utilisation}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Keep a margin of four rows for the pins and the supply strap ends
set margin [expr {4 * $row_height}]
set side_margin [expr {20 * $site_width}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
