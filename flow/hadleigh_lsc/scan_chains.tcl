# TOP SCAN CHAINS
# Scan ports that the RTL wires to a slice carry that slice's chains. The
# others are the top's own: their inputs drive nothing yet and their outputs
# are tied low. The top's scan flops are cut by x into strips of equal count,
# one for each such pair; each chain climbs the west half of its strip and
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

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [string match SDFL* [[$inst getMaster] getName]]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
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
}
utl::info FLW 961 "Top scan: $total flops in $chains chains, the longest $longest."
