read_db $::env(IMAGE_DB)

# Supply straps on M9 cover the whole block, so they are hidden and the
# macros, cells and signal wires show.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
