.. ============================================================================
.. release_1_2.rst  Spare cells, decap and main's ECO flow, release 1.2
.. ============================================================================

==================================================
Release 1.2: spare cells, decap and the ECO flow
==================================================

Release 1.1 holds no spare cell and no decap cell, and main's ECO and
recheck stages changed after it, so the head of main built a database that
no run had judged. Release 1.2 adds spare clusters in the placement stage
and decap cells in the routing stage, keeps main's ECO flow (wide-rule
clock nets routed whole, hold repaired on the extracted wires) with the
cause of its setup loss removed, and is built from placement on with the
RTL (dff6868), bench and constraints of 1.1. This record holds the build
flow-1.2, its completion flow-1.2b with the spares stage that covers the
cells placed after the spares, and the runs that judged them.

1 Runs
======

The table lists the runs of this record. flow-1.2 reused the synthesis,
floorplan, scan and grid stages of release 1.1, whose keys are unchanged,
and built every stage from placement on at 8 threads.

============= =========================================================== ================================================
Run           Command, commit, time                                       Result
============= =========================================================== ================================================
flow-1.2      ``make cts`` and ``make gds views`` at 8 threads with the   final stage: setup +0.249 ns, TNS 0, hold
              flow files of 7e407ce, 03:56 to 09:03; fill, final, gds and +0.023 ns on its own timer; routes clean
              views again after ce0a914 (the supply pins of the spares)
spare-equiv   ``signoff run ... --only equiv,structure`` on the clock     6 of 6 and 7 of 7
              tree database of flow-1.2
record-1.2    ``signoff run signoff/pipestone.toml -j 12 --record --only  SIGNOFF PARTIAL, 24 of 24 passed, 17 figures
              ...`` over 24 checks, d7ad4d9, 09:04 to 09:23, nothing else written to runs/signoff.csv
              on the machine
rtl-alone-1.2 ``signoff run ... --only rtl --out                          7 of 7 in 262 s, every compare point proved but
              build/signoff/rtl_alone_12``, d7ad4d9, 09:23 to 09:28       remainder_q[28] (20,000 random cycles)
flow-1.2b     ``make gds views`` at 8 threads on a copy of flow-1.2 with  spares stage: 21 clusters added, 63 nets routed
              the flow files of c7ef3fd; stages from recheck back kept    clean at the first attempt, no antenna fault;
              their keys, so spares, fill, final, gds and views ran,      final stage: setup +0.249 ns, TNS 0, hold
              10:26 to 10:51                                              +0.022 ns on its own timer
record-1.2b   ``signoff run signoff/pipestone.toml -j 12 --record --only  SIGNOFF PARTIAL, 25 of 25 passed, 17 figures
              ...`` over the 24 checks of record-1.2 and rtl, c7ef3fd,    written to runs/signoff.csv
              11:00 to 11:15, nothing else on the machine
rest-1.2b     ``signoff run signoff/pipestone.toml -j 6 --only            SIGNOFF PARTIAL, 6 of 6 passed: DRC (863 rules
              drc,lvs,ir,rtl,coverage,mutants --out                       and density), LVS 27 of 27, IR drop, rtl 7 of 7,
              build/signoff/rest_1_2b``, c7ef3fd, 11:18 to 14:44, beside  coverage, mutants
              the clean-clone build
build-1.2     ``make recheck``, then ``make gds views``, at 8 threads in  DEF, netlists, LEF, Liberty, SDC and every stage
              a fresh clone of main with an empty build folder, 10:22 to  database equal to flow-1.2b byte for byte; SPEF
              14:49 (stopped 11:00 to 11:18 for record-1.2b)              and GDS equal but for their dates
signoff-1.2-  ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads in    SIGNOFF FAIL: 30 passed, failed rtl (tool: row),
release       build-1.2 at 6cfd1f0, 15:41 to 19:46, nothing else on the   record 19 of 19, DRC 591 rules and density
              machine
