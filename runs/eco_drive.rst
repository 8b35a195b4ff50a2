.. ============================================================================
.. eco_drive.rst  Third ECO session, drive and setup on the ECO's extraction
.. ============================================================================

=================================================
Run eco-drive: drive repair on the ECO extraction
=================================================

The ECO stage of flow commit 223fb23 left 27 pins over the capacitance
limit, one slew over its limit and one setup miss of -0.0064 ns at the
slow corner (``eco_reorder.rst``). This run adds a third ECO session,
``flow/eco_drive.tcl``, which reads the database that the shift session
wrote and a SPEF extracted from it. The run started from the ECO database
of eco-reorder, in a build folder of its own, at 8 threads, and then took
the fill and final stages at 4.

Cause
=====

Three things kept the first two sessions from the last misses.

* The limits are the kit's own. Each cell's output is limited to 0.3 pF
  times the drive strength in its name (0.3 pF for sg13g2_buf_1, 1.2 pF
  for sg13g2_buf_4), and sign-off takes the extraction's capacitance times
  1.12 at the slow corner. The misses were sg13g2_buf_1 placement buffers
  on long nets, at 0.30 to 0.36 pF in the flow's extraction.
* The drive repair of the func session plans on estimated wires, so a net
  that it judged under the limit can come out over it once routed.
* The one slew lies on the reset bypass gate _51150_ (sg13g2_nand2_1),
  whose net belongs to test_mode. Case analysis holds test_mode constant
  in every mode, so no repair of the flow looks at it, while sign-off
  judges its slew (2.562 ns against 2.507).

Fix
===

``flow/eco_drive.tcl`` repairs setup first, with a margin of 0.03 ns, on
the extracted wires. It then lifts the case analysis of scan_en and
test_mode and lowers the checker's limits to 0.255 pF and 2.0 ns. Each
pin over 85% of its own cell's limit gets the next drive strength of the
same cell, a delay cell (which has none) gets a sg13g2_buf_2 on its output,
and an input over 2.0 ns raises its net's driver. The case analysis is then
restored for the hold repair. The session's own lines::

    eco_drive: place12057/X sg13g2_buf_1 to sg13g2_buf_2, 0.36 pF
    eco_drive: hold24623/X (sg13g2_dlygate4sd3_1), 0.32 pF, buffered by eco_drive_0
    eco_drive: _51150_/Y sg13g2_nand2_1 to sg13g2_nand2_2, slew 2.15 ns at _51151_/B1
    eco_drive: 36 drivers raised, 2 buffered
    eco_drive: 43 new or resized cells, 0 cells moved by repair

Two faults of the tools were met on the way. The resizer's first pin swap
or buffer stopped with signal 11 (``GlobalRouter::addDirtyNet``,
``GlobalRouter::getPinGridPositions``), because the database holds the last
route's guides and no global route was loaded, so the session now starts
the global router incrementally and ends it in ``eco_commit``. And the
first trial's reroute left clock_trunk_1_net, clock_trunk_2_net and
clock_channel_0_1_net open, with two minimum-area markers on Metal4 and
four on Metal5, and no DRT-0206 to name them; only sign-off's routing
check found the opens. The router moves the wires of the clock trunk's
nets, which carry a non-default rule, while it routes their neighbours. The
session now routes those 13 nets whole again with the changed ones.

``wire_snapshot`` in ``flow/eco_route.tcl`` compared the values of
``getLength``, which reach Tcl only as a pointer that differs at every
call, so the unnamed DRT-0206 fallback cleared every net. It now compares
each wire's length and entry count.

The first trial repaired setup with a 0.03 ns margin, and reached +0.016 ns
by the session's own timer. Once the trunk's nets were routed whole again
(the second trial), sign-off read -0.014 ns on the same correlator endpoint,
whose capture clock runs on the trunk, so the margin became 0.08 ns.

Results
=======

The table gives the sign-off figures of three databases: eco-reorder (from
the whole run signoff-reorder), and the second and third trials of this
session, by a run of slack, electrical, parasitics, routing, antenna and
placement.

======================== ============== ============== ==============
Figure                   eco-reorder    trial 2        eco-drive
======================== ============== ============== ==============
Setup margin in session  \-             0.03 ns        0.08 ns
Setup, slow corner       -0.0064 ns     -0.0140 ns     +0.0079 ns
Hold, worst corner       +0.0663 ns     +0.0707 ns     +0.0707 ns
Pins over their cap      27             0              0
Slews over their limit   1              0              0
Open nets                0              0              0
Cell area                1.0649 mm2     1.0651 mm2     1.0651 mm2
======================== ============== ============== ==============

The first trial (trunk nets not rerouted) read setup +0.0023 ns, with
electrical passing, but had the three open trunk nets and six minimum-area
markers. In the second and third trials the only routing item left is the
locked layer limit (44 pad nets on TopMetal2).

The session took 29 minutes at 8 threads, most of it in three detailed
routes (the ECO, and two rounds of antenna diodes). The final stage's own
timer reads setup +0.003 ns and hold +0.050 ns. The project's own checks on
the final database: bank read paths 1.677 ns (at least 0.5), and clock
insertion 2.909 ns at most (core_clk, slow corner, at most 3.5).

What was not checked
====================

A second partial run on the same database and its GDS took every other
check but drc and the RTL-only checks (design, bench, coverage, mutants),
which this database does not change. All 16 passed: size, structure, equiv
(6 of 6), grid, crossings, corners, macros, exceptions, constrained, clocks,
sdc, gatesim (16 of 16, with the BIST run), power (51.75 mW), ir (VDD
0.40%, VSS 0.36%), rtl (7 of 7, in 3,416 s beside the other checks) and lvs
(27 of 27)::

    SIGNOFF PARTIAL trial (not signed off): 16 passed; not run: lock, design, bench, coverage, mutants, frozen, placement, routing, antenna, drc, parasitics, slack, electrical, rebuilt, levels, goals, faults, record

No whole sign-off run has judged this database, and the kit's DRC decks
have not run on its GDS. The kit's density deck passed the tiles on the
trial GDS of the eco-reorder database (``gds_fill_density.rst``), whose
routing differs from this one in the 144 rerouted nets.
