# OUTER STRIP
# The slice's own abstract closes M1 to M6 over its whole outline. Over the
# south slices that leaves the top's south pins no horizontal track at all,
# and the global route overflows there. The routed slice holds no metal
# between its last row and its outer edge, so the top's abstract opens that
# strip on M1 to M6, 0.24 um clear of the last row. The strip stays closed
# if any wire of the slice's DEF reaches into it.
set clearance 0.24

set stream [open $::env(ABSTRACT_DEF)]
set dbu 1000
set in_wiring 0
set rows {}
set highest 0
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> dbu]} continue
  if {[regexp {^ROW \S+ \S+ [0-9]+ ([0-9]+) } $line -> y]} {
    dict set rows $y 1
    continue
  }
  if {[regexp {^(SPECIALNETS|NETS) } $line]} {
    set in_wiring 1
  } elseif {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set in_wiring 0
  }
  if {!$in_wiring} continue
  foreach {match y} [regexp -all -inline {\(\s*-?[0-9*]+\s+([0-9]+)} $line] {
    set highest [expr {max($highest, $y)}]
  }
}
close $stream

set origins [lsort -integer [dict keys $rows]]
set row_top [lindex $origins end]
set row_height [expr {$row_top - [lindex $origins end-1]}]
set strip_low [expr {double($row_top + $row_height) / $dbu + $clearance}]
set metal_top [expr {double($highest) / $dbu}]

set stream [open $::env(ABSTRACT_IN)]
set text [read $stream]
close $stream
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  puts stderr "No SIZE in $::env(ABSTRACT_IN)."
  exit 1
}
if {$metal_top >= $strip_low} {
  puts stderr [format "The slice has metal at %.3f um, above %.3f um: no strip opened." $metal_top $strip_low]
  exit 1
}

set opened 0
foreach layer {M1 M2 M3 M4 M5 M6} {
  set closed [format "    LAYER %s ;\n     RECT  0 0 %s %s ;" $layer $width $height]
  set open [format "    LAYER %s ;\n     RECT  0 0 %s %.3f ;" $layer $width $strip_low]
  incr opened [regsub $closed $text $open text]
}
if {$opened != 6} {
  puts stderr "Only $opened of the six obstructions M1 to M6 matched in $::env(ABSTRACT_IN)."
  exit 1
}

set stream [open $::env(ABSTRACT_OUT) w]
puts -nonewline $stream $text
close $stream
puts [format "Outer strip from %.3f to %s um open on M1 to M6; the slice's highest wire is at %.3f um." \
  $strip_low $height $metal_top]