rtl-alone-    ``signoff run ... --only rtl --out                          7 of 7 in 314 s, every compare point proved but
1.2r          build/signoff/rtl_alone_12r`` in build-1.2, 6cfd1f0, 19:48  remainder_q[28] (20,000 random cycles)
              to 19:55
============= =========================================================== ================================================

record-1.2 ran lock, design, bench, gatesim, size, equiv, structure,
crossings, placement, macros, grid, routing, antenna, power, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
rebuilt and goals, every check that gives a recorded figure and every
other check that reads the new layout, but DRC, LVS and IR drop. It left
out coverage and mutants, whose RTL and bench are those of 1.1, rtl, which
was run alone, and ir, drc and lvs, which take one to three hours each.
Power is 51.96 mW (1.1: 51.94 mW), of which leakage 0.056 mW (1.1: 0.028
mW) with the decap and spare cells.

Beside flow-1.2 ran, at 4 threads each, the trial sessions of section 7
and two CI rehearsals (04:52 to 05:12, which failed on a spare-map test
figure that commit 32a1061 corrected, and 05:13 to 05:38, which passed).
The project's own checks ran on the final database with ``make -j 4`` at
08:46, before the fill stage was rebuilt for the supply pins, which
changes no cell, wire or signal connection: floorplan, scan (8 chains of
995 to 996 flops, 0.10%), scan flush (1,060 cycles), clock insertion,
frame-bank read paths (worst 1.690 ns), reset levels on the synthesized
and final netlists, pads and bonding pass; the views check failed on the
two problems fixed in ce0a914 and 1680754 and passed after them at 09:04,
and spare-map fails as section 2 says (run again at 09:25 with the same
figures).

record-1.2b ran the checks of record-1.2 and rtl on flow-1.2b, the
database that release 1.2 ships. Every one passed, rtl with 7 of 7 in
572 s beside the 24 others, and the command noted that nothing fails
under the rtl row of signoff/pending. For the record run the clean-clone
build of section 8 was stopped (SIGSTOP) from 11:00 to 11:18, so nothing
else ran on the machine. The project's own checks ran on flow-1.2b just
before it, one after another, and all passed: floorplan, frame-bank read
paths at placement (1.417 ns) and on the final database (1.688 ns),
views (11 read), scan (8 chains of 995 to 996 flops, the 117 spare flops
in none), scan flush (1,060 cycles), clock insertion (3.048 ns), reset
levels on both netlists, pads, bonding and the spare reach
(``make check-spares``).

2 Spare cells
=============

The placement stage sources flow/spares.tcl after the first legalization
(specification 8.3). A greedy cover over a 20 um grid of free sites put
every logic cell within 135 um of a cluster centre, which took 96
clusters, and the later legalization moved each cluster's cells by a few
microns at most. scripts/spare_map.py measures the final DEF: for each
type, the farthest logic cell from its nearest spare of that type.

The 96 clusters hold one cell of each type and three tie-low cells, 1,152
cells in all: 96 each of sg13g2_inv_2, sg13g2_nand2_1, sg13g2_nor2_1,
sg13g2_a21oi_1, sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_buf_2, sg13g2_buf_8
and sg13g2_sdfrbp_1, and 288 sg13g2_tielo. The 864 spare cells are 2.4%
of the 36,366 logic cells at placement, above the 1.5% first planned,
because the 150 um reach over the edge strips and channels needs that many
clusters. No cluster lacks a type.

The next table gives the farthest logic cell from a spare of each type,
over all 42,258 logic cells of the final DEF and over the 36,366 that were
placed with the spares.

===== ================= =================== ===========================
Type  All cells (um)    Placed with (um)    Farthest cell
===== ================= =================== ===========================
inv   908.4             147.7               clock_trunk_root
nand2 909.6             145.2               clock_trunk_root
nor2  910.7             145.4               clock_trunk_root
aoi21 912.0             141.1               clock_trunk_root
mux2  912.7             144.5               clock_trunk_root
xor2  915.3             141.4               clock_trunk_root
buf2  917.2             140.5               clock_trunk_root
buf8  919.8             141.9               clock_trunk_root
flop  913.4             138.9               clock_trunk_root
===== ================= =================== ===========================

