read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# One line a spare cell: group, instance, master, lower-left corner in um,
# orientation, and whether the cell is still free (inputs on its tie net,
# output open).
set lines {}
set groups {}
set counts {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
  set master [[$inst getMaster] getName]
  set tie [$block findNet "spare_g${group}_tie"]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[string match TIELO* $master]} continue
    if {[$iterm isInputSignal] && $net ne $tie || [$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
  }
  lassign [$inst getLocation] x y
  lappend lines [list $group [$inst getName] $master [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [expr {$free ? "free" : "used"}]]
  dict incr counts $master
  dict set groups $group 1
}
if {![llength $lines]} {
  puts "VIEWS FAULT: no spare cells in [$block getName]"
  exit 1
}

set stream [open $::env(VIEW_OUT) w]
puts $stream "# [dict size $groups] groups, [llength $lines] cells"
dict for {master count} $counts {
  puts $stream "# $master $count"
}
puts $stream "# group instance master x_um y_um orientation state"
foreach line [lsort -integer -index 0 $lines] {
  puts $stream [join $line " "]
}
close $stream
puts "VIEWS spares: [dict size $groups] groups, [llength $lines] cells"
