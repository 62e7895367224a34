# Holds a placed slice and its flow settings to the floorplan and scan
# targets. Environment: LEFS, DEF, CONFIG (the level's config.mk), PACKAGE
# (the RTL package with the chain count), and CASE, a script that edits the
# design first (tests only). Exits 1 on any fault.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set faults {}
set notes {}

# FLOW SETTINGS
set settings {}
set stream [open $::env(CONFIG)]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "config has no $name"
  }
  return [dict get $settings $name]
}

# UTILIZATION
# 54% is the specification's; placement buffers may add up to 3 points.
set target 54.0
set tolerance 3.0
if {[setting TARGET_UTILIZATION] != $target} {
  lappend faults "TARGET_UTILIZATION is [setting TARGET_UTILIZATION], not $target"
}
# A DEF carries no core outline: it is the box around the rows and macros.
set boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [odb::Rect]
$core init [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] \
  [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
  [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] \
  [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
lappend notes [format "utilization %.1f%% of %.0f um2 (target %.0f%% +- %.0f)" $utilization $core_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  lappend faults [format "utilization %.1f%% is outside %.0f%% +- %.0f" $utilization $target $tolerance]
}

# MACROS
# Two columns on the west and east core edges, the west column mirrored, so
# that every pin edge faces the logic between them, and no cell within the
# row halo of a macro.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  set west [expr {[$box xMax] < $middle}]
  set expected [expr {$west ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend faults "macro $name is [$inst getOrient] in the [expr {$west ? "west" : "east"}] column, not $expected"
  }
  if {$west && [$box xMin] != [$core xMin] || !$west && [$box xMax] != [$core xMax]} {
    lappend faults "macro $name is not on its core edge"
  }
  set pin_x {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_x [$shape xMin]
      }
    }
  }
  # Pins at the master's left edge land on the east edge when mirrored.
  set pins_left [expr {[tcl::mathfunc::max {*}$pin_x] < [[$inst getMaster] getWidth] / 2}]
  set pins_east [expr {$pins_left == ([$inst getOrient] eq "MY")}]
  if {$pins_east != $west} {
    lappend faults "macro $name has its pins away from the logic"
  }
}
if {[llength $macros] != 8} {
  lappend faults "[llength $macros] macros, not 8"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] \
          && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      lappend faults "cell [$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# PINS
# Every signal pin on the south edge, the spine side of the R0 master, within
# the middle half of it.
set die [$block getDieArea]
set quarter [expr {[$die dx] / 4}]
set off_side 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    incr off_side
    lappend faults "pin [$bterm getName] is not on the south edge"
  } elseif {[$box xMin] < [$die xMin] + $quarter || [$box xMax] > [$die xMax] - $quarter} {
    lappend faults "pin [$bterm getName] is outside the middle of the south edge"
  }
}

# ROUTING LAYERS
# Signals on M1 to M6 and the supply pins on M6.
if {[setting MAX_ROUTING_LAYER] ne "M6"} {
  lappend faults "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M6"
}
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] is on [$layer getName]"
      } elseif {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
        lappend faults "supply pin [$bterm getName] is on [$layer getName], not M6"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
set count_name SLICE_CHAINS
source [file join [file dirname [info script]] scan_trace.tcl]

# VERDICT
source [file join [file dirname [info script]] verdict.tcl]
verdict "FLOORPLAN CHECK" $notes $faults
