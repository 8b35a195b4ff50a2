.. ============================================================================
.. cts_clock_tree.rst  Clock trunk, trees and insertion delay
.. ============================================================================

========================================
Run cts-clock-tree: first full-chip tree
========================================

``flow/cts.tcl`` was run on the stitched full chip (32,000 logic cells,
7,962 flops, 26 clock gates, eleven SRAMs) on three threads. The stage, the
tree builder and the repair took 14 minutes.

The core_clk trunk is built by the stage itself. A sg13g2_buf_16 below the
north pad feeds a second one midway and the hub at the core centre, on
Metal4 and Metal5 at double width and spacing. The hub drives eight paths
of at most 900 um between buffers: one to the middle of each frame channel,
and one to the sink centroid of each quadrant of the remaining logic. A
channel's tap clocks its four bank clock pins directly and one more buffer
for the channel's registers, so the banks run ahead of their capture flops.
The tree builder (cluster size 8, buffer distance 200 um) then builds the
trees below the taps, behind the 26 clock gates, and for pix_clk, rpt_clk and
spi_sclk from their pads.

The first estimates used the platform's clock wire (2.5 ohm/um) and gave
4.2 ns at the slow corner, with 0.3 to 0.55 ns for each 700 um trunk
segment and buffers every 400 um. The clock nets route on Metal4 and Metal5
only, so the stage estimates them with Metal5's resistance, and the trunk
buffers stand up to 900 um apart. The development database then gave
2.56 ns.

On the full chip, ``scripts/check_clocks.tcl`` (placement parasitics, one
session for each mode and corner) reported the latest pin of each clock.

====== ====== ========= ====== =========== ==================================
Mode   Corner Clock     Pins   Latest (ns) Pin
====== ====== ========= ====== =========== ==================================
func   slow   core_clk  7,716  2.781       u_fit_accumulator.moment_q[15]
func   slow   pix_clk   150    1.404       u_pix_reset.release_q
func   slow   rpt_clk   38     1.225       u_report_port.u_fifo.rd_bin_q[1]
func   slow   spi_sclk  82     0.791       u_spi_slave.shift[3]
func   fast   core_clk  7,716  1.428       u_fit_accumulator.moment_q[15]
bist   slow   core_clk  7,716  2.781       u_fit_accumulator.moment_q[15]
====== ====== ========= ====== =========== ==================================

The slow path to moment_q[15] is 0.24 ns in the pad and its driver,
0.46 ns in the trunk to the hub, 0.37 ns to the quadrant tap, and 1.36 ns
in eleven levels of the tree below it (2,004 sinks). The bank clock pins
arrive at 1.24 to 1.25 ns and their capture flops at 1.64 to 2.19 ns. The
frame-bank read paths (``scripts/check_bank_paths.tcl`` with the propagated
tree) keep 1.52 ns of setup slack at worst, against the 0.5 ns required.

The check was seen to fail with ``CLOCK_CHECK_LIMIT=0.5`` on the development
tree (``check_clocks: limit 0.5 ns, FAIL``).

After the tree, the SDC is read again with propagated clocks. Setup repair
left -0.015 ns on one correlator adder path, and hold repair (margin 0.1 ns)
inserted 531 buffers, most of them on scan data pins. Two faults of the
stage were fixed on the way: a Tcl list of escaped net names stopped the
tree builder (CTS-0056), and trunk buffers set FIRM before the final
legalization were left off the site grid (DPL-0006).

On the routed chip before the ECO (OpenRCX, the platform's single
process corner read for every corner), the check gave 2.970 ns for
core_clk at the slow corner (u_correlator.g_column[0].u_column.template_pixel[0]),
1.234 ns for pix_clk, 0.923 ns for rpt_clk and 0.910 ns for spi_sclk, the
same in bist mode, and passed. The scan checks passed on that routed
netlist too (spread 0.10%, flush of 1,060 cycles).

Not yet measured: insertion with sign-off's RC corners (about 11% above
nominal at slow), and hold in shift mode, which the stage does not repair.
