# ==============================================================================
# layout_image.tcl  Picture of a stage database, straps hidden
# ==============================================================================

read_db $::env(IMAGE_DB)
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
