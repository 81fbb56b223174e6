# Picture of the placed core: macros and cells, without the power grid
read_db $::env(PLACED_DB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/* false} $::env(IMAGE_FILE)
