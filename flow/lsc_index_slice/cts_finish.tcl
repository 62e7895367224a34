# SPARE FLOPS
foreach inst $::spare_flops {
  $inst setDoNotTouch 1
}

# SRAM CLOCK GATES
# Each SRAM's clock gate is clocked from near one of the four leaf buffers
# of the free register tree nearest to it, in the way that clocks its macro
# nearest to the mean arrival at the registers (below).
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

# A gate on a leaf buffer's input net puts its macro 20 to 30 ps behind the
# registers, because the gate is slower than the leaf buffer, and hanging it
# one level up instead loaded those nets and slowed their registers. So each
# gate may also take a feed buffer of its own, placed at the driver of a
# near leaf net and fed from that driver's input net, in the size that
# brings the macro nearest the mean. The upper net then only gains one
# buffer input beside a cell it already reaches.
set feed_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc remove_feed {inst} {
  set input [input_net $inst]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set dbu [$block getDbUnitsPerMicron]
set feeds 0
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
    if {[lsearch -exact -index 1 $candidates $net] < 0} {
      lappend candidates [list direct $net ""]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [input_net $driver]
    if {[lsearch -exact -index 1 $candidates $upper] < 0} {
      lappend candidates [list feed $upper $driver]
    }
  }
  set gate_clock [$gate findITerm CLK]
  set macro_pin ""
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set macro_pin [get_pins [$sink getName]]
    }
  }

  set best ""
  foreach candidate $candidates {
    lassign $candidate kind net driver
    $gate_clock connect $net
    if {$kind eq "direct"} {
      estimate_parasitics -placement
      set miss [expr {abs([get_property $macro_pin arrival_max_rise] - $aim)}]
      if {$best eq "" || $miss < $best_miss} {
        set best [list $kind $net $driver ""]
        set best_miss $miss
      }
    } else {
      lassign [$driver getLocation] driver_x driver_y
      set buffer [insert_buffer -load_pins [get_pins [$gate_clock getName]] -buffer_cell [lindex $feed_sizes 0] \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] -buffer_name sram_clock_feed]
      set feed [$block findInst [get_full_name $buffer]]
      foreach size $feed_sizes {
        $feed swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set miss [expr {abs([get_property $macro_pin arrival_max_rise] - $aim)}]
        if {$best eq "" || $miss < $best_miss} {
          set best [list $kind $net $driver $size]
          set best_miss $miss
        }
      }
      remove_feed $feed
    }
    $gate_clock disconnect
  }

  lassign $best kind net driver size
  $gate_clock connect $net
  set through [$net getName]
  if {$kind eq "feed"} {
    lassign [$driver getLocation] driver_x driver_y
    set buffer [insert_buffer -load_pins [get_pins [$gate_clock getName]] -buffer_cell $size \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] -buffer_name sram_clock_feed]
    set feed [$block findInst [get_full_name $buffer]]
    [[$feed findITerm Y] getNet] setSigType CLOCK
    set through "[$net getName] through a $size"
    incr feeds
  }
  estimate_parasitics -placement
  utl::info FLW 943 [format "SRAM clock gate %s on %s: macro %.1f ps, registers %.1f ps on average." \
    [$gate getName] $through [get_property $macro_pin arrival_max_rise] $aim]
}
utl::info FLW 945 "$feeds of [llength $::sram_gates] SRAM clock gates take a feed buffer."
detailed_placement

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
