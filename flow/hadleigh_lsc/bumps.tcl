# BUMPS
# Each rail's bumps stand on a 50 um grid, and the VSS grid is offset by
# half a pitch along x only, so that both rails get the same rows and the
# same count. The pattern is centred on the die with every 16 um pad inside
# it. A bump feeds the grid through the M9 straps of its own net under its
# pad, so each strap under a pad gets source points 2 um apart along the
# pad's height.
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch 50.0
set pad 16.0
set step 2.0

# Centres of each net's M9 straps, and the span they cover.
proc straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $found
}

proc grid_start {length pitch pad} {
  set count [expr {int(floor(($length - $pad) / ($pitch / 2.0)))}]
  return [expr {($length - $count * $pitch / 2.0) / 2.0}]
}
set x_start [grid_start $width $pitch $pad]
set y_start [grid_start $height $pitch $pad]

set stream [open $::env(BUMPS_OUT) w]
puts $stream "# Written by make bumps-top (flow/hadleigh_lsc/bumps.tcl) from the top's floorplan."
puts $stream "\[power\]"
foreach net {VDD VSS} offset {0.0 0.5} {
  set points {}
  set bumps 0
  for {set x [expr {$x_start + $offset * $pitch}]} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $y_start} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      incr bumps
      foreach strap [straps $net] {
        lassign $strap center bottom top
        if {abs($center - $x) > $pad / 2} continue
        for {set along [expr {$y - $pad / 2}]} {$along <= $y + $pad / 2 + 0.001} {set along [expr {$along + $step}]} {
          if {$along < $bottom || $along > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $center $along]
        }
      }
    }
  }
  puts $stream "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: $bumps bumps, [llength $points] source points"
}
close $stream
