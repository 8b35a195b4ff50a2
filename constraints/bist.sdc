# ============================================================================
# bist.sdc  Memory BIST mode
# ============================================================================

# The March run uses core_clk at its functional period, and the other clocks
# keep running as in functional use. The BIST pins of the SRAMs have their own
# setup arcs, which are timed in this mode as in func.
source constraints/interfaces.tcl

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# BIST runs with both test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
