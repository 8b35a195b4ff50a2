# ============================================================================
# pipestone.toml  Sign-off configuration of the chip level
# ============================================================================

include = "signoff/pipestone.limits.toml"
design  = "design.json"

# Every tool's time-out at eight times the command's own. Patience 100 was
# tried in the whole run signoff-closure and did not change the comparison
# with the RTL (signoff/pending).
patience = 8

[files]
synth = "build/flow/synth/pipestone.v"
odb   = "build/flow/final/pipestone.odb"
gds   = "build/flow/final/pipestone.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Pad cells at every corner
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Output pads
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_rpt_data_*/pad", "u_pad_rpt_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the 10 pF board load on an output pad's outside pin gives a slew beyond the pad's own limit; the pin is held to the range of the pad's tables"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The frame bank and match-record macros simulate through fault models that
# wrap the kit's behavioural core and can hold one read bit at 1
[[macro]]
name  = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["rpt_data[0]", "rpt_data[1]", "rpt_data[2]", "rpt_data[3]", "rpt_data[4]", "rpt_data[5]", "rpt_data[6]", "rpt_data[7]"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis; the chains' ends are rewired to rpt_data[7:0] through the scan-out muxes, which select them when test_mode is 1"

# ----------------------------------------------------------------------------
# Unit bench of the chip at the pins
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "pin_cases_tb"
files    = ["tests/unit/pin_cases_tb.sv"]
plusargs = ["+case=frame_without_lines", "+case=frame_start_busy", "+case=line_cut",
            "+case=soft_reset_frame_start", "+case=frame_end_reset", "+case=camera_through_reset",
            "+case=frame_start_after_reset", "+case=reset_during_bist"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*", "u_core.spi_req_*", "u_core.u_register_file.record_window_reg", "spi_miso_core_reg"]
reason = "the SPI domain takes rst_n directly; spi_sclk must be low with spi_cs_n high when rst_n rises, so no edge meets the release"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so rst_n is every domain's reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset, released through a synchronizer in each of core_clk, pix_clk and rpt_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_go"]
reason = "asynchronous BIST start pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.spi_req_toggle_reg", "u_core.spi_ack_toggle_reg"]
reason = "request and answer toggles of the SPI handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pix_fifo.rd_gray_q[*]_reg", "u_core.u_pix_fifo.rd_bin_q[3]_reg", "u_core.u_pix_fifo.u_wr_gray_sync.d[*]_reg"]
reason = "Gray pointers of the pixel FIFO; the top bit of the binary read count is merged with the equal Gray bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_report_port.u_fifo.rd_gray_q[*]_reg", "u_core.u_report_port.u_fifo.rd_bin_q[4]_reg", "u_core.u_report_port.u_fifo.u_wr_gray_sync.d[*]_reg"]
reason = "Gray pointers of the report FIFO; the top bit of the binary read count is merged with the equal Gray bit"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pix_fifo.mem_q[*][*]_reg"]
reason = "pixel FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_report_port.u_fifo.mem_q[*][*]_reg"]
reason = "report FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.spi_req_addr[*]_reg", "u_core.spi_req_wdata[*]_reg", "u_core.spi_req_write_reg", "u_core.u_register_file.record_window_reg"]
reason = "SPI request held from edge 8 or 40 until the next transfer, taken after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.spi_ack_rdata[*]_reg"]
reason = "read answer held by the core, loaded at edge 16 only when the synchronized answer toggle matches"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, added by flow/stitch.tcl"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/*.lef"
built     = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/flow/views/*.sdc"
