.. ============================================================================
.. release_1_4.rst  Frame words and the end of BIST, release 1.4
.. ============================================================================

==============================================
Release 1.4: frame words and the end of BIST
==============================================

Release 1.4 mends three faults of the RTL of release 1.3 and lays the chip
out again from synthesis. Two lost pixels or frame starts on input that the
pixel port allows: a frame whose first pixel came at its rise, one edge
after the previous frame ended, lost that pixel, and runs of frames a few
edges long, one edge apart, filled the pixel FIFO and lost frame start and
end words. The third let a frame that started in the cycle after BIST
ended go neither captured nor counted. This record holds the RTL changes
and their tests, the build flow-1.4 and the runs that judged it.

1 Runs
======

The table lists the runs of this record.

==================== ============================================================ ===============================================
Run                  Command, commit, time                                        Result
==================== ============================================================ ===============================================
function-1.4         ``signoff run signoff/pipestone.toml -j 4 --only             SIGNOFF PARTIAL, 5 of 5 passed: coverage
                     lock,design,bench,coverage,mutants --out                     99.37% of lines, 98.66% of branches, mutants
                     build/signoff/function14``, 305a850, 18:00 to 18:10          28 of 30 and 18 of 20
flow-1.4a            ``make gds views`` at 8 threads in a fresh clone of main     stopped in the routing stage: setup -0.366 ns
                     (305a850), 18:00 to 18:14; place 18:01 to 18:06, clock tree  after the clock tree (section 3)
                     to 18:11
trial-1.4a           the clock tree database of flow-1.4a in sessions of their    +0.132 ns once the 164 chained rebuffer cells
                     own at 2 threads, 18:12                                      are removed and setup is repaired without
                                                                                  buffering; -0.271 ns with buffering
flow-1.4             ``make gds views`` at 8 threads in the same clone at         final stage: setup +0.133 ns, TNS 0, hold
                     a52cb30, clock tree stage onward, 18:14 to 20:11             +0.014 ns on its own timer; every route clean
ci-1.4               ``.ci/run`` in a fresh clone with an empty HOME, a52cb30,    ci exit 0
                     18:20 to 18:37, beside flow-1.4
signoff-1.4          ``make signoff`` (``--record``) in a clone of main at        ended by the kernel's out-of-memory killer at
                     eb3b852 with flow-1.4's build folder, no stage rebuilt; own  21:06: 26 checks passed, rtl among them, and
                     checks 20:16 to 20:25, the command 20:25 to 21:06            slack failed (removal -0.0335 ns, section 4)
flow-1.4m            ``make gds views`` at 8 threads in a copy of flow-1.4's      final stage: setup +0.133 ns, TNS 0, hold
                     build folder at b0288b2, mend stage onward, 20:55 to 21:24   +0.014 ns on its own timer; one delay cell
                     (a first attempt at 7ec681d was stopped in the mend stage)   before the core reset synchronizer
mend-margin          ``eco_mend.tcl`` with MEND_MARGIN=0.02 in func mode on       picks the two func endpoints of section 3;
                     flow-1.4m's recheck database, in a folder of its own         the macro check does not fire (section 10)
signoff-1.4m         ``make signoff`` (``--record``) in a clone of main at        ended with the machine during DRC: 28 checks
                     9ccc751 with flow-1.4m's build folder, no stage rebuilt,     passed, slack (63 of 63), rtl (7 of 7) and
                     21:26 to after 22:46, nothing else running                   LVS (27 of 27) among them; no verdict
build-1.4            ``make gds views`` and every own check of ``make signoff``   own checks all pass; final stage setup
                     at 8 threads in a fresh clone of main (e904da9) with an      +0.133 ns, hold +0.014 ns, one mend cell,
                     empty build folder, on a new machine, 03:04 to 07:42         as flow-1.4m; views equal the committed ones
record-1.4           ``signoff run signoff/pipestone.toml -j 8 --record --only``  SIGNOFF PARTIAL, 24 of 24 passed (frozen,
                     over 28 checks (all but coverage, mutants, rtl, ir, drc,     levels, faults, record not applicable); 17
                     lvs), build-1.4 at 41d2021, 07:24 to 07:44, beside drc-1.4   figures written to runs/signoff.csv
rtl-1.4              ``signoff run ... -j 8 --only rtl --out                      SIGNOFF PARTIAL, 7 of 7 passed
                     build/signoff/rtl14``, 41d2021, 07:44 to 07:49
