.. ============================================================================
.. stitch_scan_chains.rst  Scan stitching, chain trace and flush
.. ============================================================================

=============================================
Run stitch-scan-chains: first stitched chains
=============================================

The scan stage ``flow/stitch.tcl`` cuts the core into eight horizontal bands
of equal flop count and gives band i to the chain whose entry pad lies i-th
from the south. Inside a band the clock domains are taken west to east, and
each domain is walked in upright columns about 1.5 flop pitches wide. A
synchronizer's first stage is always followed by its own second stage.

It was first run on a development database (pad ring, eleven SRAMs, a
stand-in core of 2,043 flops), then on the placed full chip of 32,000 logic
cells and 7,962 flops, in 3 minutes on four threads. On the full chip it
printed::

    stitch: 7962 scan flops
    stitch: 24 synchronizer pairs kept together
    chain  flops    lockups domains  last
    0      995      2       pix_clk,spi_sclk,core_clk u_core.u_fit_accumulator.sum_q\[6\]\[22\]_reg
    1      996      2       pix_clk,core_clk,rpt_clk u_core.u_report_port.g_scan\[0\].u_scan_out_mux.data_in_reg
    ...
    7      995      1       pix_clk,core_clk u_core.u_frame_store.u_channel_3.dout_q_s1\[63\]_reg
    stitch: 12 lockup latches

Three faults were found and fixed on the way.

* The whole-design ``repair_design`` after stitching placed 788 long-wire
  buffers over the frame banks, which did not legalize (DPL-0036 on 123
  cells). The stage now holds every net but the scan nets, and legalizes with
  a displacement of 1,000 by 500 um.
* Placement had sized 73 flops up to sg13g2_sdfrbp_2, which the stage did
  not collect. The chain check caught them (``FAIL 73 scan flops in no
  chain, first irq_core_reg``). Every drive strength is now stitched.
* The scan enable reached 7,889 SCE pins unbuffered, because the resizer
  leaves a net alone that case analysis holds constant. The case on scan_en
  is lifted while the tree is built (1,439 buffers).

* After the clock tree, func-mode setup failed by up to 1.05 ns on the
  chain entries (``pix_data[0]`` to ``u_spi_slave.count[4]_reg/SCD``): the
  pad is timed against pix_clk with 10.4 ns of input delay, and a first flop
  in another domain keeps only the 11.574 ns crossing bound. Every chain now
  starts on a pix_clk flop. A band without one swaps a unit with the
  nearest band that has two, so the lengths stay at 995 and 996, and the
  lockup latches rose from 6 to 12.

Checks
======

``scripts/check_scan.py`` traces every chain on a netlist from the core side
of pix_data[i] through buffers and lockup latches to the A1 pin of the
scan_out_mux of rpt_data[i], and holds the scan enables, the lockup clocks
and the synchronizer pairs. On the stitched full chip::

    scan flops 7962, spread 0.10% (limit 5%)
    check_scan: PASS

``scripts/scan_flush.py`` builds the netlist in Verilator with cell models
from the kit's Liberty and a model of the clock gate, drives every clock pad
in phase at 40 ns with test_mode and scan_en high, and compares each
rpt_data pad with its pix_data input delayed by the traced chain length.
Its first run on the full chip failed on chain 0 only, which starts in the
spi_sclk domain: spi_cs_n high clears the SPI shift register asynchronously,
also in test mode. The tester must hold spi_cs_n low while it shifts, and
the testbench now does. It then passed all eight chains in 1,060 cycles.

Both checks were also run on a development netlist in which one SCD pin of
chain 0 was tied low.

=========== ============================================ ==============================================
Check       Good netlist                                 Cut chain
=========== ============================================ ==============================================
check_scan  PASS, 255 to 256 flops, spread 0.39%         FAIL, chain 0 stops at 54 flops, 201 unchained
scan_flush  PASS, 8 chains, 320 cycles                   FAIL, chain 0 reads 0 where 1 is shifted in
=========== ============================================ ==============================================

Not yet run: both checks on the routed netlist.
