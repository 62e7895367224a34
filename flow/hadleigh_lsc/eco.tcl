# ECO FLOORS AND MARGINS (ps)
# The release's setup bar is 40 ps at SS at each level. After routing, the
# flow's extraction read the top's setup at 28.3 ps where sign-off read
# 35.6 ps (run top-15-route), so setup under 45 ps is repaired to 55 ps.
set setup_floor 45
set hold_floor 5
set setup_margin 55
set hold_margin 10

# SLICE CLOCK PINS
# The top's skew counts each slice's whole window of sinks from its clock
# pin, so a pin that comes early or late widens the window by as much. The
# placement estimate puts the four pins within 1 ps, but routed they stood
# up to 9 ps apart (run top-15-route). Each pin hangs on a trunk buffer of
# its own, which takes the size that brings the pin's extracted late
# arrival nearest the pins' mean, where they lie more than 2 ps apart. The
# mean and not the latest, since the top's earliest registers already stood
# ahead of the slices' earliest sinks.
proc slice_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lsc_index_slice"} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc eco_clock_spread {} {
  set arrivals [lmap pin [slice_clock_pins] {get_property [get_pins [$pin getName]] arrival_max_rise}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

proc eco_clock_sizes {} {
  set sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  set pins [slice_clock_pins]
  if {[eco_clock_spread] <= 2.0} {
    return {}
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins [$pin getName]] arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $pins]}]

  set changes {}
  foreach pin $pins {
    set driver ""
    set loads 0
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "ECO: [$pin getName] has no trunk buffer of its own"
      continue
    }
    set before [get_property [get_pins [$pin getName]] arrival_max_rise]
    set original [$driver getMaster]
    set best $original
    set best_miss [expr {abs($before - $mean)}]
    foreach size $sizes {
      $driver swapMaster [[ord::get_db] findMaster $size]
      set miss [expr {abs([get_property [get_pins [$pin getName]] arrival_max_rise] - $mean)}]
      if {$miss < $best_miss - 0.5} {
        set best [$driver getMaster]
        set best_miss $miss
      }
    }
    $driver swapMaster $best
    set after [get_property [get_pins [$pin getName]] arrival_max_rise]
    $driver swapMaster $original
    puts [format "ECO clock pin %s: %.1f ps, %.1f ps with %s; mean %.1f ps" \
      [$pin getName] $before $after [$best getName] $mean]
    if {$best ne $original} {
      lappend changes $driver $best
    }
  }
  return $changes
}