So the cover holds for every cell placed with the spares, and
spare-map failed on flow-1.2 for 99 cells that came later: wire
repeaters, hold delay cells, two fanout buffers and four clock buffers,
along the core_clk trunk in the north channel and in the channels beside
the SRAM columns, which held no logic at placement. The farthest,
clock_trunk_root, stands beside the core_clk pad.

The spares stage (flow/eco_spares.tcl, commit c7ef3fd) runs after the
recheck stage and before fill. It measures every logic cell against the
spares of every type, covers those beyond 150 um with clusters of the
same mix at a cover radius of 120 um, which leaves 15 um for
legalization, legalizes them with every other cell locked, and routes
their tie nets as an ECO. On flow-1.2's recheck database it met the 99
cells, added 21 clusters (numbers 96 to 116, 252 cells with their ties),
and rerouted 63 nets, the new tie nets and the 13 wide-rule clock nets
that every ECO route clears, clean at its first attempt and with no
antenna fault, in 12 minutes. The stage fails if any logic cell is still
out of reach after legalization. The next table gives the final reach of
flow-1.2b.

===== ====== ============= ===================================
Type  Spares Farthest (um) Logic cell
===== ====== ============= ===================================
inv   117    147.7         place13353 (2347.9, 1396.7)
nand2 117    145.2         place13353 (2347.9, 1396.7)
nor2  117    143.4         _38556_ (1672.1, 897.8)
aoi21 117    144.7         wire24465 (1418.2, 1332.5)
mux2  117    143.3         place13257 (2347.9, 1358.9)
xor2  117    140.9         _54264_ (2342.2, 1483.7)
buf2  117    141.1         hold22160 (385.2, 1336.2)
buf8  117    144.7         hold22160 (385.2, 1336.2)
flop  117    140.2         wire24465 (1418.2, 1332.5)
===== ====== ============= ===================================

Every logic cell lies within 147.7 um of a spare of each type, and the
final layout holds 1,053 spare cells and 351 tie cells, 2.5% of its
42,258 logic cells. The spare_map row of signoff/pending is removed.

.. image:: spares.png

The picture shows the clusters of flow-1.2b (marks) over the logic cells
(grey) and the macros (outlines) of the final layout, with the farthest
cell marked by a cross.

3 Decap cells
=============

The routing stage runs analyze_power_grid on VDD at the typical corner and
then insert_decap with a target of 1,250 pF, after global routing and its
antenna repair and before detailed routing (specification 9). The target
is three times the charge that the core switches per cycle, 51.94 mW /
(1.44 V^2 x 86.4 MHz) = 0.417 nF, with the power of release 1.1. Each
cell counts with its small-signal capacitance between VDD and VSS from
ngspice on the kit's transistor netlist (scripts/decap_capacitance.py).
The figures below are spare_map.py's count on the final DEF.

============== ====== ======= ============= ============= ===========
Cell           Cells  Sites   Typical (pF)  Slow (pF)     Share
============== ====== ======= ============= ============= ===========
sg13g2_decap_8 33,684 235,788 1,194.8       1,137.5
sg13g2_decap_4  3,081  12,324    55.2          52.6
Total          36,765 248,112 1,250.0       1,190.1       3.0 x target
============== ====== ======= ============= ============= ===========

The ratio to the switched charge is 3.0 at the typical corner and 2.85 at
the slow one. The row sites of the final layout of flow-1.2b divide as the
next table shows.

=============================== ========= =========
Use                             Sites     Share
=============================== ========= =========
Logic cells                       553,413     20.9%
Spare cells and their ties         12,051      0.5%
Decap                             248,112      9.4%
Ties, diodes and other cells       33,928      1.3%
Plain fill                      1,805,547     68.1%
Row sites                       2,653,051    100.0%
=============================== ========= =========

