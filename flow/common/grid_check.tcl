# SUPPLY GRID
# Every placed cell, tap and macro must reach the supply pins of its net.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
