# seg_top layout pictures

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the cells over their placement density, with the pins and without
# the power grid
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
