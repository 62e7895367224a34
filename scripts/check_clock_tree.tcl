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
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted from the wires"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# HARDENED BLOCKS
# A block's clock pin stands for its own registers: its timing view carries
# no tree, so the earliest and latest arrivals that the block's own check
# found behind each clock port, in the folder that BLOCK_LATENCY gives, are
# added to the arrival at the pin.
set block_latency {}
set result_file clock_$::env(MODE)_$::env(CORNER).txt
foreach {master folder} [expr {[info exists ::env(BLOCK_LATENCY)] ? $::env(BLOCK_LATENCY) : {}}] {
  set file $folder/$result_file
  if {![file exists $file]} {
    lappend faults "no clock latency of $master for this mode and corner"
    continue
  }
  set stream [open $file]
  foreach {port early late} [read $stream] {
    dict set block_latency $master $port [list $early $late]
  }
  close $stream
}
set block_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $block_latency $master]} continue
  dict for {port latency} [dict get $block_latency $master] {
    dict set block_pins [$inst getName]/$port $latency
  }
}

# LATENCY AND SKEW
# Every clock rises at time 0 in every mode, so the rising arrival at a
# register's clock pin is its insertion delay. The early and late derates
# stay on: the latest arrival carries the late derate and the skew holds
# the spread between the two.
set results {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[dict exists $block_pins $name]} {
    lassign [dict get $block_pins $name] inside_early inside_late
    set early [expr {$early + $inside_early}]
    set late [expr {$late + $inside_late}]
    set name "$name (inside)"
  }
  foreach clock [get_property $pin clocks] {
    set clock [get_full_name $clock]
    if {![dict exists $results $clock] || $late > [dict get $results $clock late]} {
      dict set results $clock late $late
      dict set results $clock late_pin $name
    }
    if {![dict exists $results $clock early] || $early < [dict get $results $clock early]} {
      dict set results $clock early $early
      dict set results $clock early_pin $name
    }
  }
}
if {![dict size $results]} {
  lappend faults "no register clock pin has a clock"
}

set stream [open $::env(OUT)/$result_file w]
dict for {clock result} $results {
  set late [dict get $result late]
  set early [dict get $result early]
  set skew [expr {$late - $early}]
  puts $stream [list [get_full_name [get_property [get_clocks $clock] sources]] $early $late]
  puts [format "CLOCK %s %s insertion %.1f ps (limit 600) at %s, skew %.1f ps (limit 100) from %s, %s" \
    $label $clock $late [dict get $result late_pin] $skew [dict get $result early_pin] $parasitics]
  if {$late > 600.0} {
    lappend faults [format "%s insertion %.1f ps is over 600" $clock $late]
  }
  if {$skew > 100.0} {
    lappend faults [format "%s skew %.1f ps is over 100" $clock $skew]
  }
}
close $stream

# VERDICT
verdict "CLOCK CHECK" {} [lmap fault $faults {string cat "$label " $fault}]
