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
# removes buffers and can leave a register over the fanout limit)
repair_design
repair_timing -setup -setup_margin 0.0 -max_utilization 80
repair_design

# Capacitance and slew against the routed wires. With the SPEF loaded the
# resizer finds the misses but plans each repair on its own wire model
# (EST-0027), which puts the long frame-bank output nets under the limit:
# dout_q_s0[45] of channel 3 estimates 0.167 pF of wire and extracts 0.362.
# So this repair estimates every net with the signal wire capacitance
# scaled by the extracted-to-estimated ratio. The 25% capacitance margin
# covers the slow corner's scaling of the extraction and the antenna diodes
# that come after.
set eco_wire_cap_scale 2.2
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $eco_wire_cap_scale}]
estimate_parasitics -placement
repair_design -cap_margin 25 -slew_margin 20
report_check_types -max_capacitance -max_slew -max_fanout -violators > $stage_dir/eco_drv_estimate.rpt

# Setup and hold last, on the routed parasitics: the buffers of the drive
# repair slow some paths. Nets that kept their names keep their extracted
# wires, new nets take the stock wire model.
read_layer_rc
eco_read_spef $stage_dir/routed.spef
report_worst_slack -max
repair_timing -setup -setup_margin 0.02 -max_utilization 80
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
puts "eco: [mend_min_paths eco_hold_mend 3 40 0] delay cells on the misses left"
report_worst_slack -max
report_worst_slack -min

eco_commit eco
eco_antennas eco

save_checkpoint
