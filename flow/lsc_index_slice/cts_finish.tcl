# SPARE FLOPS
foreach inst $::spare_flops {
  $inst setDoNotTouch 1
}

# SRAM CLOCK GATES
# Each SRAM's clock gate joins the input net of one of the four leaf buffers
# of the free register tree nearest to it, the one that clocks its macro
# nearest to the mean arrival at the registers. The gate takes about as long
# as a leaf buffer to drive the macro's 25 fF pin.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
    && ![string match ICG* [$master getName]]}
}

# Leaf buffers of the free tree, which drive flops (clock gates aside) and
# take their clock through no gate.
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[register_clock_pin $iterm]} {
      incr sinks
    }
  }
  if {$sinks == 0} continue
  set above $driver
  while {$above ne "" && [string match BUF* [[$above getMaster] getName]]} {
    set above [net_driver [input_net $above]]
  }
  if {$above ne "" && [string match ICG* [[$above getMaster] getName]]} continue
  lappend leaves $driver
}
if {![llength $leaves]} {
  utl::error FLW 942 "The clock tree has no leaf buffers."
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set aim [expr {$total / $count}]

foreach gate $::sram_gates {
  lassign [$gate getLocation] x y
  set by_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend by_distance [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set candidates {}
  foreach pair [lrange [lsort -integer -index 0 $by_distance] 0 3] {
    set net [input_net [lindex $pair 1]]
    if {[lsearch -exact $candidates $net] < 0} {
      lappend candidates $net
    }
  }
  set macro_pin ""
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set macro_pin [get_pins [$sink getName]]
    }
  }

  set best ""
  foreach net $candidates {
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set miss [expr {abs([get_property $macro_pin arrival_max_rise] - $aim)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
    [$gate findITerm CLK] disconnect
  }
  [$gate findITerm CLK] connect $best
  estimate_parasitics -placement
  utl::info FLW 943 [format "SRAM clock gate %s on %s: macro %.1f ps, registers %.1f ps on average." \
    [$gate getName] [$best getName] [get_property $macro_pin arrival_max_rise] $aim]
}

# TIMING REPAIR
# Port delays count from the mean clock arrival at the registers, which the
# constraints find only once they know that the tree is built.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_ROOT)/flow/lsc_index_slice/stage_report.tcl
report_stage 4_cts_unrepaired

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
