foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# every cell drawn, no supply nets or pins
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} -display_option {{Misc/Detailed view} true} $::env(IMAGE_FILE)
