read_db $::env(IMAGE_DB)

# Supply straps on M9 cover the whole block, so they are hidden. Standard
# cells are too small to draw at this size, so the placement density map
# shows where they lie.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(IMAGE_FILE)
