read_db $::env(TOP_ODB)

# The supply mesh would hide everything below it.
save_image -resolution 0.4 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TOP_IMAGE)
