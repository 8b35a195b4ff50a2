# ============================================================================
# shift_hold.tcl  Hold repair under the scan shift constraints
# ============================================================================
# The stages before repair hold in func mode. In shift mode the tester's
# inputs and the scan paths between flip-flops are timed against clock trees
# of their own insertion, so hold is repaired again here under
# constraints/shift.sdc, in a session of its own, on the stage's database.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/hold_mend.tcl

read_db $stage_dir/$::top_module.odb
read_libs
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
read_layer_rc
set_wire_rc -clock -layer Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

report_worst_slack -min
set shift_hold_margin 0.1
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization 75
puts "shift_hold: [mend_min_paths shift_hold_mend 3 40] delay cells on the misses left"
detailed_placement -max_displacement {1000 500}
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $stage_dir/shift_hold.rpt
set summary [open $stage_dir/shift_summary.rpt w]
puts $summary [format "shift_hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "shift_setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $summary
puts [exec cat $stage_dir/shift_summary.rpt]

save_checkpoint
