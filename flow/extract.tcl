# ============================================================================
# extract.tcl  Parasitics of a routed database, in a session of its own
# ============================================================================
# Extraction rewrites the routed wires in memory (it drops the router's
# patches), and the detailed router then refuses to read some of them back
# (DRT-1010, a non-orthogonal wire). The ECO sessions therefore read a SPEF
# written here and never extract their own database.
#
# EXTRACT_ODB names the database and EXTRACT_SPEF the output. The extraction
# rules hold one process corner; sign-off scales it by its own RC corners.

source $::env(FLOW_DIR)/common.tcl

read_db $::env(EXTRACT_ODB)
read_libs
read_layer_rc

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
