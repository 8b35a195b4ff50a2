# ============================================================================
# scan.tcl  Replace flip-flops by mux-D scan flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint floorplan

# Done ahead of the power grid, because scan_replace crashes on IHP once the
# grid is built. Chains are stitched by placement in a later stage.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Every register must now be the mux-D flop
set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $flop_cell} {
        incr plain
    } elseif {$master eq $scan_flop_cell} {
        incr scan
    }
}
puts "scan: $scan $scan_flop_cell, $plain $flop_cell left"
if {$plain > 0} {
    error "scan: $plain flops were not replaced"
}

save_checkpoint
