# ============================================================================
# eco_shift.tcl  Hold repair on the routed database, shift mode
# ============================================================================
# The second ECO session, on the database that eco.tcl wrote: hold and
# removal under constraints/shift.sdc with the extracted wires, in a session
# of its own so that no func exception hides a shift path.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/hold_mend.tcl

read_db $stage_dir/$::top_module.odb
read_libs
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
read_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

eco_read_spef $stage_dir/eco.spef
report_worst_slack -max
report_worst_slack -min

eco_begin
set shift_hold_margin 0.05
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization 80
puts "eco_shift: [mend_min_paths eco_shift_mend 3 40 0] delay cells on the misses left"

if {[eco_commit eco_shift] > 0} {
    eco_antennas eco_shift
}

save_checkpoint
