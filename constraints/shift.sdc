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
# Tester timing, each port against the clock pad of its own domain
# ----------------------------------------------------------------------------
set pixel_inputs [get_ports {pix_data[*] pix_line_valid pix_frame_valid}]
set_input_delay  -clock pix_clk  -max 12.0 $pixel_inputs
set_input_delay  -clock pix_clk  -min 0.0  $pixel_inputs

set report_outputs [get_ports {rpt_data[*] rpt_valid}]
set_output_delay -clock rpt_clk  -max 12.0 $report_outputs
set_output_delay -clock rpt_clk  -min 0.0  $report_outputs
set_input_delay  -clock rpt_clk  -max 12.0 [get_ports rpt_ready]
set_input_delay  -clock rpt_clk  -min 0.0  [get_ports rpt_ready]

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_sclk -max 12.0 $spi_inputs
set_input_delay  -clock spi_sclk -min 0.0  $spi_inputs
set_output_delay -clock spi_sclk -max 12.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

set core_inputs [get_ports {rst_n bist_go}]
set_input_delay  -clock core_clk -max 12.0 $core_inputs
set_input_delay  -clock core_clk -min 0.0  $core_inputs
set core_outputs [get_ports {irq bist_done bist_fail}]
set_output_delay -clock core_clk -max 12.0 $core_outputs
set_output_delay -clock core_clk -min 0.0  $core_outputs
