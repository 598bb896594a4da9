# seg_port routed layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the wires over the cells, without the power grid and the fill, at
# a width that keeps the picture small
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
