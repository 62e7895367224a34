# PIN GROUP
# The slice master is placed R0 as the north-west instance, so its spine side
# is the south edge. All pins sit in one group at the middle of that edge,
# the clock exactly at the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq "clk"} continue
  lappend pins [$bterm getName]
}

# Four M5 tracks a pin leave room for the top's wires to reach each one.
set pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set half_width [expr {[llength $pins] * 4 * $pitch / 2.0}]
set_io_pin_constraint -pin_names $pins -region \
  bottom:[format %.3f [expr {$middle - $half_width}]]-[format %.3f [expr {$middle + $half_width}]]

# The clock pin goes on the M5 track nearest the middle.
set clock_x ""
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  if {$clock_x eq "" || abs($x - $middle * $dbu) < abs($clock_x - $middle * $dbu)} {
    set clock_x $x
  }
}
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.084} \
  -location [list [expr {$clock_x / double($dbu)}] [expr {[$die yMin] / double($dbu) + 0.042}]]
