# SPARE FLOPS
foreach inst $::spare_flops {
  $inst setDoNotTouch 1
}

# SRAM CLOCK PINS
# Each SRAM gets a copy of the leaf buffer nearest to its clock pin, driven
# from the same branch, so that it is clocked with the flops of that leaf and
# its 25 fF pin loads no flop's leaf.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0 && $driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} {
  utl::error FLW 942 "The clock tree has no leaf buffers."
}

set index 0
foreach {name old_net} $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set input_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "SRAM $name clocked by a copy of [$nearest getName] ([$input_net getName])."
  incr index
}
global_connect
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
