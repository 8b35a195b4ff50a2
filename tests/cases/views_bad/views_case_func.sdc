# ============================================================================
# views_case_func.sdc  Constraints of the views check case, func mode
# ============================================================================
create_clock -name clk -period 10.0 [get_ports {clk}]
set_input_delay 1.0000 -clock [get_clocks {clk}] [get_ports {a}]
set_output_delay 1.0000 -clock [get_clocks {clk}] [get_ports {y}]
set_false_path -from [get_ports {rst_n}]
