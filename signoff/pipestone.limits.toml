# Pipestone-DVP descent image velocimetry chip: limits of the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop on each core rail

# Corners: slow with OCV for setup, fast for hold, typical for power

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 11.574          # crossings and asynchronous inputs: one core_clk period

# Clocks: setup uncertainty 3% of the period, hold 50 ps

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 11.574             # 86.4 MHz
uncertainty_ns = [0.05, 0.3472]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 23.148             # 43.2 MHz
uncertainty_ns = [0.05, 0.6944]

[[timing.clock]]
name = "rpt_clk"
modes = ["func", "bist"]
period_ns = 23.148             # 43.2 MHz
uncertainty_ns = [0.05, 0.6944]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0              # 10 MHz
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz, every clock pad
uncertainty_ns = [0.05, 1.2]

# Pixel port, west: input delay from the pix_clk pad edge

[[timing.port]]
name = "pix_data*"
modes = ["func", "bist"]
input_ns = [0.0, 10.4]
against = "pin"

[[timing.port]]
name = "pix_line_valid"
modes = ["func", "bist"]
input_ns = [0.0, 10.4]
against = "pin"

[[timing.port]]
name = "pix_frame_valid"
modes = ["func", "bist"]
input_ns = [0.0, 10.4]
against = "pin"

# Report port, east: outputs valid 12 ns after the rpt_clk pad edge into 10 pF,
# ready held 2 ns after the edge and valid 12 ns after it

[[timing.port]]
name = "rpt_data*"
modes = ["func", "bist"]
output_ns = [0.0, 11.148]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rpt_valid"
modes = ["func", "bist"]
output_ns = [0.0, 11.148]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rpt_ready"
modes = ["func", "bist"]
input_ns = [2.0, 12.0]
against = "pin"

# SPI, south: inputs 40 ns after the spi_sclk pad edge, MISO 50 ns before it

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 50.0]
load_ff = 10000
against = "pin"

# Scan shift: chains in on pix_data[7:0], out on rpt_data[7:0]; tester
# inputs valid 12 ns after the clock pads, outputs strobed 12 ns before

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
against = "pin"

# Board drive on every input and load on every output (only outputs carry a load)

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

[routing]
top_layer = "TopMetal2"        # layers Metal1 to TopMetal2; bond pads are on TopMetal2
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                 # the GDS is filled

# Throughput: one template per 4,600 core cycles at 16 columns, 9,200 at 8

[[goal]]
figure = "template_cycles_x_columns"
value = "bench_template_cycles * bench_columns"
max = 73600

[[goal]]
figure = "bench_columns"
min = 8
max = 16

# Memory BIST: one March run over all eleven macros in under 50,000 cycles

[[goal]]
figure = "bench_bist_cycles"
max = 49999

# Outline: a square core at 53% starting utilization inside the 72-pad ring
# (3,022 um core, 3,764 um die at the frozen RTL)

[[goal]]
figure = "die_area_um2"
min = 14100000
max = 14250000
