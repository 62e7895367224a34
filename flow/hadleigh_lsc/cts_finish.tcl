# SPARE FLOPS
foreach inst $::spare_flops {
  $inst setDoNotTouch 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 970 "No registers on $clock."
  }
  return [expr {$total / $count}]
}

# SLICE TRUNK
# The nets and buffers from the clk port to the slices' clock pins.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsc_index_slice"} {
    lappend slice_pins [$inst findITerm clk]
  }
}
set trunk_nets {}
set trunk_insts {}
foreach pin $slice_pins {
  set net [$pin getNet]
  while {$net ne "NULL" && [lsearch -exact $trunk_nets $net] < 0} {
    lappend trunk_nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend trunk_insts $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

proc slice_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins [$pin getName]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# REGISTER TREE LATENCY
# The tree builder balances the top's registers against the slices' clock
# pins plus the clock tree path of the slices' timing views, which leaves
# out the slices' SRAMs and need not put the top's registers where the
# slices' windows of sinks lie (cts.mk). Buffers go in ahead of every branch
# that leaves the slices' trunk, one at a time, until the mean arrival at
# the top's registers is SLICE_INSIDE_LATENCY past the mean arrival at the
# slices' clock pins.
set branches {}
foreach net $trunk_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $trunk_insts [$iterm getInst]] >= 0 || [lsearch -exact $slice_pins $iterm] >= 0} continue
    lappend loads [get_pins [$iterm getName]]
  }
  if {[llength $loads]} {
    lappend branches $loads
  }
}
set target [expr {[slice_pin_arrival $slice_pins] + $::env(SLICE_INSIDE_LATENCY)}]
set core_mean [mean_arrival clk]
utl::info FLW 974 [format "Mean arrival before delay: registers %.1f ps, slice pins %.1f ps, aim %.1f ps; %d branches off the slices' trunk." \
  $core_mean [slice_pin_arrival $slice_pins] $target [llength $branches]]
set step 0.0
set added 0
while {$added < 12} {
  set gap [expr {$target - $core_mean}]
  if {$gap <= 0 || $gap < $step / 2.0} break
  set roots {}
  set last_round {}
  foreach loads $branches {
    set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L -buffer_name register_tree_delay]
    set inst [$block findInst [get_full_name $buffer]]
    lappend last_round $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
      if {[$iterm isInputSignal]} {
        lappend roots [list [get_pins [$iterm getName]]]
      }
    }
  }
  set branches $roots
  incr added
  estimate_parasitics -placement
  set before $core_mean
  set core_mean [mean_arrival clk]
  set step [expr {$core_mean - $before}]
}
set without_last [expr {$added > 0 ? $before : $core_mean}]
# A whole buffer is a coarse step; the last ones take the size that brings
# the mean nearest the aim.
set delay_sizes {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
if {$added > 0} {
  set best ""
  foreach size $delay_sizes {
    set master [[ord::get_db] findMaster $size]
    foreach inst $last_round {
      $inst swapMaster $master
    }
    estimate_parasitics -placement
    set miss [expr {abs([mean_arrival clk] - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $master
      set best_miss $miss
    }
  }
  foreach inst $last_round {
    $inst swapMaster $best
  }
  utl::info FLW 978 "Last delay buffers a branch take [$best getName]."

  # Even the fastest buffer can overshoot a small gap, and then the last
  # round comes out again.
  if {abs($without_last - $target) < $best_miss} {
    foreach inst $last_round {
      set input "NULL"
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    incr added -1
    estimate_parasitics -placement
    utl::info FLW 979 "The last delay buffers came out again, which leaves the mean nearer the aim."
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 975 [format "Mean arrival after %d delay buffers a branch: registers %.1f ps, slice pins %.1f ps." \
  $added [mean_arrival clk] [slice_pin_arrival $slice_pins]]

# LITE CLOCK BALANCE
# The tree builder balances each clock alone, and the CSR block's small
# lite_clk tree comes out about 150 ps ahead of the core tree. Buffers go in
# between the lite_clk port and its tree, one at a time, until the mean
# arrival at the CSR registers is within half a buffer of the mean arrival
# at the top's core registers, with which they exchange data.
set lite_net [[$block findBTerm lite_clk] getNet]
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [$lite_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr loads
}
if {$loads == 0} {
  utl::error FLW 971 "The lite_clk port drives no cell."
}
set location [list [expr {double($sum_x) / $loads / $dbu}] [expr {double($sum_y) / $loads / $dbu}]]

set core_mean [mean_arrival clk]
set lite_mean [mean_arrival lite_clk]
utl::info FLW 972 [format "Mean arrival before balance: clk %.1f ps, lite_clk %.1f ps." $core_mean $lite_mean]
set step 0.0
set delays {}
while {[llength $delays] < 40} {
  set gap [expr {$core_mean - $lite_mean}]
  if {$gap <= 0 || $gap < $step / 2.0} break
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports lite_clk]] \
    -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name lite_clk_delay]
  lappend delays [$block findInst [get_full_name $buffer]]
  estimate_parasitics -placement
  set before $lite_mean
  set lite_mean [mean_arrival lite_clk]
  set step [expr {$lite_mean - $before}]
}
foreach inst $delays {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setSigType CLOCK
    }
  }
}
detailed_placement
estimate_parasitics -placement
set lite_mean [mean_arrival lite_clk]
utl::info FLW 973 [format "Mean arrival after %d lite_clk buffers: clk %.1f ps, lite_clk %.1f ps." \
  [llength $delays] $core_mean $lite_mean]

# TIMING REPAIR
# The slice's own step serves the top unchanged.
source $::env(FLOW_ROOT)/flow/lsc_index_slice/cts_finish.tcl
