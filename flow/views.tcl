# ============================================================================
# views.tcl  Abstract, timing model, netlist, SPEF and SDC views
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set final_dir $build_dir/final
read_db $final_dir/$top_module.odb

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own: with several corners
# loaded, a model takes the slow clock-to-output at the fast corner too.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    read_spef $final_dir/$top_module.spef
    write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
        $stage_dir/${top_module}_$corner.lib
    exit
}

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

read_libs
write_abstract_lef -bloat_occupied_layers $stage_dir/$top_module.lef
file copy -force $final_dir/$top_module.v    $stage_dir/$top_module.v
file copy -force $final_dir/$top_module.spef $stage_dir/$top_module.spef
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
write_sdc -no_timestamp $stage_dir/$top_module.sdc
