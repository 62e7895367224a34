# M7 PAIRS OVER THE SLICES
# A VSS and VDD pair stands over the middle of every slice: the pitch
# divides the distance between the west and east slices' middles into steps
# near 10.7 um, and the pattern starts from the west one. The offset is the
# centre of the first VSS strap.
set ::m7_width 0.544
set ::m7_spacing 0.256

proc m7_pairs {west east} {
  set pitch [expr {($east - $west) / round(($east - $west) / 10.7)}]
  set offset [expr {fmod($west - ($::m7_width + $::m7_spacing) / 2.0, $pitch)}]
  return [list $pitch $offset]
}