rest-1.4             ``signoff run ... -j 8 --only lvs,ir``, 41d2021, from 07:49  ended by the out-of-memory killer at 08:22
                     beside drc-1.4                                               (30 GB); no result
drc-1.4              ``signoff run ... -j 6 --only drc --out                      ended with the machine before DRC ended; no
                     build/signoff/drc14``, 41d2021, on build-1.4's GDS           result
ir-1.4               ``signoff run ... -j 4 --only ir``, 41d2021, 08:57 to 09:11  SIGNOFF PARTIAL, ir passed; its report
                                                                                  went with the machine before its figures
                                                                                  were read
build-1.4b           ``make gds views`` and every own check of ``make signoff``   own checks all pass; every stage figure of
                     at 8 threads in a fresh clone of main (facbfa6) with an      build-1.4; views equal the committed ones
                     empty build folder, on a new machine, 00:05 to 02:17
signoff-1.4-release  ``signoff run signoff/pipestone.toml -j 12 --release`` on    SIGNOFF FAIL, 30 passed, drc failed on
                     build-1.4b right after its own checks, facbfa6, 02:17 to     M4Fil.h in two 800 um windows (section 9)
                     04:05, nothing else running
signoff-1.4c-release ``make signoff SIGNOFF_FLAGS=--release`` in build-1.4b's     SIGNOFF PASS, 31 passed; not applicable:
                     clone at e270777: the GDS stage, the own checks, then the    frozen, levels, faults
                     command, 04:30 to 06:33, nothing else running
==================== ============================================================ ===============================================

flow-1.4 took 1 h 57 min from the clock tree stage to the views: the
routing stage 20 minutes, the ECO stage 68 minutes for its func, shift and
drive sessions, and the recheck stage two rounds in 8 minutes. Synthesis
gives 32,453 cells, 7,959 of them flops (1.3: 32,093 and 7,974). The
fifteen flops fewer are the spare word and the hold counter, less the two
new state bits.

2 RTL changes and their tests
=============================

pix_capture wrote a frame start word at the rise of pix_frame_valid and,
when the rise carried a pixel, the pixel through a one-word spare that
emptied only on an edge without a word. A frame whose words filled every
edge up to its frame end word, followed by a single edge of frame
blanking, left the spare full, and the next frame lost the pixel at its
rise. A rise that carries a pixel now writes only the line start word, so
every edge gives one word at most. The front end takes a pixel word that
arrives outside a frame as the frame start as well: it decodes the start
first and takes the word as the line start in a later cycle.

The front end read nothing for ten core cycles after every frame end, so
that the sequencer had answered frame_done before the next frame start
was judged. With a start and an end word for every frame, frames a few
edges long filled the 8-word pixel FIFO. Reads now pause only while the
end of a captured frame is on its way to frame_done, four cycles, after
which frame_done has set the store roles and pair_busy that the next
start needs. At most two captured frames follow each other before a pair
makes the sequencer busy, so the FIFO holds their pauses. An edge gives
one word at most and the reader takes up to two words per pix_clk period,
pausing for one cycle when a start rides on a pixel word and before each
line buffer write, so the FIFO drains between them. pixel_path_tb, with a
pixel clock 0.2% faster than half the core clock, never sees it full.

The sequencer registers pipe_clear from the soft reset, its clear stretch
and bist_active, so pipe_clear stayed high for one cycle after bist_active
fell, while capture_busy was already low. A frame start in that cycle was
treated as one that meets a soft reset. capture_busy now holds that cycle
too, so such a frame is dropped and counted, and only a soft reset gives
neither outcome.

Each change has tests that fail on the RTL of release 1.3 (b5b8b5f) and
pass on 305a850, as listed in the following table.

============================== ================================================================
Change                         Tests (checks failing on b5b8b5f, of the total)
============================== ================================================================
One word per edge, start       pix_capture_tb: 9 of 23, among them one-line frames one edge
carried by a pixel word        apart (every pixel kept) and four runs of 5,000 random edges
                               against the interface rules, frame blanking down to one edge;
                               front_end_tb: 3 of 59 (a start carried by its line start word);
                               pixel_path_tb: one edge of frame blanking at b = 1, 2 and 4;
                               pin_cases_tb one_edge_blanking: 6 of 264 (site 0 flagged rows
                               in pair (b, c), word 4 0x0001 for 0x0100)
