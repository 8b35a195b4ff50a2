# ============================================================================
# clock_insertion_bad.sdc  One clock for the clock insertion cases
# ============================================================================

create_clock -name core_clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3472 [get_clocks core_clk]
set_propagated_clock [all_clocks]

set_input_delay 0 -clock core_clk [get_ports {rst_n d}]
