read_db $::env(SPARE_DB_IN)
source $::env(SPARE_SETTINGS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# Two rows of cells side by side. The tie cell comes first, so that its net
# stays inside the group.
set group_rows {
  {{tie 0 TIELOx1} {flop 0 SDFHx1} {inv 0 INVx2} {nand 0 NAND2x1} {nor 0 NOR2x1} {aoi 0 AOI22x1} {buf 0 BUFx4}}
  {{flop 1 SDFHx1} {inv 1 INVx2} {nand 1 NAND2x1} {nor 1 NOR2x1} {oai 0 OAI22x1} {ao 0 AO22x1} {xor 0 XOR2x1} {buf 1 BUFx4}}
}
set row_widths {}
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster "[lindex $cell 2]_ASAP7_75t_L"]
    if {$master eq "NULL"} {
      utl::error FLW 970 "No master [lindex $cell 2]_ASAP7_75t_L for the spare cells."
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# ROWS
# Row pieces by height, each with the spans that fixed cells, macros and
# hard blockages leave free.
set reach [expr {round($spare_reach * $dbu)}]
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 0]}]
set rows_at {}
set index 0
foreach row $rows {
  dict lappend rows_at [lindex $row 0] $index
  incr index
}

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lappend obstacles [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}

# PORT LANDING ROWS
# Where pins on the die's south edge send their wires over a partition, the
# wires land on the first rows above it and their port buffers stand there.
# Groups keep out of those rows, spare_landing_depth deep across the pins'
# span, so that each buffer can stand over its own pin.
if {[info exists spare_landing_depth]} {
  set die [$block getDieArea]
  set pin_x {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [$die yMin]} {
          lappend pin_x [$box xMin] [$box xMax]
        }
      }
    }
  }
  set low [tcl::mathfunc::min {*}$pin_x]
  set high [tcl::mathfunc::max {*}$pin_x]
  foreach row $rows {
    lassign $row y x_min x_max
    if {$x_max > $low && $x_min < $high} break
  }
  set landing [odb::Rect]
  $landing init $low $y $high [expr {$y + round($spare_landing_depth * $dbu)}]
  lappend obstacles $landing
}

# Occupied spans of each row piece, kept sorted by x.
proc add_span {spans low high} {
  lappend spans [list $low $high]
  return [lsort -integer -index 0 $spans]
}

