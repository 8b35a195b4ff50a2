# ============================================================================
# fill.tcl  Filler cells in the empty row sites
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint recheck

# Plain fillers only: the kit's decap cells break rule M1.b beside routed
# Metal1.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

save_checkpoint
