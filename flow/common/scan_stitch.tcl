# SCAN CHAINS
# One chain for each bit of scan_in. The flops are cut by x into strips of
# equal count; each chain climbs the west half of its strip and comes back
# down the east half, so that both of its ends lie near the south edge.
# Falling-edge flops lead their chain, so that no rising-edge flop feeds one.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  # Spare flops hold no state and stay off the chains.
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [string match SDFL* [[$inst getMaster] getName]]]
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend inputs [list $bit $bterm]
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend outputs [list $bit $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
set outputs [lsort -integer -index 0 $outputs]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  utl::error FLW 920 "Scan ports do not pair: [llength $inputs] inputs, [llength $outputs] outputs."
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $qn connect $net
  }
  return $net
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]
  set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]

  # The RTL ties scan_out low; the chain's last flop drives it instead.
  set out_port [lindex $outputs $chain 1]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] \
            && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  set previous [port_net $block [lindex $inputs $chain 1]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  $out_port connect $previous
  set longest [expr {max($longest, [llength $order])}]
}
utl::info FLW 921 "Scan: $total flops in $chains chains, the longest $longest."
