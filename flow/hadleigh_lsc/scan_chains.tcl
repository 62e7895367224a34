# TOP SCAN CHAINS
# Scan ports that the RTL wires to a slice carry that slice's chains. The
# others are the top's own: their inputs drive nothing yet and their outputs
# are tied low. A chain holds flops of one clock only, so the chains are
# shared out between clk and lite_clk by their flop counts, each clock
# getting at least one. Within a clock the flops are cut by x into strips of
# equal count, one a chain; each chain climbs the west half of its strip and
# comes back down the east half. Falling-edge flops lead their chain.
set block [ord::get_db_block]

proc loads_of {net} {
  if {$net eq "NULL"} { return {} }
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc tied_low {net} {
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIELO* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    if {![llength [loads_of [$bterm getNet]]]} {
      lappend inputs [list $bit $bterm]
    }
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    if {[tied_low [$bterm getNet]]} {
      lappend outputs [list $bit $bterm]
    }
  }
}
set inputs [lsort -integer -index 0 $inputs]
set outputs [lsort -integer -index 0 $outputs]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  utl::error FLW 960 "Top scan ports do not pair: $chains free inputs, [llength $outputs] tied outputs."
}

# Flops by the clock port that drives their clock pin. Before the tree the
# port's net reaches the flops directly or through a clock gate.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} break
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  # Spare flops hold no state and stay off the chains.
  if {[string match spare_* [$inst getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 962 "Scan flop [$inst getName] has no clock port on its clock net."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y [string match SDFL* [[$inst getMaster] getName]]]
}

set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(round(double($chains) * [llength $flops] / $total)))}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing \
  [dict map {clock flops} $domains {llength $flops}]] 0]
dict incr shares $largest [expr {$chains - $given}]

set chain 0
set longest 0
dict for {clock flops} $domains {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set share [dict get $shares $clock]
  for {set strip_index 0} {$strip_index < $share} {incr strip_index} {
    set strip [lrange $flops [expr {$strip_index * $count / $share}] \
      [expr {($strip_index + 1) * $count / $share - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]

    set in_port [lindex $inputs $chain 1]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $qn connect $previous
      }
    }

    # The chain's last flop takes over the output from its tie cell.
    set out_port [lindex $outputs $chain 1]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $out_port connect $previous
    set longest [expr {max($longest, [llength $order])}]
    utl::info FLW 963 "Top scan chain $chain: [llength $order] flops on $clock."
    incr chain
  }
}
utl::info FLW 961 "Top scan: $total flops in $chains chains, the longest $longest."
