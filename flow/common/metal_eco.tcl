# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_DB_IN)
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

proc fail {message} {
  puts "ECO-ERROR $message"
  exit 1
}

# SPARE KINDS
set spare_masters {
  inv INVx2 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI22x1
  ao AO22x1 xor XOR2x1 buf BUFx4 flop SDFHx1
}

# Names as the netlist writes them, or with the brackets escaped as in DEF.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no instance $name"
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  if {$slash < 1} {
    fail "$reference is not INSTANCE/PIN"
  }
  set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
  set pin [string range $reference [expr {$slash + 1}] end]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc find_net {reference} {
  set block [ord::get_db_block]
  if {[string match pin:* $reference]} {
    set net [[find_iterm [string range $reference 4 end]] getNet]
    if {$net eq "NULL"} {
      fail "$reference is on no net"
    }
    return $net
  }
  foreach form [list $reference [string map {[ \\[ ] \\]} $reference]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  fail "no net $reference (a new net needs a 'net' line first)"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHANGE LIST
# net NAME                    a new net
# gate LABEL KIND PIN=NET ... a function on the nearest free spare of KIND
# move INSTANCE/PIN NET       a load pin moved to another net
# loads NET NET               every load pin of the first net moved
# place INSTANCE X Y [ORIENT] a cell moved (um) or turned
# add NAME MASTER [X Y]       a cell added, placed or not (um)
# A NET is a net's name, or pin:INSTANCE/PIN for the net on that pin before
# the change. The last two change the base layers, which a metal-only change
# must not do; the proofs after the route refuse them.
set gates {}
set moves {}
set load_moves {}
set places {}
set adds {}
set new_nets {}
set stream [open $::env(ECO_CHANGES)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {$words eq ""} {
    continue
  }
  set words [lassign $words verb]
  switch -- $verb {
    net {
      if {[llength $words] != 1} { fail "line $number: net NAME" }
      lappend new_nets [lindex $words 0]
    }
    gate {
      if {[llength $words] < 3} { fail "line $number: gate LABEL KIND PIN=NET ..." }
      set pins {}
      foreach pair [lrange $words 2 end] {
        if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} { fail "line $number: $pair is not PIN=NET" }
        lappend pins $pin $net
      }
      lappend gates [list [lindex $words 0] [lindex $words 1] $pins $number]
    }
    move {
      if {[llength $words] != 2} { fail "line $number: move INSTANCE/PIN NET" }
      lappend moves $words
    }
    loads {
      if {[llength $words] != 2} { fail "line $number: loads NET NET" }
      lappend load_moves $words
    }
    place {
      if {[llength $words] ni {3 4}} { fail "line $number: place INSTANCE X Y \[ORIENT\]" }
      lappend places $words
    }
    add {
      if {[llength $words] ni {2 4}} { fail "line $number: add NAME MASTER \[X Y\]" }
      lappend adds $words
    }
    default {
      fail "line $number: unknown statement $verb"
    }
  }
}
close $stream

# NETS BEFORE THE CHANGE
# Every pin: reference is read before any pin moves.
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    fail "new net $name exists already"
  }
}
set resolved {}
foreach gate $gates {
  foreach {pin reference} [lindex $gate 2] {
    if {$reference ni $new_nets} {
      dict set resolved $reference [find_net $reference]
    }
  }
}
foreach load_move $load_moves {
  lassign $load_move source target
  set count 0
  foreach iterm [[find_net $source] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend moves [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $target]
      incr count
    }
  }
  if {$count == 0} {
    fail "net $source has no loads to move"
  }
}
foreach move $moves {
  find_iterm [lindex $move 0]
  if {[lindex $move 1] ni $new_nets} {
    dict set resolved [lindex $move 1] [find_net [lindex $move 1]]
  }
}
foreach name $new_nets {
  dict set resolved $name [odb::dbNet_create $block $name]
}

