# SLICE EDGE STRIPS
# The top's abstract of the slice leaves a strip along the slice's outer
# edge open for signal wires. pdngen lays pieces of the spine's M5 and M6
# straps into those strips, with vias to M7 that break the cut spacing at
# the die's edge, and nothing there needs them. They are taken out here.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "lsc_index_slice"} continue
  set closed_top 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set closed_top [$box yMax]
    }
  }
  set outline [$inst getBBox]
  set height [$master getHeight]
  if {[$inst getOrient] in {R0 MY}} {
    set low [expr {[$outline yMin] + $closed_top}]
    set high [$outline yMax]
  } else {
    set low [$outline yMin]
    set high [expr {[$outline yMin] + $height - $closed_top}]
  }
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]} continue
        if {[$box yMin] < $low || [$box yMax] > $high} continue
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni {M1 M2 M3 M4 M5 M6}} continue
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 980 "$removed supply shapes taken out of the slices' outer strips."

source $::env(FLOW_ROOT)/flow/common/grid_check.tcl