Reads pause only for a         pixel_path_tb: 29 frames of 1 to 3 edges one edge apart, with
captured frame's end           and without pixels, at b = 1, 2 and 4 (2 done, 27 dropped), and
                               no pixel FIFO word lost (12 of 37 with the line above);
                               front_end_tb: the next start judged in the cycle after
                               frame_done, with the pair stand-in timed as the sequencer;
                               pin_cases_tb short_frames: 6 of 126 (24, 29 and 34 frames,
                               FRAME_NUMBERS and DROP_COUNT short)
Busy in the last BIST clear    sequencer_tb: 3 of 5,827 (busy in that cycle, and no pipe_clear
cycle                          without busy outside a soft reset); pin_cases_tb
                               bist_end_frame_start: 3 of 9 (a frame rising 84.6 ns before
                               bist_done neither dropped nor captured)
============================== ================================================================

pin_cases_tb passes 1,158 of 1,158 checks in eleven cases on 305a850, and
every unit bench passes.

3 Rebuffer strings at the clock tree stage
==========================================

flow-1.4a ended its clock tree stage at setup -0.366 ns. The stage's first
setup repair left 30 rebuffer cells in strings, and its second pass
removed them and repaired again, reaching +0.383 ns with 190 new buffers,
164 of them in strings. After the hold repair and legalization the worst
path ran through 42 of them in series::

    0.255    8.595 ^ _41538_/Y (sg13g2_o21ai_1)
    0.187    8.781 ^ rebuffer22386/X (sg13g2_buf_1)
    ...      (40 more sg13g2_buf_1)
    0.102   13.028 ^ rebuffer22347/X (sg13g2_buf_1)
           13.740   data arrival time
           -0.366   slack (VIOLATED)   u_fit_accumulator.product_q[39]_reg/D

On that database (trial-1.4a), removing the 164 chained cells alone gave
+0.035 ns, and a setup repair without buffering then gave +0.132 ns with
no string left. A repair with buffering, as the ECO stage runs it, stopped
at -0.271 ns with 167 chained cells, so the run was stopped before
detailed routing. The clock tree stage (a52cb30) now removes any string
that its second pass leaves and repairs once more without buffering.

========================== ============== ==============
Clock tree stage           flow-1.4a      flow-1.4
========================== ============== ==============
Setup WNS (own timer)      -0.366 ns      +0.385 ns
Setup TNS                  -0.922 ns      0
Hold WNS                   +0.100 ns      +0.100 ns
Rebuffers in strings left  164            0
========================== ============== ==============

4 Removal at the fast corner
============================

signoff-1.4 failed one item of the slack check, the removal of rst_n at
the first stage of the core reset synchronizer in shift mode at the fast
corner (1 of 2,088 endpoints). In shift mode the synchronizers are
bypassed, so rst_n is timed against core_clk. Release 1.3 passed the same
check by 3.9 ps::

    0.2891    0.9257 ^ fanout23953/X (sg13g2_buf_1)
    0.0127    0.9385 ^ u_core.u_core_reset.meta_q_reg/RESET_B (sg13g2_sdfrbp_1)
              0.9385   data arrival time
    ...
             -0.1307    0.9720   library removal time
                       -0.0335   slack (VIOLATED)

The ECO sessions read one nominal extraction at every corner, and they
mend the removal checks that repair_timing leaves only below zero.
Sign-off times the fast corner on 0.88 times the nominal capacitance,
which brings rst_n to the pin earlier than the ECO's timer sees it. The
mend stage (7ec681d, b0288b2) runs between the recheck and spares stages.
It extracts the recheck database at the fast corner, judges func and
shift in sessions of their own, and puts a delay cell before every hold or
removal endpoint below +0.01 ns there. In flow-1.4m it found nothing in
func and one endpoint in shift, meta_q RESET_B at -0.0646 ns. With a
margin of +0.02 ns (the first attempt, and mend-margin) the func session
also picked u_channel_3.warp_rd_data[60] at +0.0118 ns and
u_pix_capture.data_q[6] at +0.0162 ns, which sign-off passes. The first
lies on a frame-bank read path, which must take no delay cell, so the
margin was set to +0.01 ns.

5 Timing of release 1.4
=======================

The table compares the worst paths of signoff-1.4m's timing reports with
the figures of release 1.3 (record-1.3). record-1.4 on build-1.4 gives
the same setup and hold figures (+0.10773 and +0.025913 ns).

==================================== ======================= =======================
Figure                               signoff-1.4m            record-1.3
==================================== ======================= =======================
Setup, func and bist, slow corner    +0.1077 ns              +0.1461 ns
Hold, every mode and corner          +0.0259 ns (pix_data[6] +0.0039 ns (removal of
                                     to data_q[6], func and  rst_n, shift, fast)
                                     bist, fast)
