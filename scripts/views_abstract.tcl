read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(VIEW_DIR)
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# Taps, fill and decaps have no signal pins and stay out of the plain
# netlist. The one with supplies keeps them, since they carry supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd $out/$name.pg.v

# ABSTRACT
set lef $out/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

# SUPPLY PINS
# The abstract takes the supply pins that the grid made. Where they are not
# all on the level's supply layer (the top's grid makes none, and only the
# straps' ends at the die edge remain), the straps on that layer become the
# pins.
proc microns {value} {
  string trimright [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0] .
}

set layer $::env(VIEW_SUPPLY_LAYER)
set stream [open $lef]
set text [read $stream]
close $stream
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set net_name [$net getName]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] eq [list $layer]} continue

  set port "    PORT\n      LAYER $layer ;\n"
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      append port "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;\n"
      incr count
    }
  }
  if {!$count} {
    puts stderr "VIEWS: $net_name has no strap on $layer to take as its pin."
    exit 1
  }
  append port "    END\n"
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  set pin "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n$port  END $net_name\n"
  if {![regsub "  PIN $net_name\n.*?\n  END $net_name\n" $text $pin text]} {
    puts stderr "VIEWS: the abstract has no pin $net_name."
    exit 1
  }
  puts "VIEWS: $net_name pins are $count straps on $layer, in place of the grid's pins on [lsort [dict keys $layers]]"
}
set stream [open $lef w]
puts -nonewline $stream $text
close $stream
