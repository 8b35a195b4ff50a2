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

    (no verdict: the DRC decks had not ended when this record was written)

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
drc          running the kit's density deck and one extra deck had not ended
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