Removal of rst_n at the core reset   +0.1933 ns              +0.0039 ns
synchronizer, shift, fast
==================================== ======================= =======================

The worst setup path runs inside the fit accumulator (op_q[0] to
product_q[50]), as in 1.3. The worst removal check in shift mode is now
that of the pixel reset synchronizer (+0.1028 ns).

6 The project's own checks
==========================

``make signoff`` ran every own check before the command, on flow-1.4 in
signoff-1.4 and on flow-1.4m in signoff-1.4m. Each passed both times, with
the figures of flow-1.4m listed in the following table. They equal those
of flow-1.4 but for the frame-bank paths (1.961 ns) and the one logic cell
more.

========================== ======================================================================
Check                      Result
========================== ======================================================================
check-clocks               core_clk 3.274 ns at the slow corner on the slow extraction (func and
                           bist; 1.3: 3.174 ns), pix_clk 1.422, rpt_clk 1.026, spi_sclk 1.081
                           ns; limit 3.5 ns, PASS
check-bank-final           512 of 512 paths, worst 1.960 ns on the slow extraction (1.3: 1.704
                           ns); 1.418 ns at placement, PASS
check-cs-clear             46 held data pins at each corner; worst +0.101 ns fast, +0.200 typ,
                           +0.410 slow (spi_req_write through shift[6] of the SPI slave), PASS
check-scan, scan-flush     8 chains of 994 to 996 flops, flush in 1,060 cycles, PASS
check-xreset, -final       5 of 5 control outputs known in 29 samples during reset and 798
                           after, on both netlists, PASS
check-views                11 views read back, PASS
check-spares               116 clusters, each of the 43,155 logic cells within 149.4 um of every
                           type, PASS
check-bonding              72 pads, 72 wires of 1.60 to 1.96 mm, PASS
check (floorplan)          PASS
========================== ======================================================================

7 Function checks
=================

function-1.4 ran the chip bench and the pin bench with coverage and
mutants on the RTL of 305a850. Lines are 99.37% covered (1,578 of 1,588)
and branches 98.66% (660 of 669). Mutants 28 of 30 and 18 of 20 are
caught, and the survivors are 21, 31, 95 and 99, the same draw as in
1.3 (runs/release_1_3.rst, section 6). tb/README.rst, a locked file,
still lists three survivors and gives the ``+strict`` bistreset run as a
miss, which passes.

8 Whole runs
============

signoff-1.4 is ``make signoff`` in a clone of main at eb3b852 whose build
folder is flow-1.4's, so make rebuilt no stage, and the own checks of
section 6 passed before the command. The command ran from 20:25 until
21:06, when the kernel's out-of-memory killer ended its main process at
25 GB, while flow-1.4m and the mend-margin session ran beside it. It had
judged 27 checks::

    FAIL  slack        62 of 63 items passed, 359 s
            fail removal/shift/fast_1p32V_m40C: -0.033526 ns (at least 0),
            rst_n to u_core.u_core_reset.meta_q_reg/RESET_B
    PASS  rtl          7 of 7 items passed, 2337 s
            note: not a full proof: 1 of 26888 compare points rest on 20000
            random cycles (u_core.u_peak_fit.remainder_q[28])
            note: nothing fails under the pending row pipestone:rtl:* in
            signoff 1.6d: remove the row if its fault is mended

The other 25 passed: lock, rebuilt, design, size, structure, bench,
equiv, antenna, placement, crossings, parasitics, electrical, corners,
coverage, grid, exceptions, constrained, clocks, sdc, gatesim, macros,
power, routing, mutants and ir. DRC, LVS and the record had not ended. The
comparison with the RTL passed inside this run, beside 26 other checks.
It had passed inside record-1.3 (a run of 29 checks) and failed in every
whole run before (signoff/pending). After the out-of-memory end, every
later sign-off run ran alone on the machine.

signoff-1.4m is ``make signoff`` in a clone of main at 9ccc751 whose build
folder is flow-1.4m's, with nothing else on the machine. make rebuilt no
stage, the own checks passed, and the command started at 21:33. By 22:46
it had passed 28 checks: lock, rebuilt, design, size, structure, antenna,
equiv, placement, bench, crossings, parasitics, electrical, slack (63 of
63), corners, coverage, grid, constrained, exceptions, clocks, sdc,
gatesim, power, macros, routing, ir (VDD 0.38%, VSS 0.40%), mutants, rtl
(7 of 7 in 1,962 s, again not a full proof on remainder_q[28] of the peak
fit) and LVS (27 of 27 in 3,583 s). DRC was still running when the
machine was replaced. That ended the run and took its report folder and
flow-1.4m's database with it, so signoff-1.4m gave no verdict and wrote
no record. The figures of section 5 were read from its timing reports
while it ran.

