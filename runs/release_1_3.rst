.. ============================================================================
.. release_1_3.rst  Frame starts, cut rows and reset races, release 1.3
.. ============================================================================

=====================================================
Release 1.3: frame starts, cut rows and reset races
=====================================================

Release 1.3 mends seven faults found at the pins of release 1.2 and lays
the chip out again from synthesis. Five are in the RTL: a frame was taken
from its first pixel rather than from pix_frame_valid rising, a line cut by
the frame end counted as a completed row, a frame start in a soft reset's
clear stretch counted as dropped, a pair stopped just after its frame end
lost its number, and the SRAM wrappers' quiet-cycle assertions fired on a
legal rst_n during BIST. Two are checks weaker than the corner that the
documents named: the hold of spi_cs_n through the SPI transfer clear was
timed nowhere, and the clock insertion and frame-bank checks read the
nominal extraction for slow-corner limits. This record holds the RTL
changes and their tests, the build flow-1.3 and the runs that judged it.

1 Runs
======

The table lists the runs of this record.

==================== ============================================================ ===============================================
Run                  Command, commit, time                                        Result
==================== ============================================================ ===============================================
flow-1.3a            ``make gds views`` at 8 threads in a fresh clone of main     stopped in the routing stage: setup -0.535 ns
                     (049b3d4), 05:29 to 06:00; place 05:36 to 05:41, clock tree  after the clock tree (section 3)
                     05:41 to 05:45
chain-trial          the clock tree database of flow-1.3a in a session of its     -0.53 ns, +0.23 ns once 52 chained rebuffer
                     own at 2 threads, 05:52                                      cells are removed, +0.35 ns after repair
flow-1.3             ``make gds views`` at 8 threads in the same clone at         final stage: setup +0.065 ns, TNS 0, hold
                     0745d25, clock tree stage onward, 05:57 to 08:10             +0.033 ns on its own timer; every route clean
function-1.3         ``signoff run ... -j 4 --only                                SIGNOFF PARTIAL, 5 of 5 passed: coverage
                     lock,design,bench,coverage,mutants``, 84f54ed (RTL of        99.375% of lines, 98.657% of branches, mutants
                     9223d87), h7_function                                        28 of 30 and 18 of 20
own-1.3              ``make check check-views check-scan scan-flush check-clocks  every check passes (section 5)
                     check-bank-final check-cs-clear check-xreset
                     check-xreset-final check-bonding check-spares`` at 8
                     threads in the clone at cfd8980, no stage rebuilt
record-1.3           ``signoff run signoff/pipestone.toml -j 8 --record --only``  SIGNOFF PARTIAL, 24 of 24 passed, rtl included;
                     over 29 checks (all but coverage, mutants, ir, drc, lvs),    17 figures written to runs/signoff.csv
                     cfd8980, 08:33 to 08:45, beside own-1.3
rest-1.3             ``signoff run signoff/pipestone.toml -j 8 --only ir,lvs      SIGNOFF PARTIAL, 2 of 2 passed: LVS 27 of 27
                     --out build/signoff/rest13``, 2e45875 (same database), about (345,656 instances, 59,632 nets, 48 ports), IR
                     65 min from 08:50, beside a CI rehearsal                     drop VDD 0.379%, VSS 0.380%
signoff-1.3-release  ``make signoff SIGNOFF_FLAGS=--release`` in the clone of     SIGNOFF FAIL: 29 passed, failed rtl (the tool:
                     flow-1.3 at 80fed61, no stage rebuilt; own checks 10:22 to   row), not applicable lock, frozen, levels and
                     10:26, the command 10:26 to 13:07, beside build-1.3          faults; DRC 0 (section 7)
build-1.3            ``make gds views`` at 8 threads (nice 19) in a second fresh  every database, DEF, netlist and view equal to
                     clone of main at 80fed61 with an empty build folder, 10:40   flow-1.3's; SPEF and GDS differ only in their
                     to 13:19, beside signoff-1.3-release                         dates (section 8)
rtl-alone-1.3r       ``signoff run signoff/pipestone.toml -j 8 --only rtl --out   SIGNOFF PARTIAL, 7 of 7 passed in 149 s
                     build/signoff/rtl_alone_13r`` on the same database, 80fed61,
                     after signoff-1.3-release
==================== ============================================================ ===============================================

flow-1.3 took 2 h 13 min from the clock tree stage to the views, against
about 3 h 50 min for the same stages of flow-1.2: the routing stage took
32 minutes (70 in 1.2) with no antenna fault after its first repair, the
ECO stage 72 minutes for its func, shift and drive sessions (2 h 25 min),
and the recheck stage ended in two rounds. Synthesis gives 32,093 cells
(1.2: 32,036).

2 RTL changes and their tests
=============================

Each change has tests in the unit benches that fail on the RTL of release
1.2 (7c2b13c) and pass on 720aed6 and 9223d87. The new unit bench
pin_cases_tb drives the whole chip at the pins through each fault.

