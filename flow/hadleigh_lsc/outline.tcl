# DIE OUTLINE
# Three bands: two slices above the spine and two below, each pair split by
# a channel and flush with the west and east edges. The slice's abstract sets
# the band height and half the width; the live-table SRAMs set the spine's
# height. The core is the whole die, and the slices and SRAMs cut its rows.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set slices {}
set spine_macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "lsc_index_slice"} {
    lappend slices $inst
  } else {
    set spine_macro_height [expr {max($spine_macro_height, double([$master getHeight]) / $dbu)}]
  }
}
if {[llength $slices] != 4} {
  utl::error FLW 940 "Expected four lsc_index_slice instances, found [llength $slices]."
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# The channel is a whole number of sites, at least 10 um. The east slices
# are mirrored, so their M5 pins land on the top's M5 tracks only when the
# die width less twice the tracks' offset is a whole number of pitches; the
# channel grows by a site at a time until it is. The platform's track script
# starts M5 at 12 nm.
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set m5_offset [expr {round(0.012 * $dbu)}]
set site_dbu [$site getWidth]
set slice_width_dbu [$slice_master getWidth]
set channel_dbu [expr {int(ceil(10.0 * $dbu / $site_dbu)) * $site_dbu}]
while {(2 * $slice_width_dbu + $channel_dbu - 2 * $m5_offset) % $m5_pitch != 0} {
  incr channel_dbu $site_dbu
}
set channel [expr {double($channel_dbu) / $dbu}]
if {$channel > 12.0} {
  utl::error FLW 945 [format "A channel of %.3f um is over the 12 um allowed." $channel]
}

# The spine keeps a margin above and below the live-table SRAMs for the
# registers beside each slice's pins and for the slice buses that run along it.
set spine_margin 12.0
set spine_rows [expr {int(ceil(($spine_macro_height + 2 * $spine_margin) / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]

set die_width [expr {2 * $slice_width + $channel}]
set die_height [expr {2 * $slice_height + $spine_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Die %.3f x %.3f um: slices %.3f x %.3f, channel %.3f, spine %.3f high" \
  $die_width $die_height $slice_width $slice_height $channel $spine_height]
