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

# EXTRACTED SLACK
# The level's settings give the floors below which a repair starts, and the
# margins that the repair aims at.
source $::env(ECO_SETTINGS)
set eco_dir $::env(ECO_DIR)

define_process_corner -ext_model_index 0 X

proc extracted_slack {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

lassign [extracted_slack $eco_dir/before.spef] setup hold
puts [format "ECO before: setup %.1f ps (slow), hold %.1f ps (fast)" $setup $hold]

# REPAIR AND ROUTE
# Only new and resized cells may move. Every other cell is locked around the
# placement, and the wires of each net that touches a changed cell are torn
# up so that the router joins them again.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $places
}

proc route_changes {before eco_dir} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set torn 0
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr torn
      }
    }
  }
  puts "ECO: [llength $changed] cells new or changed, $torn nets torn up"
  global_route -end_incremental

  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $eco_dir/eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $eco_dir/eco_drc.rpt]]]]
  if {$violations > 0} {
    puts "ECO-ERROR $violations router violations after the ECO"
    exit 1
  }
}

if {$setup < $setup_floor || $hold < $hold_floor} {
  set before [cell_places]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  route_changes $before $eco_dir
  lassign [extracted_slack $eco_dir/after.spef] setup hold
  puts [format "ECO after: setup %.1f ps (slow), hold %.1f ps (fast)" $setup $hold]
} else {
  puts "ECO: no timing repair"
}

# CLOCK SIZES
# A level's settings may also resize clock buffers by the extracted arrivals
# (eco_clock_sizes gives instance and master pairs, eco_clock_spread the
# spread that they are to narrow). The router rejoins each resized buffer's
# nets, and a rerouted trunk net can come out slower than the one it
# replaced, so the sizes are kept only where the extracted spread narrows
# and the slack stays above the floors.
write_db $eco_dir/timing.odb
set clock_sizes {}
if {[info procs eco_clock_sizes] ne ""} {
  set clock_sizes [eco_clock_sizes]
}
if {[llength $clock_sizes]} {
  set spread_before [eco_clock_spread]
  set before [cell_places]
  remove_fillers
  global_route -start_incremental
  foreach {inst master} $clock_sizes {
    $inst swapMaster $master
  }
  route_changes $before $eco_dir
  lassign [extracted_slack $eco_dir/clock.spef] clock_setup clock_hold
  set spread_after [eco_clock_spread]
  puts [format "ECO clock spread: %.1f ps before the sizes, %.1f ps after; setup %.1f ps, hold %.1f ps" \
    $spread_before $spread_after $clock_setup $clock_hold]
  if {$spread_after < $spread_before - 0.5 && $clock_setup >= $setup_floor && $clock_hold >= $hold_floor} {
    puts "ECO: clock sizes kept"
    write_db $::env(ECO_DB_OUT)
    exit 0
  }
  puts "ECO: clock sizes left out"
}
file copy -force $eco_dir/timing.odb $::env(ECO_DB_OUT)
