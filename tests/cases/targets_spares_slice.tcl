# Three spare groups near the middle of the slice taken out.
set block [ord::get_db_block]
set box [$block getCoreArea]
set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_tie0$} [$inst getName] -> group]} continue
  set location [$inst getLocation]
  lappend groups [list $group [expr {abs([lindex $location 0] - $middle_x) + abs([lindex $location 1] - $middle_y)}]]
}
foreach entry [lrange [lsort -integer -index 1 $groups] 0 2] {
  [$block findNet "spare_g[lindex $entry 0]_tie"] setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match "spare_g[lindex $entry 0]_*" [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}