set used {}
foreach row $rows {
  lassign $row y x_min x_max y_max
  set spans {}
  foreach box $obstacles {
    if {[$box yMax] <= $y || [$box yMin] >= $y_max} continue
    if {[$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
    set spans [add_span $spans [$box xMin] [$box xMax]]
  }
  lappend used $spans
}

# A row piece is free from low to high when no span overlaps it.
proc span_free {spans low high} {
  foreach span $spans {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      return 0
    }
  }
  return 1
}

# SLOTS
# A slot is a pair of abutting row pieces with the group's width free in
# both, on the site grid. The nearest slot to a point is searched from the
# rows near it outward.
proc nearest_slot {x y} {
  global rows rows_at used group_width site_width reach
  set best ""
  set best_distance [expr {4 * $reach}]
  set count [llength $rows]
  for {set lower 0} {$lower < $count} {incr lower} {
    lassign [lindex $rows $lower] y0 x0 x1 y1
    if {abs($y1 - $y) >= $best_distance || ![dict exists $rows_at $y1]} continue
    foreach upper [dict get $rows_at $y1] {
      lassign [lindex $rows $upper] u0 ux0 ux1
      set low [expr {max($x0, $ux0)}]
      set high [expr {min($x1, $ux1)}]
      if {$high - $low < $group_width} continue
      set start [expr {$x - $group_width / 2}]
      set start [expr {$x0 + (($start - $x0) / $site_width) * $site_width}]
      set start [expr {max($start, $x0 + (($low - $x0 + $site_width - 1) / $site_width) * $site_width)}]
      set start [expr {min($start, $x0 + (($high - $group_width - $x0) / $site_width) * $site_width)}]
      if {$start < $low} continue
      # Step away from the point in both directions to the first free place.
      foreach step [list $site_width [expr {-$site_width}]] {
        for {set left $start} {$left >= $low && $left + $group_width <= $high} {incr left $step} {
          set distance [expr {abs($left + $group_width / 2 - $x) + abs($y1 - $y)}]
          if {$distance >= $best_distance} break
          if {[span_free [lindex $used $lower] $left [expr {$left + $group_width}]] &&
              [span_free [lindex $used $upper] $left [expr {$left + $group_width}]]} {
            set best [list $lower $upper $left]
            set best_distance $distance
            break
          }
        }
      }
    }
  }
  return $best
}

# COVERAGE
# A row piece is covered where a cell's centre lies within the reach of a
# group's centre, measured as wire runs (x plus y).
set groups {}
proc covered_spans {index} {
  global rows groups reach row_height
  lassign [lindex $rows $index] y x_min x_max
  set centre [expr {$y + $row_height / 2}]
  set spans {}
  foreach group $groups {
    lassign $group group_x group_y
    set left [expr {$reach - abs($centre - $group_y)}]
    if {$left < 0} continue
    lappend spans [list [expr {$group_x - $left}] [expr {$group_x + $left}]]
  }
  return [lsort -integer -index 0 $spans]
}

# First point of a row piece that no group reaches, or "".
proc first_uncovered {index} {
  global rows
  lassign [lindex $rows $index] y x_min x_max
  set point $x_min
  foreach span [covered_spans $index] {
    lassign $span low high
    if {$low > $point} break
    set point [expr {max($point, $high + 1)}]
  }
  return [expr {$point <= $x_max ? $point : ""}]
}

proc place_group {slot} {
  global rows used groups group_width row_height
  lassign $slot lower upper left
  set right [expr {$left + $group_width}]
  lset used $lower [add_span [lindex $used $lower] $left $right]
  lset used $upper [add_span [lindex $used $upper] $left $right]
  lappend groups [list [expr {$left + $group_width / 2}] [lindex $rows $lower 3] $lower $upper $left]
}

proc unplace_group {} {
  global used groups
  lassign [lindex $groups end] centre_x centre_y lower upper left
  lset used $lower [lrange [lsearch -all -inline -not -exact [lindex $used $lower] [list $left [expr {$left + $::group_width}]]] 0 end]
  lset used $upper [lrange [lsearch -all -inline -not -exact [lindex $used $upper] [list $left [expr {$left + $::group_width}]]] 0 end]
  set groups [lrange $groups 0 end-1]
}

# PLACEMENT OF THE GROUPS
# First a lattice of points a pitch apart in y and two pitches in x, every
# other line shifted by one pitch, so that the diamonds of that radius
# around them tile the rows' extent and a pitch beyond it. The pitch is the
# reach less the allowance for a group's centre to sit off its point, at a
# free slot on the rows. A point off the rows takes a group only where a
# slot lies within a pitch, as at the edges of macros. Then a group is added
# at the first point that no group reaches, until every row is covered.
set pitch [expr {round(($spare_reach - $spare_shift) * $dbu)}]
set rows_x_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set rows_x_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set rows_y_min [lindex $rows 0 0]
set rows_y_max [lindex $rows end 3]
set line 0
for {set y [expr {$rows_y_min - $pitch / 2}]} {$y < $rows_y_max + $pitch} {incr y $pitch} {
  set shift [expr {($line % 2) * $pitch}]
  for {set x [expr {$rows_x_min - $pitch / 2 + $shift}]} {$x < $rows_x_max + $pitch} {incr x [expr {2 * $pitch}]} {
    set slot [nearest_slot $x $y]
    if {$slot eq ""} continue
    lassign $slot lower upper left
    set distance [expr {abs($left + $group_width / 2 - $x) + abs([lindex $rows $lower 3] - $y)}]
    if {$distance <= $pitch} {
      place_group $slot
    }
  }
  incr line
}
set lattice_groups [llength $groups]

for {set index 0} {$index < [llength $rows]} {incr index} {
  while {[set x [first_uncovered $index]] ne ""} {
    set y [expr {[lindex $rows $index 0] + $row_height / 2}]
    set before $x
    foreach target [list [expr {$x + $reach / 2}] $x] {
      set slot [nearest_slot $target $y]
      if {$slot eq ""} continue
      place_group $slot
      if {[first_uncovered $index] ne $before} break
      unplace_group
    }
    if {[first_uncovered $index] eq $before} {
      utl::error FLW 971 "No free slot for a spare group within reach of ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])."
    }
  }
}

# CELLS AND TIES
# Every input is held low by the group's tie cell, outputs stay open, and
# the flops take the core clock, so that a used flop needs no clock route.
set clock_net [[$block findBTerm $spare_clock] getNet]
set cell_count 0
set cell_area 0.0
set number 0
foreach group $groups {
  lassign $group centre_x centre_y lower upper left
  set prefix "spare_g$number"
  set tie_net [odb::dbNet_create $block "${prefix}_tie"]
  foreach cells $group_rows index [list $lower $upper] {
    set x $left
    set orient [lindex $rows $index 4]
    set y [lindex $rows $index 0]
    foreach cell $cells {
      lassign $cell kind copy name
      set master [$db findMaster "${name}_ASAP7_75t_L"]
      set inst [odb::dbInst_create $block $master "${prefix}_$kind$copy"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie"} {
          $iterm connect $tie_net
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      incr x [$master getWidth]
      incr cell_count
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  $tie_net setDoNotTouch 1
  incr number
}
global_connect

utl::info FLW 973 [format "Spare cells: %d groups (%d on the lattice), %d cells, %.1f um2, reach %.1f um from a group's centre." \
  $number $lattice_groups $cell_count $cell_area $spare_reach]
puts [format "SPARE groups %d lattice %d cells %d area_um2 %.1f reach_um %.1f" \
  $number $lattice_groups $cell_count $cell_area $spare_reach]
write_db $::env(SPARE_DB_OUT)
