# ============================================================================
# targets.tcl  Floorplan and scan targets held by the floorplan check
# ============================================================================

set utilization_limit  0.62
set grid_layers        {Metal1 Metal5 TopMetal1 TopMetal2}
set scan_chains        8
set scan_balance       0.05
