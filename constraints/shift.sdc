# ============================================================================
# shift.sdc  Scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives every clock pad in phase at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pix_clk  -period 40.0 [get_ports pix_clk]
create_clock -name rpt_clk  -period 40.0 [get_ports rpt_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Shift holds test mode and scan enable high for the whole mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Tester timing, against the core_clk pad
# ----------------------------------------------------------------------------
set tester_inputs [get_ports {rst_n pix_data[*] pix_line_valid pix_frame_valid rpt_ready spi_mosi spi_cs_n bist_go}]

set_input_delay  -clock core_clk -max 12.0 $tester_inputs
set_input_delay  -clock core_clk -min 0.0  $tester_inputs
set_output_delay -clock core_clk -max 12.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]
