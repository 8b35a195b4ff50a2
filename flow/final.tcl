# ============================================================================
# final.tcl  Final database, DEF, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint fill
set ::clock_tree_built 1
read_constraints
read_layer_rc

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# Database and DEF go out ahead of extraction, which drops the router's
# patches
save_checkpoint
write_def $stage_dir/$top_module.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_*} $stage_dir/$top_module.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$top_module.spef
foreach corner $corner_names {
    read_spef -corner $corner $stage_dir/$top_module.spef
}

report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/drv.rpt

set summary [open $stage_dir/summary.rpt w]
puts $summary [format "setup_wns_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ns   %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ns    %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "design_area    [rsz::design_area]"
puts $summary [format "utilization    %.3f" [rsz::utilization]]
close $summary
puts [exec cat $stage_dir/summary.rpt]