build-1.4 builds the same flow files again on the new machine, in a fresh
clone of main at e904da9 with an empty build folder, at 8 threads: every
stage from synthesis to the views, and then every own check that ``make
signoff`` runs before the command. It took 4 h 38 min, about twice
flow-1.4's time for each stage (routing 38 minutes, the ECO stage 2 h 14
min). Every stage repeated flow-1.4m's figures: the clock tree stage
+0.385 ns with no rebuffer string, two recheck rounds, the mend stage
nothing in func and the same endpoint in shift (meta_q RESET_B at
-0.0646 ns), and the final stage setup +0.133 ns and hold +0.014 ns on
its own timer. Each own check passed with the figures of section 6. The
sign-off command's rebuilt check finds the committed views of flow-1.4m
equal to build-1.4's (7 of 7).

A whole run of the command takes about 2 h 45 min on the machine of
flow-1.4, and about twice that on the new one, which did not fit the time
left. The checks were therefore judged on build-1.4 in runs of a few
checks each, from 41d2021, which empties signoff/pending (section 10).
record-1.4 passed 24 checks and wrote the 17 figures of runs/signoff.csv:
setup +0.10773 ns, hold +0.025913 ns, power 51.609 mW, 32,499 synthesis
cells, die area 14.168 mm2. rtl-1.4 passed the comparison with the RTL,
7 of 7 in about five minutes, again not a full proof on remainder_q[28].
rest-1.4, LVS and IR drop, was ended by the out-of-memory killer at 30 GB
beside drc-1.4, so it gave no result. The machine was replaced again
while drc-1.4 ran. ir-1.4 had ended with ir passed, but its report folder
went with the machine before its figures were read, and drc-1.4 gave no
result.

build-1.4b builds the same flow files a third time, on a new machine, in
a fresh clone of main at facbfa6 with an empty build folder, at 8 threads,
with the make targets of build-1.4. It took 2 h 11 min, from 00:05 to
02:17: routing 21 minutes, the ECO stage 62 minutes. Every stage repeated
the figures of build-1.4: the clock tree stage +0.385 ns, the recheck
stage one driver raised in its first round and nothing in its second, the
mend stage nothing in func and one delay cell in shift (meta_q RESET_B at
-0.0646 ns), and the final stage setup +0.133 ns, hold +0.014 ns and
utilization 0.565. Each own check passed with the figures of section 6.

signoff-1.4-release is ``signoff run signoff/pipestone.toml -j 12
--release`` on build-1.4b, the command that ``make signoff
SIGNOFF_FLAGS=--release`` runs after the targets that build-1.4b had just
built. A script started it when build-1.4b's make ended, and nothing else
ran on the machine. The clone had the specification's limits beside it,
so the lock check compared them (3 of 3). The used memory, sampled every
two minutes, peaked at 36.2 GB of 47 GB. The run ended at 04:05 in::

    FAIL  drc          3 of 4 items passed, 6485 s
            fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and
            Metal4:filler coverage ratio for any 800.0 x 800.0 um2 chip
            area [%]: 25.00' at (2000.00, 1200.00) in pipestone,
            (2000.00, 1600.00) in pipestone
    SIGNOFF FAIL pipestone (not signed off): 30 passed; failed: drc;
        not applicable: frozen, levels, faults

The checks that matter most to this release, with the command's own time
from its start, are listed in the following table.

============ ================================================== ======
Check        Result                                             Time
============ ================================================== ======
slack        63 of 63: setup +0.10773 ns, hold +0.025913 ns     174
coverage     3 of 3: 99.37% of lines, 98.505% of branches       263
gatesim      20 of 20                                           426
mutants      2 of 2: 93.3% of 30 and 90% of 20                  1,834
ir           2 of 2: VDD 0.378%, VSS 0.405%                     1,947
rtl          7 of 7, 1 of 26,888 compare points on 20,000       1,996
             random cycles (remainder_q[28] of the peak fit)
lvs          27 of 27                                           3,217
drc          3 of 4: the main deck's 591 rules pass, M4Fil.h    6,485
             of the density deck fails
record       19 of 19: the 17 figures of runs/signoff.csv       0
             equal the measured ones