============================= ================================= ============================================
Change                        Cause                             Tests (on 7c2b13c, on 1.3)
============================= ================================= ============================================
Frame start word written when pix_capture sent a word only for  pix_capture_tb: 13 of 19 fail, 19 pass;
pix_frame_valid rises, with   a pixel or a frame end, and the   pixel_path_tb: 11 of 24 fail, 24 pass;
or without a line; frame end  frame start rode on the first     pin_cases_tb frame_without_lines (21 of
for every frame that started  pixel                             24 checks fail) and frame_start_busy (8 of
                                                                18)
A row counts only when the    last_line_done looked at the      pixel_path_tb cut lines at b = 1, 2 and 4;
last line of its bin brought  line count alone                  pin_cases_tb line_cut (56 of 222 fail:
all 256 x b pixels                                              word 4 0x0100 for 0x0001)
A drop counts only while a    capture_allow, which includes     front_end_tb clear stretch; pin_cases_tb
pair, a packet or BIST is     the soft reset's clear stretch,   soft_reset_frame_start (22 of 80 fail)
busy (capture_busy)           decided the drop
The pair takes its number at  pair_count rose in OPEN, two      sequencer_tb (5 checks fail); pin_cases_tb
the frame end that starts it  cycles after the copy             frame_end_reset (14 of 51 fail)
Wrapper assertions skip the   the check compared BIST_EN with   sram_wrapper_tb (stops at the first reset);
edges that a reset reaches    the previous edge's value         pin_cases_tb reset_during_bist (stops)
============================= ================================= ============================================

The chip bench run ``tb/run.sh +test=bistreset +seed=9 +strict``, which
keeps the assertions on across the reset, now passes (it stopped on the
first frame-bank wrapper in 1.2).

3 Rebuffer strings at the clock tree stage
==========================================