The ECO stages of release 1.1 added 2,904 cells on 24,684 sites. In
flow-1.2 the ECO and recheck stages placed their 2,435 new or resized
cells with 1.8 million sites still free, so the decap left about 70 times
the room that 1.1's ECO used. The DRC of the filled GDS of flow-1.2b in
rest-1.2b ran the kit's 863 rules and the density deck and counted no
marker, so rule M1.b holds beside every decap cell (section 8).

4 ECO sessions against release 1.1
==================================

The ECO route clears the 13 wide-rule clock nets only inside its detailed
route, after the global route (commit 7e407ce). In eco-wide-rule they were
cleared ahead of the global route, which then gave them fresh guides in
the crowded ECO grid. clock_logic_1_1_net took a 50 um detour south and
back, its capacitance rose from 0.083 to 0.114 pF and the slew at
clock_logic_1_2/A from 0.085 to 0.139 ns, so the launch clock of the
worst core_clk paths (score unit 0 into score unit 1) arrived 0.062 ns
later. Coupling on two data nets gave 0.023 ns more. That was the 0.085 ns
lost against release 1.1. With the routing stage's guides kept, a trial
on 1.1's database after its shift session routed the same nets clean at
+0.284 ns, equal to 1.1, against +0.206 ns with fresh guides.

The table compares each ECO session with release 1.1 and eco-wide-rule.
The drive session's first figure is the func-mode setup slack at the slow
corner on the extraction after the shift session, where it starts, and
the recheck figures are setup and hold on the extraction of the ECO's
final wires.

============== ============================ ============================ ============================
Session        Release 1.1                  eco-wide-rule                flow-1.2
============== ============================ ============================ ============================
route stage    2 antenna rounds, 35 min     (that of 1.1)                3 antenna rounds, 70 min
eco (func)     2,392 cells, 5,340 nets,     2,392 cells, 5,353 nets,     2,362 cells, 5,285 nets,
               3 antenna rounds, 46 min     3 antenna rounds, 52 min     2 antenna rounds, 55 min
eco_shift      49 cells, 2 moved, 99 nets,  60 cells, 42 moved, 187      31 cells, 57 moved, 133
               DRT-0206 and a retry,        nets, no retry, 36 min       nets, no retry, 2 antenna
               36 min                                                    rounds, 43 min
eco_drive      starts at +0.28 ns, 39       starts at +0.21 ns, 36       starts at +0.25 ns, 35
               raised, 101 nets, 31 min     raised and 2 buffered, 184   raised and 2 buffered, 76
                                            nets, hold -0.036 ns left    nets, 2 antenna rounds,
                                                                         hold +0.05 ns, 47 min
recheck        2 rounds, 1 raised,          2 rounds, 3 raised and 1     2 rounds, 3 raised,
               +0.286 / +0.024 ns           buffered, +0.201 / +0.016    +0.249 / +0.023 ns, 14 min
============== ============================ ============================ ============================

Every ECO route of flow-1.2 ended clean at its first attempt, with no
DRT-0206 and no retry. The drive session now starts 0.04 ns above
eco-wide-rule and 0.03 ns below release 1.1, and the recheck stage ends at
+0.249 ns against +0.286 ns in 1.1. The remaining 0.037 ns comes with a
different placement (spares) and routing (decap), and section 5 traces it
along the worst path. The sessions take longer than in 1.1 because each detailed route
works over 36,765 more instances, the decap cells: the routing stage's
first detailed route took 18 minutes and each of its three antenna rounds
about 13, and each ECO route 13 to 20 minutes, so the ECO stage took
2 h 25 min against 1 h 54 min.

5 Timing
========

The sign-off command timed the final database of flow-1.2b in record-1.2b
with the extracted parasitics and 5% OCV. The table gives setup and hold by
mode and corner against signoff-1.1, the recorded run of release 1.1.

