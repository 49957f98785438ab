foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells as plain boxes, no supply nets
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} -display_option {{Misc/Detailed view} false} $::env(IMAGE_FILE)
