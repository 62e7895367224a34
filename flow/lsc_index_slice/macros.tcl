# SRAM PLACEMENT
# A lookup reads the four ways of one bank in the same cycle and compares
# their tags into one hit-and-way register, so each bank's ways take one half
# of the slice: ways 0 and 1 in the west column, ways 2 and 3 in the east,
# facing the bank's compare logic between them. Bank 0 takes the south half,
# next to the pins, and bank 1 the north half. The west column is mirrored so
# that every macro's pin edge faces the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Stacked SRAMs stand two M4 tracks apart. Their lowest pin (rd_out[0]) lies
# 48 nm above the edge, and M4 wants 72 nm between a wide shape and any
# other, so abutting SRAMs leave that pin no legal access, and one track
# between them puts their obstructions too close.
set gap [expr {2.0 * [[[ord::get_db_tech] findLayer M4] getPitch] / $dbu}]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} continue
  if {![regexp {u_sram_b([0-9]+)_w([0-9]+)} [$inst getName] -> bank way]} {
    utl::error FLW 901 "Macro [$inst getName] has no bank and way in its name."
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set row [expr {2 * $bank + $way % 2}]
  set y [expr {$core_bottom + $row * ($height + $gap)}]
  if {$way < 2} {
    set x $core_left
    set orient MY
  } else {
    set x [expr {$core_right - $width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr placed
}
if {$placed != 8} {
  utl::error FLW 902 "Expected eight SRAMs in the slice, found $placed."
}
