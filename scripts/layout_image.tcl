# A picture of a placed DEF, supply wires hidden. Environment: LEFS, DEF, IMAGE.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