===== ======= =============== =============== =============== ===============
Mode  Corner  Setup 1.1 (ns)  Setup 1.2b (ns) Hold 1.1 (ns)   Hold 1.2b (ns)
===== ======= =============== =============== =============== ===============
func  slow    +0.3359         +0.2569         +0.1698         +0.1824
func  typical +4.5540         +4.5411         +0.1179         +0.1264
func  fast    +5.2894         +5.2606         +0.0321         +0.0506
shift slow    +5.8045         +5.9266         +0.1698         +0.1824
shift typical +8.1808         +8.2526         +0.1179         +0.1264
shift fast    +9.5134         +9.5532         +0.0321         +0.0411
bist  slow    +0.3359         +0.2569         +0.1698         +0.1824
bist  typical +4.5540         +4.5411         +0.1179         +0.1264
bist  fast    +5.2894         +5.2606         +0.0321         +0.0506
===== ======= =============== =============== =============== ===============

Setup at the slow corner in func and bist is +0.2569 ns against the target
of +0.10 ns, and hold is +0.0411 ns at its worst (shift, fast corner),
above 1.1's +0.0321 ns. The spares stage changed no setup figure of
record-1.2 and moved hold by at most 1 ps (shift fast +0.0401 ns, func and
bist fast +0.0513 ns in record-1.2).

The worst 20 setup paths of the final database, with the flow's derate at
the slow corner on the final extraction (scripts/worst_paths.tcl), are
listed below with the clock arrival at the launching and capturing
register. The report of flow-1.2b equals that of flow-1.2 line for line. The worst path is the same as in 1.1
(launch 2.658 ns, capture 2.445 ns there): its launch arrives 0.011 ns
later and its capture 0.009 ns earlier, and the rest of the 0.037 ns lost
against 1.1 at the recheck stage is in the data path.

======= ======== ========= ==================================================== ===============================================
Slack   Launch   Capture   Endpoint                                             Startpoint
======= ======== ========= ==================================================== ===============================================
0.249   2.669    2.436     u_correlator.g_score[1].u_score.product_q[36]_reg/D  u_correlator.g_score[0].u_score.post_second_reg/Q
0.278   2.670    2.424     u_correlator.g_score[1].u_score.product_q[39]_reg/D  u_correlator.post_op[7]_reg/Q
0.297   2.702    2.647     u_fit_accumulator.product_q[51]_reg/D                u_fit_accumulator.op_q[0]_reg/Q
0.313   2.669    2.437     u_correlator.g_score[1].u_score.product_q[34]_reg/D  u_correlator.g_score[0].u_score.post_second_reg/Q
0.319   2.669    2.426     u_correlator.g_score[1].u_score.product_q[40]_reg/D  u_correlator.g_score[0].u_score.post_second_reg/Q
0.320   2.670    2.424     u_correlator.g_score[1].u_score.product_q[32]_reg/D  u_correlator.post_op[7]_reg/Q
0.326   2.670    2.424     u_correlator.g_score[1].u_score.product_q[31]_reg/D  u_correlator.post_op[7]_reg/Q
0.330   2.669    2.439     u_correlator.g_score[1].u_score.product_q[30]_reg/D  u_correlator.g_score[0].u_score.post_second_reg/Q
0.340   2.670    2.415     u_correlator.g_score[1].u_score.product_q[37]_reg/D  u_correlator.post_op[7]_reg/Q
0.342   2.669    2.437     u_correlator.g_score[1].u_score.product_q[33]_reg/D  u_correlator.g_score[0].u_score.post_second_reg/Q
0.359   2.669    2.455     u_correlator.g_score[1].u_score.product_q[42]_reg/D  u_correlator.g_score[0].u_score.post_second_reg/Q
0.360   2.670    2.437     u_correlator.g_score[1].u_score.product_q[35]_reg/D  u_correlator.post_op[7]_reg/Q
0.368   2.670    2.439     u_correlator.g_score[1].u_score.product_q[27]_reg/D  u_correlator.post_op[7]_reg/Q
0.375   2.699    2.611     u_warp_engine.point_y[42]_reg/D                      u_warp_engine.u_point_x.use_offset_reg/Q
0.385   2.670    2.435     u_correlator.g_score[1].u_score.product_q[28]_reg/D  u_correlator.post_op[7]_reg/Q
0.388   2.699    2.662     u_warp_engine.point_x[42]_reg/D                      u_warp_engine.u_point_x.use_offset_reg/Q
0.393   2.670    2.423     u_correlator.g_score[1].u_score.product_q[23]_reg/D  u_correlator.post_op[7]_reg/Q
0.405   2.670    2.423     u_correlator.g_score[1].u_score.product_q[38]_reg/D  u_correlator.post_op[7]_reg/Q
0.409   2.670    2.435     u_correlator.g_score[1].u_score.product_q[24]_reg/D  u_correlator.post_op[7]_reg/Q
0.414   2.670    2.439     u_correlator.g_score[1].u_score.product_q[29]_reg/D  u_correlator.post_op[7]_reg/Q
======= ======== ========= ==================================================== ===============================================

