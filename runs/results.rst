.. ============================================================================
.. results.rst  Memory BIST and frame-bank read results
.. ============================================================================

==================================================
The two results: memory BIST and frame-bank reads
==================================================

Both results are taken from the whole sign-off run signoff-closure at commit
274134f (flow 4aaed61, GDS stage of 07f2cec, RTL at dff6868) and from
the project's own checks that ``make signoff`` ran before it on the same
database.

1 Memory BIST
=============

All eleven macros pass one March run at 86.4 MHz in the gate-level run of
the final netlist. The bist run of the chip bench starts BIST with bist_go
from idle and reads the result over SPI. The figures are given in the
following table.

=============================== ================================= ==========================
Figure                          Final netlist                     Source
=============================== ================================= ==========================
March length                    20,503 core_clk cycles (limit     gatesim, final, test=bist,
                                50,000)                           FIGURE bist_cycles
bist_done, bist_fail            high, low                         the same run
BIST_RESULT over SPI            0x00010000 (done, no fail bit of  the same run
                                the eleven macros)
Starts                          three random and all ones         gatesim, 4 of 4 pass
=============================== ================================= ==========================

The fault run shows that a failing macro is reported. In the bistfault run
the fault models of tb/models hold read bit 37 of store 1 bank 2 and read
bit 5 of the match records at 1. The chip ends the March with bist_done
and bist_fail high and BIST_RESULT 0x00030440 (fail bits 6 and 10, done
and fail), on the RTL and on the synthesized and final netlists. The same
run fails on the mutant that inverts op_write in the controller's
bist_wen, which no run caught before.

BIST mode is closed at both corners. The sign-off slack of the bist mode is
given apart from func in the following table, as the worst path of each
mode and corner. Both modes time core_clk at 11.574 ns with the same port
budgets, so their figures agree.

====== ============= ===================== =====================
Mode   Check         Slow corner           Fast corner
====== ============= ===================== =====================
bist   setup         +0.0079 ns            +5.281 ns
bist   hold          +0.163 ns             +0.0707 ns
func   setup         +0.0079 ns            +5.281 ns
func   hold          +0.163 ns             +0.0707 ns
====== ============= ===================== =====================

2 Frame-bank reads
==================

In func mode at the slow corner every read path from a frame-bank A_DOUT
pin to its capture flop keeps at least 0.5 ns of setup slack, with the
final extraction and propagated clocks (``make check-bank-final``). The
check traced 512 of 512 paths (eight banks of 64 bits). Every A_DOUT pin
drives its capture flop directly, so no cell, buffer or otherwise, stands
between them. The worst slack of each bank is given in the following
table.

=================================================== ==========
Bank                                                Worst ns
=================================================== ==========
u_core.u_frame_store.u_channel_0.u_bank_s0.u_macro  1.995
u_core.u_frame_store.u_channel_0.u_bank_s1.u_macro  2.028
u_core.u_frame_store.u_channel_1.u_bank_s0.u_macro  1.677
u_core.u_frame_store.u_channel_1.u_bank_s1.u_macro  1.958
u_core.u_frame_store.u_channel_2.u_bank_s0.u_macro  2.069
u_core.u_frame_store.u_channel_2.u_bank_s1.u_macro  2.080
u_core.u_frame_store.u_channel_3.u_bank_s0.u_macro  1.958
u_core.u_frame_store.u_channel_3.u_bank_s1.u_macro  1.954
=================================================== ==========

The check fails on any cell other than a buffer, inverters included, and
on a path under 0.5 ns or a pin without a timed path. The case
tests/cases/bank_path_bad.v makes it fail (tests/test_checks.py).

The four-cycle latency from the bank address register (E0) to data at the
warp engine and correlator input registers (E4) is asserted in the unit
bench tests/unit/frame_store_tb.sv. Its read streams drive the read
addresses as the E0 registers would and compare every word on the warp and
correlator buses three cycles later, ready for the E4 edge: more than 3,000
back-to-back reads with store 0 as the previous frame, then sparse reads
after each role swap, all with the same latency. Every check passes
(``tests/unit/run.sh frame_store_tb``, 7 passed, 0 failed, at commit
66b722b, whose RTL and unit bench equal those of 274134f). The chip bench
cannot hold this assertion, because it stays at the pads. The path from the buses to the E4
registers inside the warp engine and correlator is not covered by that
bench, only by the chip runs whose records match the model.
