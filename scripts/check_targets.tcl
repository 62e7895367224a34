read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set dbu [$block getDbUnitsPerMicron]
set items $::env(ITEMS)
set faults {}
set notes {}
source [file dirname [info script]]/verdict.tcl

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# SLVT SHARE
# Every standard cell counts but taps, fillers and decaps, and each
# hardened block adds the cells that its own check counted.
if {"slvt" in $items} {
  set block_cells {}
  foreach file [expr {[info exists ::env(BLOCK_CELLS)] ? $::env(BLOCK_CELLS) : {}}] {
    set stream [open $file]
    lassign [read $stream] master block_total block_slvt
    close $stream
    dict set block_cells $master [list $block_total $block_slvt]
  }
  set total 0
  set slvt 0
  set flat_total 0
  set flat_slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $block_cells $name]} {
      lassign [dict get $block_cells $name] block_total block_slvt
      incr flat_total $block_total
      incr flat_slvt $block_slvt
      continue
    }
    if {![string match *_ASAP7_75t_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set stream [open $::env(OUT)/cells.txt w]
  puts $stream [list [$block getName] $total $slvt]
  close $stream
  set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
  lappend notes [format "slvt: %d of %d cells, %.1f%% (limit 32%%)" $slvt $total $share]
  if {$share > 32.0} {
    lappend faults [format "SLVT share %.1f%% is over 32%%" $share]
  }
  if {[dict size $block_cells]} {
    incr flat_total $total
    incr flat_slvt $slvt
    set flat_share [expr {100.0 * $flat_slvt / $flat_total}]
    lappend notes [format "slvt: %d of %d cells with the hardened blocks, %.1f%% (limit 32%%)" \
      $flat_slvt $flat_total $flat_share]
    if {$flat_share > 32.0} {
      lappend faults [format "SLVT share %.1f%% with the hardened blocks is over 32%%" $flat_share]
    }
  }
}

# PARTITIONS
# Two above the spine and two below, each facing it with its pin edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsc_index_slice"} {
    lappend partitions $inst
  }
}
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set north [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $partitions {expr {[[$inst getBBox] yMin] > $middle_y ? $inst : [continue]}}]]
set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $partitions {expr {[[$inst getBBox] yMin] > $middle_y ? [continue] : $inst}}]]
if {("channels" in $items || "pins" in $items) && ([llength $north] != 2 || [llength $south] != 2)} {
  lappend faults "[llength $north] partitions north of the spine and [llength $south] south, not two each"
  set items [lsearch -all -inline -not -regexp $items {^(channels|pins)$}]
}

# CHANNELS
# Between the partitions of a pair, and from each partition's spine edge to
# the nearest row or macro of the spine.
if {"channels" in $items} {
  foreach pair [list $north $south] side {north south} {
    lassign $pair west east
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend notes [format "channel between the %s partitions %.3f um (limit 12)" $side $gap]
    if {$gap > 12.0} {
      lappend faults [format "the %s channel is %.3f um, over 12" $side $gap]
    }
  }
  set spine_boxes {}
  foreach row [$block getRows] {
    lappend spine_boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $partitions} {
      lappend spine_boxes [$inst getBBox]
    }
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    set facing_north [expr {$inst in $south}]
    set nearest ""
    foreach other $spine_boxes {
      if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
      set gap [expr {$facing_north ? [$other yMin] - [$box yMax] : [$box yMin] - [$other yMax]}]
      if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
      }
    }
    if {$nearest eq ""} {
      lappend faults "nothing of the spine faces [$inst getName]"
      continue
    }
    lappend notes [format "gap from %s to the spine %.3f um" [$inst getName] [um $nearest]]
    if {[um $nearest] > 12.0} {
      lappend faults [format "the channel between %s and the spine is %.3f um, over 12" [$inst getName] [um $nearest]]
    }
  }
}

# PIN SIDES
# Host ports west, AXI4 and copy ports east, AXI4-Lite and test ports south,
# clk and rst_n west within 1 um of the spine's middle.
if {"pins" in $items} {
  set sides {
    west {lookup_* commit_* clk rst_n}
    east {m_axi_* copy_*}
    south {s_axil_* lite_clk lite_rst_n test_mode scan_enable scan_in* scan_out* bist_*}
  }
  set spine_middle [expr {([[[lindex $south 0] getBBox] yMax] + [[[lindex $north 0] getBBox] yMin]) / 2.0}]
  set counts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    set box [$bterm getBBox]
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" \
      : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    dict incr counts $side
    if {$expected eq ""} {
      lappend faults "port $name has no side in the specification"
    } elseif {$side ne $expected} {
      lappend faults "port $name is on the $side edge, not $expected"
    }
    if {$name in {clk rst_n}} {
      set offset [um [expr {([$box yMin] + [$box yMax]) / 2.0 - $spine_middle}]]
      lappend notes [format "%s %.3f um from the spine's middle" $name $offset]
      if {abs($offset) > 1.0} {
        lappend faults [format "%s is %.3f um from the spine's middle" $name $offset]
      }
    }
  }
  lappend notes "ports by edge: $counts"
  foreach inst $partitions {
    set box [$inst getBBox]
    set edge [expr {$inst in $north ? [$box yMin] : [$box yMax]}]
    set away 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {[$pin yMin] != $edge && [$pin yMax] != $edge} {
        incr away
      }
    }
    if {$away} {
      lappend faults "$away pins of [$inst getName] are off its spine edge"
    }
  }
  lappend notes "partition pins checked on the spine edge of [llength $partitions] partitions"
}

