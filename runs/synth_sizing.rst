.. ============================================================================
.. synth_sizing.rst  First synthesis and the correlator column count
.. ============================================================================

===========================================
Run synth-sizing: first full synthesis
===========================================

The whole chip was synthesized with ``flow/synth.tcl`` (Yosys, slow-corner
Liberty, ABC mapping, no buffering) at four correlator column counts, from
the RTL at commit b20d1af, with only the default of CORR_COLUMNS in
``pipestone_core`` changed for each run. Cells are counted without buffers,
ties, pads and macros.

The counts are given in the table.

======= ======== ====== ================= ==========================
Columns Cells    Flops  Cell area (um2)   Correlator cells (unit)
======= ======== ====== ================= ==========================
16      52,861   9,772  884,641           25,741
12      49,022   9,443  834,682           21,540
10      45,892   8,996  789,656           not run
8       40,104   7,980  699,297           14,069
======= ======== ====== ================= ==========================

The planned size is 32,000 cells. Every count from 8 to 16 lies above it,
and 8 columns come nearest, so CORR_COLUMNS is set to 8. The rest of the
chip holds about 26,000 cells against the 16,000 of the first estimate. The
register file (about 2,700 cells, 832 of its flops in the staging and
active configuration sets), peak fit (2,800) and fit accumulator (2,800)
are the largest differences. The cell area at 8 columns, 0.70 mm2, equals
the area that the floorplan was sized for, so the 3.0 mm core stands.

The size check of the sign-off command allows 1.5 times the specification's
ceiling of 64,000 cells, so every column count passes it.

At 8 columns the correlator takes K = 8,378 cycles a site in its unit
test against its limit of 8,392, and the pair budget is 588,800 cycles
(9,200 a template).
