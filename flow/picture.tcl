read_db $::env(BUILD_DIR)/final.odb

# The tool takes one display option here: the supply wires are hidden.
save_image -width 1200 -display_option {Nets/Power false} $::env(PICTURE)
