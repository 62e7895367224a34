# PINS BY EDGE
# Host ports on the west and memory ports on the east sit on M4 about the
# spine's middle, clk and rst_n at the middle of the west edge. The
# AXI4-Lite and test ports sit on M7 about the mouth of the south channel,
# lite_clk at its middle, and run north over the south slices on M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The bands are symmetric, so the spine's middle is the die's.
set spine_middle [expr {$die_height / 2.0}]
set slot 0.192

# Port names in the order given, bus bits from 0 up.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend found [list $bit $name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 950 "No port matches $pattern."
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# M7 straps of the supply grid, as pdn.tcl lays them (m7_pairs.tcl) over
# the slices' middles, the slices flush with the west and east edges. Over
# the south slices every layer below M7 is closed, so an M7 pin in a routing
# cell that a strap crosses has no way out, and one near a slice's edge is
# led sideways into the closed layers. The south rows skip slots within
# 0.75 um of a strap and 2 um of a slice edge. Their nets run at twice the
# M7 width and spacing (route_layers.tcl), and at six tracks apart two of
# them over the south-east slice could only swap columns on the closed M6
# (global route overflow 2), so the pins stand eight M7 tracks apart.
source $::env(FLOW_ROOT)/flow/hadleigh_lsc/m7_pairs.tcl
set m7_slot 0.512
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsc_index_slice"} {
    set slice_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  }
}
lassign [m7_pairs [expr {$slice_width / 2.0}] [expr {$die_width - $slice_width / 2.0}]] m7_pitch m7_offset
set ::m7_blocked {}
for {set centre $m7_offset} {$centre < $die_width} {set centre [expr {$centre + $m7_pitch}]} {
  foreach strap [list $centre [expr {$centre + $::m7_width + $::m7_spacing}]] {
    lappend ::m7_blocked [list [expr {$strap - $::m7_width / 2.0 - 0.75}] [expr {$strap + $::m7_width / 2.0 + 0.75}]]
  }
}
foreach edge [list $slice_width [expr {$die_width - $slice_width}]] {
  lappend ::m7_blocked [list [expr {$edge - 2.0}] [expr {$edge + 2.0}]]
}

proc clear_slot {at step} {
  foreach strap $::m7_blocked {
    lassign $strap low high
    if {$at >= $low && $at <= $high} {
      return [clear_slot [expr {$at + $step}] $step]
    }
  }
  return $at
}

# A row of pins on one edge, from a start along the edge, one slot apart.
proc pin_row {names layer edge start step} {
  set block [ord::get_db_block]
  set east [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set at $start
  foreach name $names {
    if {$layer eq "M7"} {
      set at [clear_slot $at $step]
    }
    switch $edge {
      west { set location [list 0 $at] }
      east { set location [list $east $at] }
      south { set location [list $at 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
  return $at
}

# WEST: host ports
set lookup [ports {lookup_req_valid lookup_req_ready lookup_req_tag* lookup_req_data*
  lookup_rsp_valid lookup_rsp_tag* lookup_rsp_data*}]
set commit [ports {commit_req_valid commit_req_ready commit_req_tag* commit_req_data*
  commit_rsp_valid commit_rsp_tag* commit_rsp_data*}]
pin_row clk M4 west $spine_middle $slot
pin_row rst_n M4 west [expr {$spine_middle - $slot}] $slot
pin_row $lookup M4 west [expr {$spine_middle + 2 * $slot}] $slot
pin_row $commit M4 west [expr {$spine_middle - 2 * $slot}] -$slot

# EAST: AXI4 master and copy descriptors
set memory [ports {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r* copy_*}]
pin_row $memory M4 east [expr {$spine_middle - [llength $memory] * $slot / 2.0}] $slot

# SOUTH: AXI4-Lite, lite clock and test ports
set middle [expr {$die_width / 2.0}]
set lite_west [ports {s_axil_aw* s_axil_w* s_axil_b*}]
set lite_east [ports {s_axil_ar* s_axil_r*}]
set test_west [ports {scan_in* test_mode scan_enable bist_enable}]
set test_east [ports {bist_done bist_fail scan_out*}]
pin_row lite_clk M7 south $middle $slot
pin_row lite_rst_n M7 south [expr {$middle + $slot}] $slot
set west_end [pin_row [lreverse $lite_west] M7 south [expr {$middle - $m7_slot}] -$m7_slot]
set east_end [pin_row $lite_east M7 south [expr {$middle + $slot + $m7_slot}] $m7_slot]
pin_row [lreverse $test_west] M7 south $west_end -$m7_slot
pin_row $test_east M7 south $east_end $m7_slot
