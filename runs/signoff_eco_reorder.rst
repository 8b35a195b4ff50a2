.. ============================================================================
.. signoff_eco_reorder.rst  Whole sign-off run on the eco-reorder database
.. ============================================================================

==============================================
Run signoff-reorder: whole sign-off, 4304c48
==============================================

This run judges the database and GDS of the run eco-reorder
(``eco_reorder.rst``): the ECO stage of flow commit 223fb23, and the closer
small Metal2 and Metal3 fill of 69e89cc, which is the flow of commit
4304c48. The RTL is at the freeze, dff6868::

    signoff run signoff/pipestone.toml --record

It ended after about 12,600 s, with every check reported, and wrote
runs/signoff.csv::

    SIGNOFF FAIL pipestone (not signed off): 24 passed; failed: rtl; open: routing, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Results
=======

The table gives each check that did not pass, with the figure that the run
reported. The open ones were on signoff/pending when the run started.

============ ======= ==========================================================
Check        State   Figure
============ ======= ==========================================================
slack        open    setup -0.006424 ns on one of 17,484 endpoints, func and
                     bist, slow corner (correlator score[0] post_second_reg
                     to score[1] product_q[36]_reg); hold +0.066277 ns
electrical   open    slow corner: 27 pins over 300 fF (worst place12057/X
                     397.4 fF, place12096/X 363 fF), 1 slew over (wire23358/A
                     2.562 ns against 2.507); typical 11 pins, fast 1 pin;
                     the same in func, shift and bist
routing      open    44 pad nets on TopMetal2 at the bond pads; no open net,
                     no router marker
drc          open    M2Fil.h: 2 windows, 23.704% and 23.795% (x 1600 to 2400,
                     y 800 to 1600 and 1200 to 2000); M3Fil.h: the same two
                     windows, 24.404% and 24.585%; every other rule clean
                     apart from the kit's own Pad.fR at the bond pads (989
                     markers inside the pad cells, noted by sign-off)
rtl          fail    2,145 of 7,935 registers and 742 of 2,852 macro inputs
                     differ from the RTL (3,343 s, 4 of 6 items)
============ ======= ==========================================================

Every other check passed: lock, design, size, structure, equiv, bench,
antenna, placement, crossings, coverage, parasitics, corners, exceptions,
constrained, clocks, grid, sdc, gatesim (16 of 16, with the BIST run),
macros, power (51.75 mW on the workload, typical corner), mutants (4
survivors, 10, 30, 95 and 99, as before), ir (VDD 0.396%, VSS 0.36%), lvs
(27 of 27) and goals (4 of 4).

The closer small squares of 69e89cc reduced the short density windows from
seven to four, and the kit's figures equal those that the project's own
area measure gave for the same GDS (23.70% for Metal2 and 24.40% for Metal3
in the worst window, ``gds_fill_density.rst``).

RTL comparison
==============

The comparison of the final netlist with the RTL gives two results on the
same files and configuration. In this whole run it reported 2,145
differing registers, 1,482 of them in the correlator, and 742 macro inputs,
after 3,343 s and with 6 items. Run alone on the same database, it passed
7 of 7 items in 216 s::

    signoff run signoff/pipestone.toml --only rtl --out build/trial/so_rtl
    PASS  rtl          7 of 7 items passed, 216 s
            note: not a full proof: 1 of 26897 compare points rest on 20000 random cycles (u_core.u_peak_fit.remainder_q[28])

The two runs read the RTL differently. Alone, the check compared against
the RTL as written (its folders read_slang-written and read_verilog-written)
and found 8,030 registers. In the whole run, which shared the machine with
the other checks, it left that reading after about 50 minutes for an
optimised one (read_slang-optimised, written at 08:15, which runs Yosys's
coarse synthesis and opt over the RTL). In that reading 250 RTL registers
had no partner in the netlist, and 2,145 registers were reported as
differing. Why the check left the first reading is not in its report.

The database of flow 3cc0e4e showed the same split: 2,145 registers in the
run signoff-second-pass, and every point proved in signoff-recorded. The
design and its configuration do not change between such runs, so the item
stands in signoff/pending with a 'tool:' reason, written after this run
had started. The comparison run alone, equiv (final against synthesized
netlist, 6 of 6) and gatesim (the bench on the final netlist, 16 of 16)
stand in for it.

What was not checked
====================

No whole run has judged the flow of commits e72adfb and 4aaed61 (tiles in
the fill, and the third ECO session), which ``eco_drive.rst`` and
``gds_fill_density.rst`` describe.