All paths are in the core_clk domain. Register names drop the common
prefix u_core.

The worst path was traced stage by stage on the final databases of
release 1.1 and flow-1.2b (report_checks with the clock expanded, slow
corner, final SPEF). The 0.037 ns lost has no single cause. The launch
clock arrives 0.011 ns later, mostly at clock_logic_1_1 (7 fF more on its
output, +0.004 ns) and clock_logic_1_2 (+0.010 ns with its wire to
``clkbuf_regs_1_``), partly given back below. The capture clock arrives
0.009 ns earlier. The data path is 0.018 ns slower, spread over its 42
stages in steps of at most 0.016 ns (_35144_, one more femtofarad and a
slower input slew) with some stages faster (_35166_, 0.029 ns), which
follows from data nets routed differently around the spare and decap
cells.

6 Clock insertion
=================

The project's clock check (make check-clocks) read the insertion delay of
every tree from its pad to every register and SRAM clock pin on the final
database. The table gives the latest pin of each tree at the slow corner,
where the limit of 3.5 ns binds; func and bist give the same figures.

========= ====== ================= ================= ==============
Clock     Pins   Earliest (ns)     Latest 1.2 (ns)   Latest 1.1 (ns)
========= ====== ================= ================= ==============
core_clk  7,716  1.321             3.048             3.051
pix_clk   150    1.175             1.224             1.264
rpt_clk   38     0.879             0.905             0.892
spi_sclk  82     0.993             1.006             1.004
========= ====== ================= ================= ==============

The figures are those of flow-1.2b. flow-1.2 gave the same but for the
earliest core_clk pin (1.320 ns). The 117 spare flops are passed over by
name, since their clock is tied. The sign-off command's clock check passed 36 of 36, with a clock slew of
111.7 ps at the typical corner (1.1: 141.0 ps).

7 Trials
========

Each trial below ran on a scratch copy, and the table gives what it
changed in the flow.

================== ================================================= ==============================================
Trial              What ran                                          Result and change
================== ================================================= ==============================================
spare-cover        the cover of spares.tcl on the placed database    96 clusters at a cover radius of 135 um in
                   of release 1.1, then detailed placement           19 s, placement legal, largest move 14.7 um;
                                                                     a radius of 150 um, with no room for the
                                                                     cluster's own span, would need 77
spare-first-place  the placement stage of flow-1.2 with the spares   stopped: "no free site within 135 um of the
                   sourced before the first legalization             cell bin at 1015.0 1435.0", a cell that global
                                                                     placement had left over a frame bank; the
                                                                     spares now follow the first legalization
decap-trial        analyze_power_grid and insert_decap at 0.85 nF    25,259 cells in 2 s after 97 s of grid
                   on the clock-tree database of release 1.1         analysis, placement legal; a buffer put over
                                                                     a decap cell was legalized one row away, so
                                                                     the ECO stages' legalization keeps off decap
