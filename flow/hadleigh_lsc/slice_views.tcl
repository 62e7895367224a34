# SLICE VIEWS
# One session for each corner, so that a view gets that corner's own delays.
# The ports carry no driving cell, which would otherwise add its delay to
# every arc. Before the slice's clock tree the clock is ideal, as at the top;
# behind a tree it is propagated, so the view carries the slice's own
# insertion delay, to which the top balances its sinks.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

create_clock -name clk -period 1111 [get_ports clk]
set_load 6 [all_outputs]
set tree 0
foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    set tree 1
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -library_name lsc_index_slice_$corner -cell_name lsc_index_slice \
  $out/lsc_index_slice_$corner.lib

# ABSTRACT
# The slice routes M1 to M6 wherever it likes, so the abstract closes those
# layers over the whole outline, whatever the database holds so far. On M5 a
# strip along the pin edge stays open below the first row, so that the top's
# wires can reach the pins.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set left $width
  set right 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set left [expr {min($left, double([$box xMin]) / $dbu)}]
    set right [expr {max($right, double([$box xMax]) / $dbu)}]
  }
  set left [expr {$left - 0.5}]
  set right [expr {$right + 0.5}]
  set strip [expr {$core_bottom - 0.1}]

  set lef $out/lsc_index_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set obstructions "  OBS\n"
  foreach name {M1 M2 M3 M4 M6} {
    append obstructions [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $name $width $height]
  }
  append obstructions [format "    LAYER M5 ;\n      RECT 0 %.3f %.3f %.3f ;\n" $strip $width $height]
  append obstructions [format "      RECT 0 0 %.3f %.3f ;\n" $left $strip]
  append obstructions [format "      RECT %.3f 0 %.3f %.3f ;\n" $right $width $strip]
  append obstructions "  END\n"
  regsub {  OBS\n.*?\n  END\n} $text $obstructions text
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
}
