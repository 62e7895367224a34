# SLICES
# One master, four placements, each turned so that its pin edge faces the
# spine: north-west R0, north-east MY, south-west MX, south-east R180.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "lsc_index_slice"} {
    lappend slices $inst
  } else {
    lappend srams $inst
  }
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

set corners [dict create \
  0 [list 0 $spine_top R0] \
  1 [list [expr {$die_width - $slice_width}] $spine_top MY] \
  2 [list 0 0 MX] \
  3 [list [expr {$die_width - $slice_width}] 0 R180]]
foreach inst $slices {
  if {![regexp {u_slice([0-3])$} [$inst getName] -> index]} {
    utl::error FLW 941 "Slice instance [$inst getName] is not one of u_slice0 to u_slice3."
  }
  lassign [dict get $corners $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Every signal pin of a slice must sit on one of the top's M5 tracks.
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set off_track 0
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {(([$box xMin] + [$box xMax]) / 2 - $track_origin) % $track_step} {
      incr off_track
    }
  }
}
if {$off_track} {
  utl::error FLW 946 "$off_track slice pins lie off the top's M5 tracks."
}

# SPINE SRAMS
# The live-table pair's shared logic column stands halfway between the
# spine's centre and the east slices' pin groups, which leaves the spine's
# west half to the host ports and the crossbar. The west macro is mirrored
# so that both pin edges face the column. The staging pair stands against
# the east live-table macro's blank side, stacked about the spine's middle,
# its pins facing east to the cleaner and the AXI4 port.
set live {}
set staging {}
foreach inst $srams {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend live $inst }
    fakeram_256x64 { lappend staging $inst }
    default { utl::error FLW 942 "Unexpected macro [$inst getName] in the spine." }
  }
}
if {[llength $live] != 2 || [llength $staging] != 2} {
  utl::error FLW 943 "Expected two live-table and two staging SRAMs, found [llength $live] and [llength $staging]."
}
set live [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $live]
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]

set live_master [[lindex $live 0] getMaster]
set live_width [expr {double([$live_master getWidth]) / $dbu}]
set live_height [expr {double([$live_master getHeight]) / $dbu}]
set column 20.0
set column_middle [expr {(0.75 * $die_width) - (0.25 * $slice_width)}]
set live_bottom [expr {$spine_middle - $live_height / 2.0}]
set live_west [expr {$column_middle - $column / 2.0 - $live_width}]
set live_east [expr {$column_middle + $column / 2.0}]
place_macro -macro_name [[lindex $live 0] getName] -location [list $live_west $live_bottom] -orientation MY
place_macro -macro_name [[lindex $live 1] getName] -location [list $live_east $live_bottom] -orientation R0

set staging_master [[lindex $staging 0] getMaster]
set staging_width [expr {double([$staging_master getWidth]) / $dbu}]
set staging_height [expr {double([$staging_master getHeight]) / $dbu}]
set staging_west [expr {$live_east + $live_width + 2.0}]
place_macro -macro_name [[lindex $staging 0] getName] \
  -location [list $staging_west [expr {$spine_middle + 0.5}]] -orientation MY
place_macro -macro_name [[lindex $staging 1] getName] \
  -location [list $staging_west [expr {$spine_middle - 0.5 - $staging_height}]] -orientation MY

# The cleaner and the AXI4 port need rows east of the staging pair.
set east_strip [expr {$die_width - $staging_west - $staging_width}]
if {$east_strip < 16.0} {
  utl::error FLW 944 [format "Only %.1f um east of the staging SRAMs; the spine is too narrow." $east_strip]
}

foreach inst [concat $slices $srams] {
  $inst setPlacementStatus FIRM
}
