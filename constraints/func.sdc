# ============================================================================
# func.sdc  Functional mode
# ============================================================================

source constraints/interfaces.tcl

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Functional use holds both test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