============ ================================================== ======

The other 22 checks passed with the figures of record-1.4. The
comparison with the RTL passed inside a whole run under the release bars
for the first time; it had failed in every such run from 1.0 to 1.3. DRC
ran the main deck (front, back and wells, done by 02:59) and the density
deck, which ran on one core from 02:48 to 04:05, and left out the kit's
extra rules, as the command does for a release of over 10,000 cells. The
989 markers where a bond pad meets its I/O cell lie inside the kit's
cells and were not counted, as in 1.2 and 1.3.

9 Metal4 density of build-1.4b
==============================

The two marked windows are the 800 um windows centred at (2000, 1200) and
(2000, 1600), over the routed middle band beside the frame banks. The
project measured Metal4 with its fill in every 800 um window on a 400 um
step, clipped to the die as the kit's deck does, on the GDS of build-1.4b
and on trial GDS files that the GDS stage streamed from the same final
DEF. The same measure finds exactly the two marked windows under 25% on
build-1.4b.

Metal4 was the last routing layer still filled with squares inside the
core. A 3.5 um square needs a free area of 5.5 um at 2.0 um spacing, and
a 1.0 um square a gap of 1.9 um, so between the middle band's Metal4
wires most of the free area took no fill. Metal2 and Metal3 had met the
same rule in release 1.1 with tiles cut from the area 0.45 um clear of
metal (``gds_fill_density.rst``). The table gives the measure for the
fill of build-1.4b and for tiles of two sizes.

==================== ============ ============ ============ ============
Metal4 fill          Window       Window       Fullest      Die
                     (1600-2400,  (1600-2400,  window       (35 to 60%)
                     800-1600)    1200-2000)   (75% max)
==================== ============ ============ ============ ============
squares (build-1.4b) 24.91%       24.87%       58.41%       47.02%
tiles of 3.0 um      40.58%       42.19%       68.39%       56.24%
tiles of 2.0 um      35.62%       36.28%       63.24%       53.06%
==================== ============ ============ ============ ============

The lowest window of all, the die's north-east corner clipped to 164 um
square, holds 25.83% in each case, outside the core where the fill is
unchanged. Commit e270777 fills Metal4 in the core with tiles of up to
2.0 um, 0.6 um apart, like Metal3, and keeps the squares outside the core
rows. The 3.0 um tiles of Metal2 would bring the die within 4 points of
the global maximum of 60%. The GDS stage is the only stage whose key the change
moves. signoff-1.4c-release is ``make signoff SIGNOFF_FLAGS=--release``
in build-1.4b's clone at e270777, with nothing else on the machine. make
rebuilt the GDS stage alone, the own checks passed again, and the command
ended at 06:33 in::

    PASS  lvs          27 of 27 items passed, 3470 s
    PASS  rtl          7 of 7 items passed, 2108 s
    PASS  drc          3 of 3 items passed, 6916 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pipestone: 31 passed; not applicable: frozen, levels, faults

The main deck counted no marker on the Metal4 tiles, and the density deck
none in any rule. The 989 markers where a bond pad meets its I/O cell
were again inside the kit's cells and not counted.

10 Not run and open
===================

- Release 1.4 is signed off by signoff-1.4c-release. Its GDS is the one
  that the GDS stage of e270777 streams from build-1.4b's database.
- The fill is not modelled in the extraction that sign-off times, for the
  Metal4 tiles as for the squares before them and the tiles of Metal2 and
  Metal3.
- A sign-off run beside another large run can be ended by the
  out-of-memory killer (signoff-1.4, rest-1.4): runs of LVS or of the
  comparison with the RTL go alone or beside small runs only.
- The worst hold figure is +0.0259 ns, pix_data[6] into its pad register
  at the fast corner. The removal of rst_n into the core reset
  synchronizer in shift mode has +0.1933 ns after the mend stage.
- The mend stage's check for an endpoint driven by a macro pin has not
  been seen to fail: no such endpoint fell below the margin in the trials.
- No weakness of pix_capture is known. Every edge gives one word at most,
  and the random runs of pix_capture_tb compare its words with the
  interface rules for frame and line blanking down to a single edge. The
  pixel FIFO is judged not to fill by the rate argument of section 2 and
  by pixel_path_tb, not by a proof over every input.
- The spare cells' own global_connect in the placement stage runs after
  their dont_touch flags, so the fill stage connects their supply pins.
  Moving it changes the placement key. It was left as it is in this
  release, which changes only what the faults above need.
