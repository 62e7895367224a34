# The clk pin moved 20 um up the west edge, and a north partition moved
# 2 um west, which widens the north channel past 12 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bpin [[$block findBTerm clk] getBPins] {
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set shift [expr {20 * $dbu}]
  foreach shape [$bpin getBoxes] {
    odb::dbBox_destroy $shape
  }
  odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]
}
set inst [$block findInst u_slice0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 2 * $dbu}] $y