wide-rule-guides   one route of the 13 wide-rule nets on release     cleared before the global route:
                   1.1's database after the shift session, with      clock_logic_1_1_net 0.115 pF, setup +0.206 ns;
                   their wires cleared before or after the global    cleared after it: 0.083 pF, +0.284 ns, equal
                   route                                             to release 1.1, both routes clean; the ECO
                                                                     route now clears them after it (7e407ce)
spare-equiv        the sign-off command's equiv and structure        6 of 6 and 7 of 7, so the spare flops and
                   checks alone on the clock-tree database of        gates need no entry in the configuration
                   flow-1.2
metal-eco-trial    flow/eco_metal.tcl on a copy of flow-1.2's        a spare buf8 put into a four-load net: 3 nets
                   routed database                                   rerouted clean in 23 min at 4 threads, every
                                                                     cell, decap and spare in place; the stage is
                                                                     not yet in the make flow
================== ================================================= ==============================================

8 DRC, LVS, IR drop and the clean-clone build
=============================================

rest-1.2b ran the checks that record-1.2b left out on the same database
from the same commit. The table gives each with the command's time from
its start. Beside it ran the clean-clone build below at 8 threads and,
from 11:20 to 11:45, a CI rehearsal.

============ ==================================================== ========
Check        Result                                               Time (s)
============ ==================================================== ========
coverage     pass, 99.37% of lines, 98.66% of branches            311
mutants      pass, 96.7% of 30 and 90.0% of 20                    3,218
rtl          pass, 7 of 7, 8,029 of 8,030 registers proved,       3,367
             remainder_q[28] in 64 random runs of 20,000 cycles
ir           pass, VDD 0.391%, VSS 0.355% (1.1: 0.398%,           3,371
             0.361%)
lvs          pass, 27 of 27, 345,786 instances and 59,622 nets    4,925
drc          pass, 863 rules and density, 3 of 3                  12,388
============ ==================================================== ========

The DRC's only markers are the kit's 989 Pad.fR markers inside the pad
cells, which the command notes and does not count, as in 1.1. The
comparison with the RTL wrote nothing from 11:31:44 to 12:14:04 while the
command's process was busy with the IR drop check (one thread at a whole
core, 23 GB), as in the whole runs of 1.0 and 1.1 that it failed, but
this time it then passed. With record-1.2b, where it passed in 572 s, the
command notes that nothing fails under the rtl row of signoff/pending,
so the row is removed. Its memory peaked at 44.9 GB used on the machine
of 47 GB at 12:24, with the clean-clone build's ECO session beside it,
whose processes were given an OOM score of 1000 so that the kernel would
take them first.

build-1.2 is a fresh clone of main (65d805c, whose flow files for every
stage up to recheck equal those of c7ef3fd) built with an empty build
folder by ``make recheck`` at 8 threads from 10:22 to 14:24, and then,
fast-forwarded to 13ccb6f, by ``make gds views``, which ran only the
spares stage and the stages after it. Every stage key of the two commits
up to recheck is equal, and make rebuilt none of those stages. Its files
were compared with flow-1.2b: the final DEF and netlist, both view
netlists, the LEF, the three Liberty views, the three SDC views and the
databases of the synthesis, floorplan, placement, clock tree, routing,
ECO, recheck, spares, fill and final stages are equal byte for byte. The
three SPEF files differ only in their ``*DATE`` line, and the GDS only in
the dates of its 534 library and structure headers (compared with those
dates zeroed, which tells flow-1.2's GDS from flow-1.2b's). The clean
build took 4 h 09 min of run time from an empty folder to the views.

9 Release bars
==============

