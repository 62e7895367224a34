# A picture of a placed DEF, supply wires hidden. Environment: LEFS, DEF, IMAGE,
# and RESOLUTION in um a pixel (0.25 if unset).
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
