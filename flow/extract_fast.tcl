# ============================================================================
# extract_fast.tcl  Fast-corner parasitics of a routed database
# ============================================================================
# The capacitance of the kit's nominal rules times 0.88 with the resistance
# unchanged, as sign-off and the views take the fast RC corner. Written in a
# session of its own for the reason given in extract.tcl.

source $::env(FLOW_DIR)/common.tcl

read_db $::env(EXTRACT_ODB)
read_libs
read_layer_rc

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(EXTRACT_SPEF)