signoff-1.2-release is ``make signoff SIGNOFF_FLAGS=--release`` at 8
threads in build-1.2, the fresh clone of section 8, fast-forwarded to
commit 6cfd1f0. Commits after 13ccb6f change only records and documents,
so every stage key matched and make rebuilt no stage. The project's own
checks ran from 15:41:18 to 15:48:05, and the command, ``signoff run
signoff/pipestone.toml -j 12 --release``, from 15:48:05 to 19:46:32 (4 h
05 min in all). Nothing else ran on the machine but that sampling and the
editing of records. Its used memory, sampled every two minutes from 17:23,
stayed between 26.1 and 26.4 GB of 47 GB. The command ended in::

    SIGNOFF FAIL pipestone (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, faults

The checks that differ from record-1.2b and rest-1.2b are the following,
with the command's own time from its start (s):

============ ============================================ ======
Check        Result                                       Time
============ ============================================ ======
record       pass, 19 of 19: the 17 figures of            0
             runs/signoff.csv equal the measured ones,
             none missing either way
rtl          fail, 4 of 6                                 4,015
lvs          pass, 27 of 27                               5,465
drc          pass, 591 rules of the main deck and 37 of   14,315
             the density deck, 3 of 3
============ ============================================ ======

Every other check passed with the figures of record-1.2b and rest-1.2b:
setup +0.25685 ns and hold +0.041083 ns (slack 63 of 63), power
51.96 mW, IR drop (2 of 2), LVS (27 of 27), routing (6 of 6), coverage
(3 of 3), mutants (2 of 2), gatesim (20 of 20), bench (16 of 16) and
rebuilt (7 of 7). The project's own checks gave the figures of section 1:
clock insertion at most 3.048 ns, frame-bank read paths at least
1.417 ns at placement and 1.688 ns on the final database, 8 scan chains
of 995 to 996 flops flushed in 1,060 cycles, 5 of 5 control outputs
known through reset on both netlists, the floorplan, views (11 read),
pads, bonding and spare reach.

The comparison with the RTL failed as in the whole runs of 1.0 and 1.1. It
read the RTL as written by 15:52:56 and ended a first proof by 15:58, then
wrote nothing until it began the optimised reading at 16:49:31. At 16:30
the command's process held a whole core (105%, one thread at 63%) with no
tool of its own running, and the DRC check had not yet started. It failed
at 16:54:50 with 2,145 of 7,935 registers and 742 of 2,852 macro inputs
differing and 250 RTL registers without a partner, the figures of
signoff-quiet. The same check passed on the same database in record-1.2b
(572 s) and in rest-1.2b (3,367 s, after 42 minutes without output), and
alone in rtl-alone-1.2r (7 of 7 in 314 s from 19:48:46, every compare
point proved but remainder_q[28] on 20,000 random cycles). Its row is back
in signoff/pending as a fault of the command, with this evidence.

Under the release bars DRC ran the main deck and the density deck and left
out the kit's extra rules, as the command does for a release of over
10,000 cells. No marker was counted, and the 989 Pad.fR markers inside the
pad cells were noted as before. The 863-rule set, extra rules included,
passed in rest-1.2b on the same GDS. DRC wrote its first file at 16:52:57,
after the silent stretch of the comparison, and ended at 19:46:26 (2 h 54
min), most of it in the density deck on one core (10,390 s against 9,077 s
in rest-1.2b). The whole run took 44 minutes more than that of release
1.1, about the length of that stretch. The 118 figures of the command's
report equal those of record-1.2b and the 7 of rest-1.2b, but the
simulation time of rtl.

With this run the release bars ran on 1.2 from a fresh clone of the
release commit with an empty build folder, and every check passed but
the comparison with the RTL, which passes alone on the same database.

10 Open
=======

The items below are open for release 1.2.

- SIGNOFF PASS. signoff-1.2-release ended in SIGNOFF FAIL on the
  comparison with the RTL alone, which fails inside every whole run but
  one since release 1.0 and passes alone on the same files. Its row is
  in signoff/pending with a reason that starts with 'tool:', and the run
  alone, equiv and gatesim stand in.
- spares.tcl calls global_connect after it marks the spares dont_touch,
  so that call connects only the spare flops; the fill stage connects the
  rest. Moving the call ahead of the flags changes the placement stage's
  key and so waits for the next build from placement.
- Known weaknesses carried from 1.1: the bistreset assertions are off
  across the reset, and the frame-bank read latency is asserted only in
  the unit bench.
