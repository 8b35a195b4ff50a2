.. ============================================================================
.. signoff_recorded.rst  Whole recorded sign-off run of the second pass
.. ============================================================================

=========================================
Run signoff-recorded: whole sign-off run
=========================================

The whole sign-off run of the second pass (``second_full_pass.rst``) was cut
off before the kit's density deck, one extra DRC deck and the project group
had ended. This run repeats it on the same database and GDS (flow at commit
3cc0e4e, RTL at dff6868), with the figures recorded::

    signoff run signoff/pipestone.toml --record

It ended after 12,518 s, with every check reported and runs/signoff.csv
written::

    SIGNOFF FAIL pipestone (not signed off): 24 passed; failed: rtl; open: routing, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Results
=======

The table gives each check that did not pass, with the figure that the run
reported.

============ ======= ==========================================================
Check        State   Figure
============ ======= ==========================================================
slack        open    setup -0.001106 ns on one of 17,484 endpoints,
                     u_core.u_warp_engine.point_x[42]_reg/D, func and bist,
                     slow corner; hold +0.061 ns
electrical   open    87 pins over 300 fF (worst place11770/X 419.1 fF) and 15
                     slews over their limit (worst _51151_/B1 2.757 ns against
                     2.507), slow corner
routing      open    top_layer: 44 pad nets on TopMetal2 at the bond pads;
                     no open net and no router marker
drc          open    M2Fil.h: 5 windows of 800 um under 25% Metal2 (worst
                     21.18%); M3Fil.h: 2 windows under 25% Metal3 (worst
                     22.85%); 863 rules ran, every other rule clean
rtl          fail    the pending row pipestone:rtl:* no longer covers a
                     failure, and a row with nothing under it fails
============ ======= ==========================================================

Every other check passed: lock, design, size, structure, bench, equiv,
antenna, placement, parasitics, crossings, corners, coverage, grid,
exceptions, clocks, constrained, sdc, gatesim, macros, power (51.76 mW),
mutants, ir, lvs (27 of 27) and goals. The checks frozen, rebuilt, levels
and faults have nothing to judge, and record wrote its 17 figures.

The density deck ran single-threaded for 2 h 20 min, and its windows
against the 25% minimum read::

    M2Fil.h  window (1600,800)-(2400,1600)   ratio_percent : 21.176
    M2Fil.h  window (1600,1200)-(2400,2000)  ratio_percent : 21.237
    M3Fil.h  window (1600,800)-(2400,1600)   ratio_percent : 22.854

The first pass had 20 such windows on Metal1 to Metal5 (``signoff_full_pass.rst``);
the closer small squares of flow commit 3cc0e4e leave 7, all on Metal2 and
Metal3 in the middle band and the frame banks beside it. The global
densities pass (Metal2 39.7%, Metal3 44.8%).

RTL comparison
==============

The comparison of the final netlist with the RTL (test_mode free, scan_en
held at 0) now proves every compare point but one::

    note: not a full proof: 1 of 26897 compare points rest on 20000 random cycles (u_core.u_peak_fit.remainder_q[28])

The second pass reported 2,145 registers and 742 macro inputs that differ,
on the same database and the same configuration. That figure was not seen
again here, and its cause is not known. The pending row is removed, so the
next run judges the comparison on its own.

Not run or not judged
=====================

The run does not judge the project's own checks, which stand in the README:
the frame-bank read paths (1.696 ns, check-bank-final) and the clock
insertion (2.905 ns, check-clocks), both on this database.
