read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# One line a free spare cell (inputs on its tie net, output open): group,
# instance, master, lower-left corner in um and orientation. Spares that a
# fix has used are named in the header only.
set lines {}
set used {}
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
  dict set groups $group 1
  if {!$free} {
    lappend used "[$inst getName] ($master)"
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines [list $group [$inst getName] $master [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]]
  dict incr counts $master
}
if {![llength $lines]} {
  puts "VIEWS FAULT: no spare cells in [$block getName]"
  exit 1
}

set stream [open $::env(VIEW_OUT) w]
puts $stream "# [dict size $groups] groups, [llength $lines] free cells"
puts $stream "# used by fixes and left out: [expr {[llength $used] ? [join $used {, }] : {none}}]"
dict for {master count} $counts {
  puts $stream "# $master $count"
}
puts $stream "# group instance master x_um y_um orientation"
foreach line [lsort -integer -index 0 $lines] {
  puts $stream [join $line " "]
}
close $stream
puts "VIEWS spares: [dict size $groups] groups, [llength $lines] free cells, [llength $used] used"
