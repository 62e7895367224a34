# FLOW CHECKS
# The placed design stops the flow on an unconstrained endpoint, an SDC name
# that matches nothing, a macro off the core or on another, or a supply pin
# that is not connected. The grid itself is checked where its cells sit on
# rows: after the floorplan and after detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints
set report $::env(REPORTS_DIR)/flow_check_setup.rpt
check_setup -verbose > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  lappend faults "check_setup: [lindex [split $text \n] 0] (see $report)"
}
set synth_log $::env(LOG_DIR)/1_synth.log
if {[file exists $synth_log]} {
  set stream [open $synth_log]
  foreach line [split [read $stream] \n] {
    if {[regexp -nocase {not found|matches nothing|matched nothing} $line]} {
      lappend faults "SDC: $line"
    }
  }
  close $stream
} else {
  lappend faults "no log of the SDC's first reading ($synth_log)"
}

# Macros
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach fault $faults {
  puts "FLOW CHECK: $fault"
}
if {[llength $faults]} {
  utl::error FLW 930 "[llength $faults] flow checks failed."
}
utl::info FLW 931 "Flow checks passed: constraints, macros and supplies."