flow-1.3a placed the new netlist with setup at -1.044 ns before repair
(release 1.2's flow on its own RTL: +0.005 ns after a small repair). The
placement stage's repair then strung 45 sg13g2_buf_1 rebuffer cells in
series on one warp engine net, and the clock tree stage's repair stopped on
that path::

    0.274    8.854 ^ _43092_/Y (sg13g2_o21ai_1)
    0.201    9.055 ^ rebuffer20604/X (sg13g2_buf_1)
    ...      (43 more sg13g2_buf_1)
    0.132   13.700 ^ rebuffer20457/X (sg13g2_buf_1)
           14.037   data arrival time
           -0.535   slack (VIOLATED)   u_warp_engine.point_x[25]_reg/D

The clock tree stage (0745d25) now removes every rebuffer cell that drives
or is driven by another before its setup repair, and repeats once if the
repair builds a new string. In flow-1.3 it removed 44 cells, then 10.

========================== ============== ==============
Clock tree stage           flow-1.3a      flow-1.3
========================== ============== ==============
Setup WNS (own timer)      -0.535 ns      +0.143 ns
Setup TNS                  -0.858 ns      0
Hold WNS                   +0.100 ns      +0.100 ns
Rebuffers in strings left  45             2
========================== ============== ==============

4 Timing of flow-1.3
====================

The table compares the sign-off command's figures of record-1.3 with those
of release 1.2 (record-1.2b).

==================================== ======================= =======================
Figure                               record-1.3              record-1.2b
==================================== ======================= =======================
Setup, func and bist, slow corner    +0.1461 ns              +0.2569 ns
Hold, every mode and corner          +0.0039 ns (removal of  +0.0411 ns
                                     rst_n, shift, fast)
Data hold, every mode and corner     +0.0627 ns (fast)       +0.0506 ns (func)
Power, func workload, typical        52.05 mW                51.96 mW
Wire length                          4.622 m                 4.538 m
Timed endpoints                      58,838                  58,777
==================================== ======================= =======================

The worst setup path runs inside the fit accumulator (op_q[3] to
product_q[51]). The worst hold figure is the removal check of rst_n at the
first stage of the core reset synchronizer in shift mode at the fast
corner, 3.9 ps, which passes but leaves little. The final stage's own
timer reads setup +0.065 ns on the nominal extraction.

5 The project's own checks
==========================

own-1.3 ran every check of ``make signoff`` on flow-1.3.

========================== ======================================================================
Check                      Result
========================== ======================================================================
check-clocks               core_clk 3.174 ns at the slow corner on the slow extraction (func and
                           bist; 3.048 ns in 1.2 on the nominal one), pix_clk 1.290, rpt_clk
                           1.113, spi_sclk 1.064 ns; limit 3.5 ns, PASS
check-bank-final           512 of 512 paths, worst 1.704 ns on the slow extraction, no cell
                           between pin and capture flop; 1.416 ns at placement, PASS
check-cs-clear             46 held data pins at each corner; worst +0.069 ns fast (scan data
                           pin of the acknowledge synchronizer, through shift[12]), +0.109 ns on
                           a functional pin (spi_req_wdata[12]); typ +0.152, slow +0.314, PASS
check-scan, scan-flush     8 chains of 996 to 997 flops, flush in 1,061 cycles, PASS
check-xreset, -final       5 of 5 control outputs known in 29 samples during reset and 798
                           after, on both netlists, PASS
check-views                11 views read back, PASS
check-spares               108 clusters, every logic cell within 149.4 um of each type, PASS
check-bonding              72 pads, 72 wires of 1.60 to 1.96 mm, PASS
check (floorplan)          PASS
========================== ======================================================================

The final stage's report (final/cs_clear.rpt) gives the same path on the
nominal extraction: +0.074 ns fast, +0.152 typ, +0.303 slow.

6 Function checks
=================

function-1.3 ran the chip bench and the pin bench (as eight extra runs)
with coverage and mutants. Mutants 31, 95 and 99 are those of release 1.2
(tb/README.rst). Mutant 21, the lost reset of release_q in the pixel
domain's reset synchronizer, is new to the draw: the pixel domain then
enters reset one pix_clk edge after rst_n falls and leaves it on time,
which shows at the pins only if pix_clk stops across rst_n, which the
integration notes forbid (section 3). A bench with pix_clk stopped fails 4
checks with the mutant and passes on the RTL; it is not in the project.
tb/README.rst, a locked file, still lists three survivors and gives the
``+strict`` bistreset run as a miss, which now passes.

7 Release bars
==============

signoff-1.3-release is ``make signoff SIGNOFF_FLAGS=--release`` in the
clone that holds flow-1.3, fast-forwarded to 80fed61. make rebuilt no
stage, and every own check passed again with the figures of section 5.
The command judged 33 checks and ended as follows.

::

    PASS  drc          3 of 3 items passed, 9633 s
    PASS  lvs          27 of 27 items passed, 4678 s
    PASS  record       19 of 19 items passed, 0 s
    FAIL  rtl          4 of 6 items passed, 2410 s
    SIGNOFF FAIL pipestone (not signed off): 29 passed; failed: rtl;
        not applicable: lock, frozen, levels, faults

DRC ran the 591 rules of the main deck and the density deck on the filled
GDS with no counted marker. The 989 markers where a bond pad meets its
I/O cell lie inside the kit's cells, which the deck does not count, as in
1.2. The record check found the 17 figures of runs/signoff.csv equal, and
setup (+0.1461 ns), hold (+0.0039 ns) and power (52.05 mW) equal those of
record-1.3. The lock check had nothing to compare in this clone, which
has no copy of the specification's limits beside it. The lock is
compared in function-1.3 and in every CI run.

The comparison with the RTL read the RTL as written by 10:28:47, wrote
nothing until its optimised reading began at 11:04:50, and failed at
11:06:48 with 807 of 7,947 registers and 742 of 2,852 macro inputs
differing, the pattern of every whole run that failed it since 1.0. Run
alone on the same database right after (rtl-alone-1.3r), it passed 7 of 7
in 149 s, with 8,041 of 8,042 registers proved and the last one,
remainder_q[28] of the peak fit, on 20,000 random cycles. The tool: row
in signoff/pending holds this evidence.

build-1.3 ran beside the command at nice 19 on the remaining cores, so
this run did not have the machine to itself, unlike signoff-1.2-release.

8 Clean-clone rebuild
=====================

build-1.3 is ``make gds views`` at 8 threads in a second fresh clone of
main at 80fed61 with an empty build folder. It took 2 h 39 min at nice 19
beside signoff-1.3-release. Its files were compared with flow-1.3's as
shown in the following table.

========================================== =====================================================
Files                                      Result
========================================== =====================================================
stage keys (inputs.sha256) and databases   equal byte for byte, every stage from synthesis to
                                           views
DEF, netlists, LEF, Liberty, SDC           equal byte for byte
SPEF (ECO, recheck, final, slow and fast)  equal but for the ``*DATE`` line
GDS (final, streamed, sealed, fill layers) equal in size; the 3,198 differing bytes of the final
                                           GDS all lie in its 533 BGNLIB and BGNSTR date records
========================================== =====================================================

9 Not run and open
==================

- SIGNOFF PASS waits on the comparison with the RTL inside a whole run, a
  fault of the command (signoff/pending).
- The hold figure of 3.9 ps (removal of rst_n in shift mode at the fast
  corner) is thin.
- Two weaknesses of pix_capture in 1.3 were known by reasoning. A pixel
  at the rising edge of pix_frame_valid was lost when the previous frame
  wrote a word on every edge and the frame blanking was a single pix_clk
  edge, because the spare word was then still full. Frames a few pix_clk
  edges long, one after the other, could meet a full pixel FIFO, whose
  reader paused after every frame end, and lose words. Release 1.4 mends
  both (runs/release_1_4.rst, section 2).
- The spare cells' own global_connect in the placement stage runs after
  their dont_touch flags, so the fill stage connects their supply pins.
  Moving it changes the placement key, which waits for a new layout.
