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

# ----------------------------------------------------------------------------
# Crossings between the clock domains
# ----------------------------------------------------------------------------
# In func mode the four clocks are asynchronous and every crossing passes a
# Gray-pointer FIFO, a toggle handshake with held data, or a two-stage
# synchronizer (constraints/interfaces.tcl). In shift mode the tester drives
# the clock pads in phase, so the timer would check those functional
# crossings as synchronous paths across trees of different insertion. They
# end on the D pins of scan flip-flops, which scan_en deselects in this mode
# (next state SCE ? SCD : D), so they keep the func mode's bound of one
# core_clk period and lose the hold check. The chains' own crossings, from a
# lockup latch into the next domain, end on SCD pins and keep every check.
set shift_clocks {core_clk pix_clk rpt_clk spi_sclk}
foreach capture $shift_clocks {
    set crossing_ends {}
    foreach pin [all_registers -clock [get_clocks $capture] -edge_triggered -data_pins] {
        if {[string match */D [get_full_name $pin]]} {
            lappend crossing_ends $pin
        }
    }
    foreach launch $shift_clocks {
        if {$launch eq $capture} continue
        set_max_delay 11.574 -ignore_clock_latency -from [get_clocks $launch] -to $crossing_ends
        set_false_path -hold -from [get_clocks $launch] -to $crossing_ends
    }
}
