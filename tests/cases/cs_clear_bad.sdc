# ============================================================================
# cs_clear_bad.sdc  SPI clock and port windows for the clear cases
# ============================================================================

create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0  [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sclk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0  [get_ports {spi_cs_n spi_mosi}]

# rst_n is asynchronous, as on the chip
set_false_path -hold -from [get_ports rst_n]
