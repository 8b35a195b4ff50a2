# ============================================================================
# interfaces.tcl  Clocks and pad timing of the func and bist modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 11.574  [get_ports core_clk]
create_clock -name pix_clk  -period 23.148  [get_ports pix_clk]
create_clock -name rpt_clk  -period 23.148  [get_ports rpt_clk]
create_clock -name spi_sclk -period 100.000 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.3472 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6944 [get_clocks {pix_clk rpt_clk}]
set_clock_uncertainty -setup 3.0000 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.0500 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Pixel port, against the pix_clk pad
# ----------------------------------------------------------------------------
set pixel_inputs [get_ports {pix_data[*] pix_line_valid pix_frame_valid}]
set_input_delay -clock pix_clk -max 10.4 $pixel_inputs
set_input_delay -clock pix_clk -min 0.0  $pixel_inputs

# ----------------------------------------------------------------------------
# Report port, against the rpt_clk pad
# ----------------------------------------------------------------------------
set report_outputs [get_ports {rpt_data[*] rpt_valid}]
set_output_delay -clock rpt_clk -max 11.148 $report_outputs
set_output_delay -clock rpt_clk -min 0.0    $report_outputs

set_input_delay -clock rpt_clk -max 12.0 [get_ports rpt_ready]
set_input_delay -clock rpt_clk -min 2.0  [get_ports rpt_ready]

# ----------------------------------------------------------------------------
# SPI, against the spi_sclk pad
# ----------------------------------------------------------------------------
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0  $spi_inputs

set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Crossings between the asynchronous clocks
# ----------------------------------------------------------------------------
# Every crossing goes through a Gray-pointer FIFO or a toggle handshake with
# held data, so only a bound of one core_clk period is kept on the path, and
# the hold check between unrelated clocks is removed.
foreach launch {core_clk pix_clk rpt_clk spi_sclk} {
    foreach capture {core_clk pix_clk rpt_clk spi_sclk} {
        if {$launch eq $capture} continue
        set_max_delay 11.574 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, and bist_go passes a two-stage synchronizer, so both keep only
# the one-period bound.
set async_inputs [get_ports {rst_n bist_go}]
set_max_delay 11.574 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# irq, bist_done and bist_fail are levels that the host reads without a clock.
set level_outputs [get_ports {irq bist_done bist_fail}]
set_max_delay 11.574 -ignore_clock_latency -to $level_outputs
set_false_path -hold -to $level_outputs
