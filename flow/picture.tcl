read_db $::env(PICTURE_DB)

# Cells are drawn only above a few pixels a cell, so the picture is taken large and scaled down after.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
