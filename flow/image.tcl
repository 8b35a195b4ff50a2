# ============================================================================
# image.tcl  Picture of a checkpoint
# ============================================================================

read_db $::env(IMAGE_LAYOUT)

# Cells are below a pixel at this scale, so the placement density map shows them
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE_FILE)
