.. ============================================================================
.. second_full_pass.rst  ECO rerun, fill and sign-off after the first pass
.. ============================================================================

=====================================================
Run second-full-pass: open trunk nets, drive and fill
=====================================================

The first whole sign-off run (``signoff_full_pass.rst``) found two clock
trunk nets open after the ECO stage, 434 pins over 300 fF and 155 slews over
their limits at the slow corner, fill shapes off the 5 nm grid and 20 metal
density windows under 25% in the routed middle band. This run repeats the
ECO stage from the routed database with three fixes, and then fill, final
stage and GDS.

Open trunk nets
===============

The shift-mode session of the ECO stage runs ``repair_timing -hold``, which
legalized the whole placement before it inserted its buffers::

    Movements Summary
    Total cells:                   50608

The session compared cell masters only, so a cell that legalization moved
kept wires that no longer reached its pins, and the router's connectivity
check stopped after its last iteration::

    [ERROR DRT-0206] checkConnectivity error.

The second attempt took the wires of the first as they stood and left
clock_trunk_1_net and clock_trunk_2_net open. ``eco_commit`` now also
compares cell locations and reroutes the nets of moved cells (16 in this
run), and a DRT-0206 retry clears every net whose wire length changed. In
this run the router still ended its first attempt with DRT-0206, and the
retry cleared 50,482 nets, which is a full detailed route from the guides
(20 minutes at 8 threads). It ended with no violation and no DRT-0206, and
the antenna rounds that followed left no violation. The router names no
net in DRT-0206, so the net that still breaks the first attempt is not
known.

Capacitance and slew
====================

With the routed SPEF loaded, ``repair_design`` finds the misses but plans
each repair on the stock wire model (EST-0027). The worst frame-bank output
net, dout_q_s0[45] of channel 3, estimates 0.167 pF of wire and extracts
0.362 pF, so the repair saw it under the limit and inserted nothing. The
last repair of the func session now estimates every net at 2.2 times the
stock capacitance, with a capacitance margin of 10% and a slew margin of
20%::

    [INFO RSZ-0034] Found 1239 slew violations.
    [INFO RSZ-0036] Found 491 capacitance violations.
    [INFO RSZ-0039] Resized 610 instances.
    [INFO RSZ-0038] Inserted 1230 buffers in 1190 nets.

That change of 2,021 cells put 4,748 nets back through the router, and the
antenna repair then added 930 diodes in three rounds. The diodes come after
the drive repair, so 88 drivers are over the fanout limit of 8 with the
diode pins counted. Capacitance misses by the final stage's own nominal
extraction fell to 58 pins (worst 0.38 pF), and slew misses to none apart
from the output pads, whose board load sign-off holds to the pad tables.

Fill
====

Fill squares now start from a fixed origin on the 5 nm grid. The small
1.0 um squares stand 0.45 um from metal (0.42 um in the rules) and 0.6 um
apart, where they stood 0.92 um from metal and 1.0 um apart, which doubles
them on Metal1 and Metal2. Each layer is filled in a process of its own, so
the GDS stage is bounded by Metal2 (32 minutes in this run). The table
gives the small squares of each layer in the GDS of first-full-pass and of
this run.

======================= ============ ============
Small fill squares      Before       This run
======================= ============ ============
Metal1                  350,751      677,953
Metal2                  274,742      497,696
Metal3                  259,630      488,167
Metal4                  292,599      573,883
Metal5                  485,797      816,281
======================= ============ ============

Figures
=======

The final stage's own timer on its extraction (func mode, slow corner for
setup, worst corner for hold), before and after this run, is given in the
table.

======================= ================= =================
Figure                  first-full-pass   second-full-pass
======================= ================= =================
Worst setup (ns)        -0.084            -0.056
Total negative (ns)     -0.233            -0.093
Worst hold (ns)         +0.050            +0.025
Utilization             55.8%             56.1%
Capacitance misses      441 (routed)      58
Fanout misses           0                 88
======================= ================= =================

The ECO database was made in two runs of its sessions: the func session
with the flow at commit 8b1be48, and the shift session again with the
location check of commit b7ff969 on the func session's database, since the
first shift session's retry would have cleared every net with the earlier
signature. The func session meets neither a DRT-0206 nor a moved cell, so
its result does not depend on the later change.

The project's own checks on the final database with the final extraction
pass: the frame-bank read paths keep at least 1.696 ns at the slow corner
(channel 1, bank s0, against 0.5 ns), and the longest clock insertion is
2.905 ns (core_clk, slow corner, func and bist, against 3.5 ns).

Sign-off
========

signoff-second-pass is the whole sign-off run on this database and GDS
(``signoff run signoff/pipestone.toml -j 6 --record``). The results that
it reported are listed in the table, with the check's own line for each
miss.

============ ======== ====================================================
Check        Result   Figure
============ ======== ====================================================
routing      open     5 of 6; no open net and no router marker, only the
                      44 pad nets on TopMetal2 under the locked layer limit
parasitics   pass     3 of 3
lvs          pass     27 of 27
slack        fail     61 of 63; setup -0.001106 ns on one endpoint (func
                      and bist, slow), hold +0.061 ns (shift, fast)
electrical   open     16 of 28; 87 pins over 300 fF, 15 slews over, slow
rtl          open     4 of 6; 2,145 registers and 742 macro inputs differ
mutants      pass     2 of 2, survivors 10, 30, 95 and 99
drc          not      back-end deck only Pad.fR (the kit's own, noted),
             ended    front-end, well and five extra decks clean; the
                      density deck and one extra deck still running
power        pass     51.7 mW
ir           pass     VDD 0.40%, VSS 0.36%
others       pass     lock, design, size, structure, bench, equiv, antenna,
                      placement, crossings, grid, corners, exceptions,
                      constrained, clocks, gatesim, sdc, coverage, macros
============ ======== ====================================================

The run did not end within the session: the kit's density deck took
about 32 minutes for each MnFil rule on the denser fill (M1Fil.h from
23:50 to 00:22), and it, one extra deck and the project group (levels,
goals, faults, record) were still running at the stop. runs/signoff.csv is
therefore not written. The next fill should reach the density with fewer
shapes, for instance strips along each layer's routing direction in place
of the small squares, and only where a window needs them.

The one setup miss::

    fail setup/func/slow_1p08V_125C: -0.001106 ns (at least 0),
    u_core.u_warp_engine.u_point_x.use_return_reg/Q to
    u_core.u_warp_engine.point_x[42]_reg/D; 1 of 17484 endpoints miss

The ECO's drive repair on scaled wires comes after its setup repair, so it
can slow a path that setup repair had just met. A trial of the ECO stage
that repairs setup again on the routed parasitics after the drive repair
(with a capacitance margin of 25%) read +0.02 ns setup and +0.05 ns hold by
its own timer before its reroute; it was not through sign-off when this
was written. Its shift session met DRT-0206 again, with 50 moved cells
rerouted, so the moved cells are not the only cause, and its retry was a
full detailed route as well.

The capacitance misses are placement buffers and register outputs on long
nets (worst place11770/X 419.1 fF at the slow corner, 375.2 fF typical).
Sign-off scales the extraction by 1.12 at the slow corner and counts the
antenna diodes as load, which together used up the 10% margin of the drive
repair.
