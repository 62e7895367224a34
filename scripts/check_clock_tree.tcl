foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set label "$::env(MODE) $::env(CORNER)"
set faults {}
source [file dirname [info script]]/verdict.tcl

# TREE
# Without a tree the clock ports drive the registers' clock pins directly.
set sinks 0
set direct 0
foreach name {clk lite_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        incr direct
      }
    }
  }
}
if {$direct > 16 || $sinks > 64} {
  puts "CLOCK $label N/A: no clock tree in [file tail $::env(DB)] ($direct clock pins on the clock ports)"
  puts "CLOCK CHECK FAILED: no clock tree"
  exit 1
}

# TIMING
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# LATENCY AND SKEW
# The early and late derates stay on, so the latest arrival carries the
# late derate and the skew holds the spread between the two.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 1
set report [sta::redirect_string_end]
set clock ""
set edges ""
set results {}
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} continue
  if {[regexp {^( *)(-?[0-9.]+) +network latency (\S+)$} $line -> indent value pin]} {
    set [expr {[string length $indent] < 4 ? "early_pin" : "late_pin"}] $pin
  } elseif {[regexp {^ *(-?[0-9.]+) +(-?[0-9.]+) latency$} $line -> early late]} {
    dict set results $clock $edges [list $early $late $early_pin $late_pin]
  }
}
if {![dict size $results]} {
  lappend faults "no clock latency was reported"
}

# Skew is taken within one edge of the clock, the insertion over both.
dict for {clock sections} $results {
  set worst_late -1
  set worst_skew -1
  dict for {edges section} $sections {
    lassign $section early late early_pin late_pin
    if {$late > $worst_late} {
      set worst_late $late
      set late_text "$late_pin $edges"
    }
    if {$late - $early > $worst_skew} {
      set worst_skew [expr {$late - $early}]
      set skew_text "$early_pin to $late_pin $edges"
    }
  }
  puts [format "CLOCK %s %s insertion %.1f ps (limit 600) at %s, skew %.1f ps (limit 100) from %s, %s" \
    $label $clock $worst_late $late_text $worst_skew $skew_text $parasitics]
  if {$worst_late > 600.0} {
    lappend faults [format "%s insertion %.1f ps is over 600" $clock $worst_late]
  }
  if {$worst_skew > 100.0} {
    lappend faults [format "%s skew %.1f ps is over 100" $clock $worst_skew]
  }
}

# VERDICT
verdict "CLOCK CHECK" {} [lmap fault $faults {string cat "$label " $fault}]
