# SETUP REPAIR AT PLACEMENT
# The spine's long paths run between the slices' pin groups, the SRAM column
# and the edge ports, so cells are sized and buffered against the ideal clock
# before the cells are legalized. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# PORT BUFFERS
# Buffer removal in the repair can take out the buffer that stood between a
# port and its logic. Each port that now meets logic directly gets a buffer
# again, marked dont_touch so that later repairs leave it. Clock ports and
# outputs driven by tie cells need none.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength $iterms] == 1 && [string match BUF* [lindex $masters 0]]} continue
  if {[$bterm getIoType] eq "OUTPUT" && [llength [lsearch -all -glob $masters TIE*]]} continue

  set inner [odb::dbNet_create $block port_buffer_net_$added]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$added]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 964 "Port [$bterm getName] buffered again by port_buffer_$added."
  incr added
}
global_connect
utl::info FLW 965 "$added ports buffered again after the repair."