# FREE SPARES
# A spare is free while its output is open and its other pins, the clock
# aside, are on its group's tie net.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> group kind] || $kind eq "tie"} {
    continue
  }
  if {![dict exists $spare_masters $kind]
      || ![string match "[dict get $spare_masters $kind]_ASAP7_75t_*" [[$inst getMaster] getName]]} {
    fail "spare [$inst getName] is a [[$inst getMaster] getName]"
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set open 0 }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_g${group}_tie"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $kind $inst
  }
}
foreach kind [dict keys $spare_masters] {
  set count [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  puts "ECO free spares: $kind $count"
}

# SPARE CHOICE
# Each gate takes the free spare of its kind nearest to the middle of the
# pins that it joins: the drivers of its inputs, and the pins that its
# output reaches or that move onto that net. Gates are chosen in the order
# of the list, so a later gate also counts the spares already chosen.
set chosen {}
foreach gate $gates {
  lassign $gate label kind pins number
  if {![dict exists $spare_masters $kind]} {
    fail "line $number: no spare kind $kind"
  }
  set master [[ord::get_db] findMaster "[dict get $spare_masters $kind]_ASAP7_75t_L"]
  set points {}
  foreach {pin reference} $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      fail "line $number: [$master getName] has no pin $pin"
    }
    set output [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
    set net [dict get $resolved $reference]
    foreach iterm [$net getITerms] {
      if {!$output && ![$iterm isOutputSignal]} {
        continue
      }
      lappend points [centre [[$iterm getInst] getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend points [centre [$bterm getBBox]]
    }
    foreach move $moves {
      if {[lindex $move 1] eq $reference} {
        lappend points [centre [[[find_iterm [lindex $move 0]] getInst] getBBox]]
      }
    }
    foreach {other spare} $chosen {
      foreach {other_pin other_reference} [lindex $other 2] {
        if {$other_reference eq $reference} {
          lappend points [centre [$spare getBBox]]
        }
      }
    }
  }
  if {$points eq ""} {
    fail "line $number: gate $label joins no placed pin"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  set best NULL
  set best_distance 0
  if {[dict exists $free $kind]} {
    foreach spare [dict get $free $kind] {
      lassign [centre [$spare getBBox]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    fail "line $number: no free $kind spare left for gate $label"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  lappend chosen $gate $best
  lassign [$best getLocation] spare_x spare_y
  puts [format "ECO gate %s: %s %s at (%.3f %.3f) um, %.1f um from the middle of its %d pins" \
    $label $kind [$best getName] [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] \
    [expr {double($best_distance) / $dbu}] [llength $points]]
}

# EDITS
# Spares and tie nets keep dont_touch, which is lifted only while a pin
# changes. Every net that gains or loses a pin is torn up and routed again,
# the tie nets too, since their old wires still reach the pins that left.
proc reconnect {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $old
}

global_route -start_incremental
set touched {}
foreach {gate spare} $chosen {
  lassign $gate label kind pins number
  foreach {pin reference} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      fail "line $number: [[$spare getMaster] getName] has no signal pin $pin"
    }
    reconnect $iterm [dict get $resolved $reference]
  }
}
foreach move $moves {
  lassign $move reference target
  set old [reconnect [find_iterm $reference] [dict get $resolved $target]]
  puts "ECO move $reference: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $target"
}
foreach place $places {
  lassign $place name x y orient
  set inst [find_inst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus $status
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  puts "ECO place $name at ($x $y) um [$inst getOrient]"
}
foreach add $adds {
  lassign $add name master_name x y
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$x eq ""} {
    puts "ECO add $name ($master_name), not placed"
    continue
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  puts "ECO add $name ($master_name) at ($x $y) um"
}

# One driver a net, and a driver on every net that has loads.
dict for {name net} $touched {
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    fail "net $name has $drivers drivers and $loads loads after the change"
  }
}

set torn 0
dict for {name net} $touched {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
puts "ECO: [dict size $touched] nets changed, $torn torn up"
global_route -end_incremental

# ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $eco_dir/eco_drc.rpt -verbose 0
set report [open $eco_dir/eco_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
close $report
# The database is written even with violations left, so that the proofs
# after the final steps report the rest of what is wrong.
puts "ECO router violations: $violations"

set nets [open $eco_dir/nets.txt w]
puts $nets [join [lsort [dict keys $touched]] \n]
close $nets
write_db $::env(ECO_DB_OUT)
