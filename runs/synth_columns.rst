.. ============================================================================
.. synth_columns.rst  Synthesized cell count against the column count
.. ============================================================================

==========================================
Run synth-columns: cells by column count
==========================================

The chip was synthesized flat with ``flow/synth.tcl`` from the RTL at commit
ce0df29, with CORR_COLUMNS left at the RTL's own value (8) and overridden to
12 and 16 with ``make synth CORR_COLUMNS=N BUILD_DIR=build/flow/sizeN``.
The override goes in as a defparam on ``pipestone.u_core``, because the
parameter belongs to the core and ``read_slang -G`` reaches only the top.

Cells are gates and flip-flops. Buffers, ties, pads and macros are left
out. The flat netlist has no buffers, since ABC maps without a delay target.
The counts are given in the table.

======= ======== ====== ====== ================= ===================
Columns Cells    Gates  Flops  Cell area (um2)   Correlator (cells)
======= ======== ====== ====== ================= ===================
8       32,036   24,074 7,962  698,115           14,419
12      39,653   30,228 9,425  833,942           not run
16      43,089   33,317 9,772  884,641           25,292
======= ======== ====== ====== ================= ===================

The correlator column counts gates and flops of ``u_correlator`` from the
hierarchical run (``make synth-units``), which keeps module boundaries and
so counts about 3% more than the flat netlist (32,992 at 8 columns).

At 8 columns the flat count is 32,036 cells, which is the planned 32,000,
and the cell area of 0.70 mm2 is the area that the 3.0 mm core was sized
for. Note that the labels of the first ``cells.rpt`` read ``logic_cells``
for gates and flops together, and ``flops`` again below it, so a sum of
the two lines counts every flop twice. The report now names the total
``cells`` and gives ``gates`` and ``flops`` separately.
