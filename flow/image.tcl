# ============================================================================
# image.tcl  Picture of a checkpoint
# ============================================================================

read_db $::env(IMAGE_LAYOUT)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
