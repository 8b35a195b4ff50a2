# ============================================================================
# eco.tcl  Incremental timing repair on the routed database, func mode
# ============================================================================
# The first of the two ECO sessions: slew, capacitance, fanout, setup and
# hold under the func constraints on the extracted routed chip. The second,
# eco_shift.tcl, repairs hold under the shift constraints.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/hold_mend.tcl

load_checkpoint route
set ::clock_tree_built 1
read_constraints
read_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

eco_read_spef $stage_dir/routed.spef
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

eco_begin

# Slew, capacitance and fanout first, again after setup repair (which
# removes buffers and can leave a register over the fanout limit), then hold
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin 0.0 -max_utilization 80
repair_design
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
puts "eco: [mend_min_paths eco_hold_mend 3 40 0] delay cells on the misses left"

eco_commit eco
eco_antennas eco

save_checkpoint
