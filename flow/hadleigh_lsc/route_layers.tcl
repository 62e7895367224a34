# LAYER ADJUSTMENT
# The SRAMs close M1 to M4 and the slices M1 to M6, so the spine's east-west
# wires crowd into the margins under the live-table pair. The global route
# counts every track, against the platform's 75%, because the detailed
# router fills them without a violation and a reserve left a few cells
# there one track over.
set_global_routing_layer_adjustment M2-M7 0.0

# SOUTH PORT NETS
# The AXI4-Lite and test ports on the south edge reach the spine over a
# slice, about 172 um of M7 with no row for a buffer on the way. Drawn at
# the layer's own width, the farthest reached their first buffer with
# 325 ps of slew against the 320 ps allowed, so they run at twice the width
# and spacing on M7.
create_ndr -name south_port -width {M7 *2} -spacing {M7 *2}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0 && [[$box getTechLayer] getName] eq "M7"} {
        assign_ndr -ndr south_port -net [[$bterm getNet] getName]
      }
    }
  }
}
