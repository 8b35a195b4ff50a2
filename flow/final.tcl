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

# ----------------------------------------------------------------------------
# spi_cs_n through the transfer clear
# ----------------------------------------------------------------------------

# spi_cs_n clears the SPI counter and shift register asynchronously, and their
# clear-to-Q arcs reach the held registers at the same spi_sclk edge. The
# timer leaves these arcs out, so they are enabled for this report alone,
# after every other result is written.
set cs_port [get_ports spi_cs_n]
set transfer_clear {}
foreach pin [get_fanout -from $cs_port -endpoints_only -flat] {
    foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] eq "Reg Set/Clr"} {
            lappend transfer_clear $pin
            break
        }
    }
}
set transfer_registers [get_cells -of_objects $transfer_clear]
set held_data {}
foreach pin [all_registers -clock spi_sclk -data_pins] {
    if {[lsearch -exact $transfer_registers [get_cells -of_objects $pin]] < 0} {
        lappend held_data $pin
    }
}

set sta_preset_clear_arcs_enabled 1
file delete $stage_dir/cs_clear.rpt
if {[llength $transfer_clear] == 0 || [llength $held_data] == 0} {
    puts "cs_clear: no clear pin or held register behind spi_cs_n"
} else {
    foreach corner $corner_names {
        set worst [lindex [find_timing_paths -from $cs_port -through $transfer_clear -to $held_data \
                               -path_delay min -corner $corner -sort_by_slack] 0]
        if {$worst eq ""} {
            puts "cs_clear $corner: no path"
            continue
        }
        puts [format "cs_clear %-4s slack %.3f ns at %s" $corner [get_property $worst slack] \
                  [get_full_name [get_property $worst endpoint]]]
        report_checks -from $cs_port -through $transfer_clear -to $held_data -path_delay min \
            -corner $corner -fields {input_pin slew cap} -digits 3 >> $stage_dir/cs_clear.rpt
        report_checks -from $cs_port -through $transfer_clear -to $held_data -path_delay min \
            -corner $corner -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
            >> $stage_dir/cs_clear.rpt
    }
}
set sta_preset_clear_arcs_enabled 0