# ROUTING LAYERS
# Signal wires and vias up to MAX_SIGNAL_LAYER, supply wires up to
# MAX_SUPPLY_LAYER and on each of SUPPLY_LAYERS. A database without signal
# wires is not routed.
if {"layers" in $items} {
  set tech [ord::get_db_tech]
  set signal_top [[$tech findLayer $::env(MAX_SIGNAL_LAYER)] getRoutingLevel]
  set supply_top [[$tech findLayer $::env(MAX_SUPPLY_LAYER)] getRoutingLevel]
  set routed 0
  set high {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
        dict incr high [$layer getName]
        break
      }
    }
  }
  if {$routed == 0} {
    lappend faults "no signal wires in [file tail $::env(DB)]: signal layers not checked"
  } else {
    lappend notes "layers: $routed routed signal nets, limit $::env(MAX_SIGNAL_LAYER)"
    dict for {layer count} $high {
      lappend faults "$count signal nets reach $layer"
    }
  }
  set supply {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set supply [$layer getName] [$layer getRoutingLevel]
        }
      }
    }
  }
  lappend notes "layers: supply on [lsort [dict keys $supply]], limit $::env(MAX_SUPPLY_LAYER)"
  dict for {layer level} $supply {
    if {$level > $supply_top} {
      lappend faults "supply wires on $layer"
    }
  }
  foreach layer [expr {[info exists ::env(SUPPLY_LAYERS)] ? $::env(SUPPLY_LAYERS) : {}}] {
    if {![dict exists $supply $layer]} {
      lappend faults "no supply wires on $layer"
    }
  }
}

# SPARE CELLS
# Every group whole: its cells fixed and kept from repair, and each free
# cell with every input on the group's tie net but the flops' clocks and
# every output open. A cell whose output drives a net has been used by a
# metal-only ECO: it is named, and none of its inputs may be open. Every
# other placed cell lies within the reach of a group's centre, as wire runs
# (x plus y). SPARE_SETTINGS gives the reach.
if {"spares" in $items} {
  source $::env(SPARE_SETTINGS)
  set kinds {ao0 aoi0 buf0 buf1 flop0 flop1 inv0 inv1 nand0 nand1 nor0 nor1 oai0 tie0 xor0}
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_([a-z]+[0-9])$} [$inst getName] -> group kind]} continue
    dict lappend members $group $kind $inst
  }
  set centres {}
  set spare_cells 0
  set spare_area 0.0
  dict for {group list} $members {
    set found [lsort [dict keys $list]]
    if {$found ne $kinds} {
      lappend faults "spare group $group holds [join $found {, }]"
      continue
    }
    set tie_net [[[dict get $list tie0] findITerm L] getNet]
    set x_min ""
    foreach {kind inst} $list {
      incr spare_cells
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "spare [$inst getName] is not fixed and kept from repair"
      }
      set used ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "tie0"} {
          set used [[$iterm getNet] getName]
        }
      }
      if {$used ne ""} {
        lappend notes "spare [$inst getName] used: drives $used"
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "used spare [$inst getName] has pin [[$iterm getMTerm] getName] open"
          }
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "tie0" || $used ne ""} continue
        if {$pin eq "CLK"} {
          if {$net eq "NULL" || $net eq $tie_net} {
            lappend faults "spare [$inst getName] has no clock"
          }
        } elseif {[$iterm isInputSignal] && $net ne $tie_net} {
          lappend faults "spare [$inst getName] pin $pin is not on its tie net"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          lappend faults "spare [$inst getName] pin $pin drives [$net getName]"
        }
      }
      set box [$inst getBBox]
      if {$x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
      }
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    lappend centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  }

  # Groups in bins a reach wide, so that a cell looks only at its own bin
  # and the eight around it.
  set reach [expr {round($spare_reach * $dbu)}]
  set bins {}
  foreach centre $centres {
    lassign $centre x y
    dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $centre
  }
  set farthest 0
  set outside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$x / $reach + $dx}] [expr {$y / $reach + $dy}]]
        if {![dict exists $bins $key]} continue
        foreach centre [dict get $bins $key] {
          set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      incr outside
      if {$outside <= 10} {
        lappend faults [format "cell %s at (%.1f, %.1f) has no spare group within %.1f um" \
          [$inst getName] [um $x] [um $y] $spare_reach]
      }
      continue
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  lappend notes [format "spares: %d groups, %d cells, %.1f um2; farthest cell %.2f um from a group's centre (reach %.1f)" \
    [llength $centres] $spare_cells $spare_area [um $farthest] $spare_reach]
  if {$outside} {
    lappend faults "$outside cells have no spare group within $spare_reach um"
  }
  if {![llength $centres]} {
    lappend faults "no spare groups"
  }
}

# VERDICT
verdict "TARGETS CHECK" $notes $faults
