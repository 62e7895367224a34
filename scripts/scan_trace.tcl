# CHAIN WALK
# The chain stops that a net reaches through buffers and inverters, each
# with the inversions on its way: a scan flop's SI, a block's scan_in or a
# scan_out port.
proc chain_stops {net} {
  set found {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend found [list block $inst $inverted $bit]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend todo $next [expr {$inverted ^ [string match *INV $kind]}]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend found [list port $bterm $inverted $bit]
      }
    }
  }
  return $found
}

proc stop_name {stop} {
  lassign $stop kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  return [$object getName]/[expr {$kind eq "flop" ? "SI" : "scan_in\[[lindex $stop 3]\]"}]
}

# Shift cycles count each flop, less one where a falling-edge flop hands on
# to a rising-edge one within the same cycle.
proc add_edge {chain_var edge} {
  upvar $chain_var chain
  if {[dict get $chain last] eq "F" && $edge eq "R"} {
    dict incr chain cycles -1
  }
  if {[dict get $chain first] eq ""} {
    dict set chain first $edge
  }
  dict set chain last $edge
}

if {![info exists block_chains]} {
  set block_chains {}
}
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    dict set scan_inputs $bit $bterm
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    dict set scan_outputs $bit $bterm
  }
}
set width [dict size $scan_inputs]
if {$width == 0 || $width != [dict size $scan_outputs]} {
  lappend faults "$width scan inputs and [dict size $scan_outputs] scan outputs"
}

set chains {}
set visited {}
foreach in_bit [lsort -integer [dict keys $scan_inputs]] {
  set bterm [dict get $scan_inputs $in_bit]
  set chain [dict create out -1 flops 0 own 0 cycles 0 inverted 0 first "" last "" blocks {}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set stops [chain_stops $net]
    if {[llength $stops] == 0} {
      lappend faults "chain from [$bterm getName] stops after [dict get $chain flops] flops, at net [$net getName]"
      break
    } elseif {[llength $stops] > 1} {
      lappend faults "chain from [$bterm getName] forks after [dict get $chain flops] flops:\
        [lmap stop $stops {stop_name $stop}]"
      break
    }
    lassign [lindex $stops 0] kind object inverted bit
    dict set chain inverted [expr {[dict get $chain inverted] ^ $inverted}]
    if {$kind eq "port"} {
      dict set chain out $bit
      break
    }
    set place [expr {$kind eq "flop" ? $object : "$object/$bit"}]
    if {[dict exists $visited $place]} {
      lappend faults "chain from [$bterm getName] loops at [stop_name [lindex $stops 0]]"
      break
    }
    dict set visited $place 1
    if {$kind eq "flop"} {
      set master [[$object getMaster] getName]
      add_edge chain [expr {[string match SDFL* $master] ? "F" : "R"}]
      dict incr chain flops
      dict incr chain own
      dict incr chain cycles
      set output [$object findITerm QN]
      if {$output eq "NULL"} {
        set output [$object findITerm Q]
      } else {
        dict set chain inverted [expr {![dict get $chain inverted]}]
      }
      set net [$output getNet]
      continue
    }
    set master [[$object getMaster] getName]
    if {![dict exists $block_chains $master $bit]} {
      lappend faults "chain from [$bterm getName] enters [$object getName], whose chains are not traced"
      break
    }
    lassign [dict get $block_chains $master $bit] block_out block_flops block_cycles block_inverted first last
    if {$block_out < 0} {
      lappend faults "chain from [$bterm getName] enters a broken chain of [$object getName] at scan_in\[$bit\]"
      break
    }
    dict lappend chain blocks [$object getName]
    add_edge chain $first
    dict incr chain flops $block_flops
    dict incr chain cycles $block_cycles
    dict set chain last $last
    dict set chain inverted [expr {[dict get $chain inverted] ^ $block_inverted}]
    set net [[$object findITerm "scan_out\[$block_out\]"] getNet]
  }
  if {$net eq "NULL"} {
    lappend faults "chain from [$bterm getName] ends on an open pin after [dict get $chain flops] flops"
  }
  if {[dict get $chain out] >= 0 && [dict get $chain out] != $in_bit} {
    lappend faults "chain from [$bterm getName] reaches scan_out\[[dict get $chain out]\]"
  }
  dict set chains $in_bit $chain
}

# COUNTS AND LENGTHS
# The level's own chains are those through no hardened block, and
# count_name names their number in the package. The plan allows 500 flops
# a chain and the specification 600.
set stream [open $::env(PACKAGE)]
set package [read $stream]
close $stream
if {![regexp "$count_name\\s*=\\s*(\[0-9\]+)" $package -> planned]} {
  lappend faults "no $count_name in $::env(PACKAGE)"
  set planned -1
}
set own_chains 0
set own_flops 0
set longest 0
set longest_name ""
dict for {in_bit chain} $chains {
  if {![llength [dict get $chain blocks]]} {
    incr own_chains
  }
  incr own_flops [dict get $chain own]
  if {[dict get $chain flops] > $longest} {
    set longest [dict get $chain flops]
    set longest_name "scan_in\[$in_bit\]"
  }
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
lappend notes "$width chains at the ports, $own_chains of them the level's own ($count_name = $planned)"
lappend notes "$own_flops of $scan_flops scan flops on chains; the longest chain is $longest_name with $longest flops\
  (limit 600, planned 500)"
lappend notes "$spare_flops spare flops off the chains"
if {$own_chains != $planned} {
  lappend faults "$own_chains own chains, not $count_name = $planned"
}
if {$own_flops != $scan_flops} {
  lappend faults "[expr {$scan_flops - $own_flops}] scan flops are on no chain"
}
if {$longest > 600} {
  lappend faults "$longest_name has $longest flops, over 600"
} elseif {$longest > 500} {
  lappend notes "$longest_name is over the planned 500"
}
