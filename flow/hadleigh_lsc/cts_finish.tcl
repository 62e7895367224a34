# SPARE FLOPS
foreach inst $::spare_flops {
  $inst setDoNotTouch 1
}

# LITE CLOCK BALANCE
# The tree builder balances each clock alone, and the CSR block's small
# lite_clk tree comes out about 150 ps ahead of the core tree. Buffers go in
# between the lite_clk port and its tree, one at a time, until the mean
# arrival at the CSR registers is within half a buffer of the mean arrival
# at the top's core registers, with which they exchange data.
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

# SRAM CLOCK PINS AND TIMING REPAIR
# The slice's own step serves the top unchanged.
source $::env(FLOW_ROOT)/flow/lsc_index_slice/cts_finish.tcl
