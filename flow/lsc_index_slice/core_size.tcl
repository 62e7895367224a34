source $::env(FLOW_ROOT)/flow/common/scan_cells.tcl

# CELL AREA, WITH THE SCAN FLOPS TO COME
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set width [[$db findMaster $twin] getWidth]
  }
  set area [expr {double($width) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE OUTLINE
# The height holds a column of four macros two M4 tracks apart (macros.tcl),
# and the width gives the target utilization of cells and macros together.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set gap [expr {2.0 * [[[$db getTech] findLayer M4] getPitch] / $dbu}]
set rows [expr {int(ceil((4 * $macro_height + 3 * $gap) / $row_height))}]
set core_height [expr {$rows * $row_height}]
# Placement adds spares, taps, port, repair and hold buffers, and the
# target holds for the placed content, so the synthesized cells are grown
# by PLACED_CELL_GROWTH percent.
set placed_area [expr {$cell_area * (1.0 + $::env(PLACED_CELL_GROWTH) / 100.0)}]
set core_area [expr {($placed_area + $macro_area) / ($::env(TARGET_UTILIZATION) / 100.0)}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# A margin of four rows leaves the edge pins clear of the first row.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Core %.2f x %.2f um for %.0f um2 of cells (scan flops included, %.0f um2 as placed) and %.0f um2 of macros at %s%%" \
  $core_width $core_height $cell_area $placed_area $macro_area $::env(TARGET_UTILIZATION)]
