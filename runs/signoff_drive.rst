.. ============================================================================
.. signoff_drive.rst  Whole sign-off run on the eco-drive flow, rebuilt
.. ============================================================================

==============================================
Run signoff-drive: whole sign-off, 09f139c
==============================================

This run judges the flow of commit 4aaed61 (the third ECO session and the
Metal2 and Metal3 tiles of e72adfb), rebuilt from an empty build folder on
a new machine at commit 09f139c, whose flow scripts are those of 4aaed61.
The RTL is at the freeze, dff6868::

    make gds views THREADS=8
    signoff run signoff/pipestone.toml --record

Rebuild
=======

The flow ran from synthesis to views in 2 h 47 min at 8 threads. The
stage times and the final timer's figures are given in the following
table. Every figure equals that of the run eco-drive, which was built in
steps over earlier sessions, so the stages repeat exactly at a fixed
thread count.

=============== ============ ===============================================
Stage           Minutes      Result
=============== ============ ===============================================
synth to pdn    1            32,036 cells
place           8            setup +0.009 ns, utilization 54.6%
stitch, cts     4            8 chains of 995 to 996 flops, hold +0.100 ns
route           38           no overflow, no router violation
eco             110          three sessions, the shift session with one
                             DRT-0206 retry
fill, final     1            setup +0.003 ns, hold +0.050 ns, utilization
                             56.2%, 5.134 mm2
gds, views      6            190 MB GDS with seal ring and fill
=============== ============ ===============================================

The project's own checks on the final database and netlist all pass:

============================ ===============================================
Check                        Result
============================ ===============================================
check-bank-final             worst A_DOUT slack 1.677 ns, buffers only
check-clocks                 2.909 ns (core_clk, slow, func and bist)
check-scan, scan-flush       8 chains, spread 0.10%, flush in 1,060 cycles
check-xreset-final           5 of 5 control outputs known during reset and
                             in the 400 core_clk cycles after it
============================ ===============================================

Results
=======

The run wrote runs/signoff.csv and ended::

    SIGNOFF FAIL pipestone (not signed off): 26 passed; failed: rtl, drc; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The table gives each check that did not pass, with the figure that the run
reported.

============ ======= ==========================================================
Check        State   Figure
============ ======= ==========================================================
routing      open    top_layer: 44 pad nets on TopMetal2 at the bond pads
                     (bist_done at 992.0, 141.5 um and 43 more); no open net,
                     no router marker, 5 of 6 items
rtl          fail    2,145 of 7,935 registers and 742 of 2,852 macro inputs
                     differ from the RTL; 250 RTL registers without a
                     partner (3,350 s, 4 of 6 items)
drc          fail    M2Fil.a1: 608 Metal2 fill shapes under 1.00 um wide
                     (first at 2730.24, 2632.56 um); M2Fil.b: 209 Metal2 fill
                     spaces under 0.42 um (first at 2075.99, 667.38 um);
                     M3Fil.a1: 12 Metal3 fill shapes under 1.00 um; density
                     (M2Fil.h, M3Fil.h) met; Pad.fR at the bond pads (989
                     markers inside the pad cells, noted by sign-off)
                     (11,242 s, 3 of 6 items)
============ ======= ==========================================================

Every other check passed, among them slack (63 of 63), electrical (28 of
28), LVS (27 of 27), IR drop, power, gatesim (16 of 16, with the BIST run),
equiv (6 of 6) and mutants (the survivors 10, 30, 95 and 99, as before).
Setup and hold at each corner, the worst over the modes, are given in the
following table (sign-off's own timer, extracted parasitics, 5% OCV).

========= =============== =============
Corner    Setup (ns)      Hold (ns)
========= =============== =============
slow      +0.0079         +0.163
typical   +4.350          +0.112
fast      +5.281          +0.0707
========= =============== =============

The worst setup is in func and bist at each corner (shift has more than
5.9 ns), and the worst hold is the same in every mode.

The slack and electrical rows of signoff/pending were taken out before the
run, since partial runs on the eco-drive database had passed both, and the
whole run confirms them. The three ECO sessions close setup with 0.0079 ns
to spare and raise every driver that the extraction put near its limit.

RTL comparison
==============

The comparison with the RTL split again. Its reading of the RTL as
written started at 16:05 and was left at 16:56 with an empty read log for
an optimised reading, in which the same 250 RTL registers have no partner
and the same 2,145 registers differ as in signoff-reorder. Patience 8
(twice that of signoff-reorder) did not move the switch, and the load
average of the machine stayed near 5 of 15 cores, so neither a time-out of
the configuration nor a short machine explains it. Run alone beside the
DRC decks of the same run, on the same database and files, it passed::

    signoff run signoff/pipestone.toml --only rtl --out build/signoff/rtl_alone
    PASS  rtl          7 of 7 items passed, 234 s
            note: not a full proof: 1 of 26897 compare points rest on 20000 random cycles (u_core.u_peak_fit.remainder_q[28])

The pending row with its 'tool:' reason is back in signoff/pending after
the run. The comparison run alone, equiv and gatesim stand in for it.

Fill tiles
==========

The tiles of flow commit e72adfb lift every 800 um window of Metal2 and
Metal3 over 25%, so M2Fil.h and M3Fil.h pass for the first time in a whole
run. The kit's density deck, run alone on a trial GDS, had judged only the
density rules, so the tiles' shapes met the main deck's fill rules only
here. The free area is cut on the tile grid and then opened by 1.0 um,
and the opening does not remove a waist where two pieces touch at a corner
or a notch under 0.42 um inside one piece. The fix is in flow/gds.py: a
width and space check of the tile pieces themselves, which drops every
piece that it marks before the pieces are written. It has not been made or
run yet, and the three rules stand in signoff/pending with their counts.

What was not checked
====================

No DRC deck has judged a fix of the tile shapes. The RTL comparison of the
whole run failed and is listed as a fault of the command.
