# ============================================================================
# layout_image.tcl : small picture of a placed level
# ============================================================================

read_db $::env(IMAGE_IN)

save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
