# seg_top routed layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the signal and clock wires over the cells and macros, without the
# power grid and the fill
save_image -width 560 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
