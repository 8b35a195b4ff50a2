# Pipestone-DVP

Pipestone-DVP is a descent image velocimetry chip for a Mars lander, built in
IHP SG13G2 at a core clock of 86.4 MHz. It bins a 1024 x 1024 sensor stream
into 256 x 256 frames, warps 64 template sites of the previous frame through
the host's predicted homography, finds each in the current frame by
normalized cross-correlation over 16 x 16 offsets, fits the peaks to a
sixteenth of a pixel, and streams weighted least-squares sums of ground-plane
displacement to the flight computer. The chip is one flat level,
`pipestone`: a 72-pad ring, 32,453 standard cells at eight correlator
columns, eleven kit SRAMs, memory BIST and eight scan chains.

![Routed chip](runs/routed.png)

Release 1.4 is the current release, and it is signed off. Its
RTL mends three faults of 1.3 on input that the pixel port and BIST
allow. A rise of pix_frame_valid that carries a pixel now writes a single
word, so a frame that starts one edge after the last keeps its first
pixel. The front end pauses its pixel FIFO reads only while a captured
frame's end reaches the sequencer, so runs of frames a few edges long no
longer fill the FIFO and lose frame starts. A frame that starts in the
cycle after BIST ends is dropped and counted. The chip was laid out again
from synthesis with the flow files of b0288b2 (section Release 1.4), and
built three times from them with the same figures at every stage and the
same views, last as build-1.4b from an empty build folder in a fresh clone
at facbfa6. The project's own checks all pass on it. Its whole run under
the release bars, signoff-1.4-release, ended in SIGNOFF FAIL with 30
checks passed, LVS (27 of 27), IR drop and the comparison with the RTL
(7 of 7) among them, and one failed: DRC found two 800 um windows over the
middle band under the 25% of Metal4 that rule M4Fil.h asks (24.87% and
24.91% as measured on the same GDS by the project). Commit e270777 fills
Metal4 in the core with tiles, as Metal2 and Metal3 already were, which
gives 35.6% in the same windows of a trial GDS. The GDS stage was
built again with it, and the whole run of the release bars on that GDS,
signoff-1.4c-release (`make signoff SIGNOFF_FLAGS=--release` at e270777,
nothing else on the machine), ended in SIGNOFF PASS: every check passed,
DRC with no counted marker, LVS 27 of 27 and the comparison with the RTL
7 of 7 among them, and the project's own checks passed before it.

Release 1.3 mends five faults found at the pins of 1.2: a frame now starts when
pix_frame_valid rises, with or without a line; a row counts only when its
bin's last line brought every pixel; a drop counts only while a pair, a
packet or BIST is busy; a pair takes its number at the frame end that
starts it; and the SRAM wrappers' assertions skip only the BIST_EN change
that a legal rst_n makes. The project's checks now time spi_cs_n through
the SPI transfer clear and judge clock insertion and the frame-bank paths
on their own corner's extraction. The chip was laid out again from
synthesis in a fresh clone (flow-1.3, flow files of 0745d25, section
Release 1.3). The recorded run record-1.3 passed all 24 checks that it
ran, the comparison with the RTL included, with setup +0.1461 ns at the
slow corner in func and bist and hold +0.0039 ns, and the project's own
checks all pass on it. LVS (27 of 27) and IR drop (0.38% on each rail)
pass on its filled GDS (rest-1.3). Under the release bars
(signoff-1.3-release, commit 80fed61) it ended in SIGNOFF FAIL with 29
checks passed, DRC included, and rtl failed. That is the fault of the
command listed in signoff/pending, and alone on the same database the
comparison passed 7 of 7 (rtl-alone-1.3r). A second fresh clone with an
empty build folder rebuilt the same databases and views byte for byte
(build-1.3).

Release 1.1 is the database of flow commit fab2717 with the views and
picture of commit 3267cc8, built at 8 threads and judged from commit
9408045. Its whole recorded run, signoff-1.1, ended in SIGNOFF OPEN with
29 checks passed, and the run of the release bars, signoff-1.1-release
(`make signoff SIGNOFF_FLAGS=--release`, nothing else on the machine),
ended in SIGNOFF FAIL with 30 checks passed and rtl failed. In both, the
one item short is the comparison of the final netlist with the RTL (rtl),
then listed in signoff/pending as a fault of the command. Run alone on the same
files the comparison passes, 7 of 7 (rtl-alone-1.1). Setup is +0.336 ns
at the slow corner in func and bist (release 1.0: +0.0079 ns), hold
+0.032 ns at the fast corner. DRC and LVS of its filled GDS pass
(runs/release_1_1.rst). Release 1.1 is rebuilt from commit 9408045.

Release 1.0 (flow commit 4aaed61, GDS of commit 07f2cec) ended the same
way under the release bars, twice in SIGNOFF FAIL with 30 checks passed
and rtl failed: signoff-release from commit a029f7f
(runs/signoff_release.rst) and signoff-quiet from commit 675f405 with
nothing else on the machine (runs/signoff_quiet.rst). In every whole run
that failed it, the comparison wrote nothing for 37 to 55 minutes and then
fell back to a reading of the RTL in which registers have no partner. In
the runs where the command's threads were sampled, one thread held a core
through that stretch, also on the otherwise idle machine. It is listed
in signoff/pending as a fault of the command, with the run alone, equiv
and gatesim standing in. The row was taken out when both sign-off runs of
flow-1.2b passed the comparison (in rest-1.2b after 42 silent minutes), and
put back when signoff-1.2-release failed it on the same database.

Both results of the chip hold on build-1.4b. All eleven macros pass one
March run of 20,503 cycles at 86.4 MHz in the gate-level run of the final
netlist, BIST mode closes at both corners, and a fault run shows failing
macros in BIST_RESULT (runs/results.rst). Every frame-bank read path keeps
at least 1.960 ns of setup slack in func mode at the slow corner on the
slow-corner extraction (1.3: 1.704 ns), with no cell
between the A_DOUT pin and its capture flop.

RTL freeze: the RTL is frozen at commit 305a850, the last change to rtl/,
which holds the mends of release 1.4 with a failing-then-passing test for
each. Review row R3-1 (rst_n during a BIST run drops A_BIST_EN
mid-access) is settled by the interface specification, which leaves the
memories undefined after such a reset, and the wrapper assertions skip
the edges that such a reset reaches. A later RTL change needs a reason
from a report, a review row or a failing test.

## Targets and results

The run signoff-1.4-release is `signoff run signoff/pipestone.toml -j 12
--release`, the command of `make signoff SIGNOFF_FLAGS=--release`, on
build-1.4b, the database that the flow files of b0288b2 build at 8
threads from an empty build folder in a fresh clone, right after its own
checks and from the same commit, facbfa6. It judged every check with
nothing else on the machine, and failed DRC alone. signoff-1.4c-release is
`make signoff SIGNOFF_FLAGS=--release` in the same clone at e270777,
whose GDS stage fills Metal4 with tiles. It rebuilt only the GDS stage,
ran the own checks again and passed every check of the command. runs/signoff.csv was written by record-1.4
on build-1.4, and signoff-1.4-release found its 17 figures equal. All runs
are in runs/release_1_4.rst. Rows that name an older run were not judged
again on release 1.4.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,453 cells | flow-1.4 synthesis, a52cb30 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | signoff-1.4-release, facbfa6 bench | closed |
| Pair time, W + 64 max(W, K) + T | within 64 x 73,600 / columns at 8 to 16 columns | tail T = 353 cycles measured; 286,353 of 294,400 at 16 columns, 312,465 of 314,027 at 15 | chip bench with a tail monitor, 9223d87; model/cycles.py | closed |
| Memory BIST, final netlist | all 11 macros pass one March at 86.4 MHz, under 50,000 cycles, done high, fail low | 20,503 cycles, bist_done high, bist_fail low | signoff-1.4-release, facbfa6 gatesim (20 of 20) | closed |
| BIST fault report | a failing macro is reported | bist_fail high with the failing macros in BIST_RESULT, on RTL and both netlists | signoff-1.4-release, facbfa6 bench and gatesim (test=bistfault) | closed |
| BIST mode timing | closed at both corners | setup +0.1077 ns at the slow corner, hold +0.0259 ns at the fast corner | signoff-1.4-release, facbfa6 slack | closed |
| Frame-bank read paths, func, slow corner | at least 0.5 ns, buffers only | 512 of 512 paths, worst 1.960 ns on the slow-corner extraction, no cell between pin and capture flop | check-bank-final on build-1.4b | closed by the project's check |
| Frame-bank read latency | four cycles, address register to warp and correlator input | asserted on every read of the frame_store unit bench (7 of 7 pass) | tests/unit/run.sh frame_store_tb, 66b722b | closed at unit level |
| Faults at the pins mended in 1.3 and 1.4 | the specification's behaviour | pin_cases_tb 1,158 of 1,158 checks in eleven cases, the eight of 1.3 failing on 7c2b13c and the three of 1.4 on b5b8b5f; unit benches 16 of 16 | tests/unit/run.sh, 074d8b2 | closed |
| Coverage | 90% of lines and branches | 99.37% of lines (1,578 of 1,588), 98.51% of branches (659 of 669) | signoff-1.4-release, facbfa6 | closed |
| Chip bench | every run passes | 16 of 16 items; `+test=bistreset +strict` with assertions on across the reset passes too | signoff-1.4-release, facbfa6; tb/run.sh | closed |
| Gate-level bench | every run on the synthesized and final netlists | 20 of 20 items | signoff-1.4-release, facbfa6 | closed |
| Setup, every mode and corner | 0 ns | +0.1077 ns (func and bist, slow corner) | signoff-1.4-release, facbfa6 | closed |
| Setup margin | at least +0.10 ns, slow corner, func and bist | +0.1077 ns (1.3: +0.1461 ns) | signoff-1.4-release, facbfa6 | closed |
| Hold, every mode and corner | 0 ns | +0.0259 ns (pix_data[6] to its pad register, fast corner); removal of rst_n in shift mode at the fast corner +0.1028 ns (pix_clk reset synchronizer) | signoff-1.4-release, facbfa6 | closed |
| spi_cs_n rising after edge 40, through the transfer clear | hold not negative at every corner, clear arcs enabled | +0.101 ns fast, +0.200 typ, +0.410 slow | check-cs-clear on build-1.4b | closed by the project's check |
| Equivalence, final against synthesized netlist | proved | 6 of 6 items | signoff-1.4-release, facbfa6 | closed |
| Final netlist against the RTL | proved or random runs | 7 of 7 inside the whole run, 1 of 26,888 compare points (remainder_q[28] of the peak fit) on 20,000 random cycles; it failed inside every whole run of releases 1.0 to 1.3 | signoff-1.4-release, facbfa6 | closed |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 90.0%; survivors 21, 31, 95 and 99 reach no pad in allowed use (runs/release_1_3.rst, section 6) | signoff-1.4-release, facbfa6 | closed |
| Crossings | every crossing has its scheme | 15 of 15 | signoff-1.4-release, facbfa6 | closed |
| Clocks, SDC, constraints, exceptions | sign-off's checks | 36 of 36, 35 of 35, 26 of 26, 3 of 3 | signoff-1.4-release, facbfa6 | closed |
| Power grid and macros | every supply pin on the grid | grid 11 of 11, macros 19 of 19 | signoff-1.4-release, facbfa6 | closed |
| Clock insertion, every tree and pin | at most 3.5 ns | 3.274 ns (core_clk, slow corner on the slow extraction, func and bist); pix_clk 1.422, rpt_clk 1.026, spi_sclk 1.081 ns | check-clocks on build-1.4b | closed by the project's check |
| Control outputs through reset (irq, rpt_valid, bist_done, bist_fail, spi_miso) | never unknown while rst_n is low or after it rises | 5 of 5 known in 29 samples during reset and 798 after, on the synthesized and the final netlist; rpt_data is not checked | check-xreset and check-xreset-final on build-1.4b | closed by the project's check |
| Scan chains | 8, lengths within 5% | 994 to 996 flops, flush passes in 1,060 cycles; the 116 spare flops are in no chain | check-scan and scan-flush on build-1.4b | closed |
| Spare cells | every logic cell within 150 um of a spare of each of nine types | 116 clusters; every one of the 43,155 logic cells within 149.4 um of each type | check-spares on build-1.4b | closed by the project's check |
| Decap | several times the charge switched per cycle, 0.42 nF | 36,902 cells, 1,250 pF at the typical corner, 3.0 times; no M1.b marker | build-1.4b routing stage; check-spares; signoff-1.4-release, facbfa6 drc | closed |
| Routing: opens, router rules, antennas, layers | none; signals on Metal1 to TopMetal2 | 6 of 6, antenna 1 of 1 | signoff-1.4-release, facbfa6 | closed |
| Parasitics on every net | full | 3 of 3 items | signoff-1.4-release, facbfa6 | closed |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 28 of 28 items | signoff-1.4-release, facbfa6 | closed |
| Die area | 14.10 to 14.25 mm2 | 14.168 mm2 (3,764 um square) | signoff-1.4-release, facbfa6 goals | closed |
| Power | measured on the workload | 51.61 mW, func workload, typical corner (1.3: 52.05 mW) | signoff-1.4-release, facbfa6 | closed |
| Static IR drop per core rail | at most 3% | VDD 0.378%, VSS 0.405% (1.3: 0.379%, 0.380%) | signoff-1.4-release, facbfa6 | closed |
| LVS of the filled GDS | every pin on its net | 27 of 27 | signoff-1.4-release, facbfa6 | closed |
| DRC of the filled GDS | no marker | the 591 rules of the main deck and the density deck, no counted marker (build-1.4b's GDS: two M4Fil.h windows under 25%, fixed by e270777) | signoff-1.4c-release, e270777 | closed |
| Hand-off views | every view built and read back | 11 views read; committed views equal the built ones (rebuilt 7 of 7) | check-views on build-1.4b; signoff-1.4-release, facbfa6 | closed |
| Pad ring | 72 pads, each once and on its side | PAD CHECK PASS, 72 pads | check-bonding on build-1.4b | closed by the project's check |
| Bond wires | every pad bonded on its own package side | 72 wires of 1.60 to 1.96 mm, each to a finger of its own side, at most 35.0 degrees from the pad normal; BONDING CHECK PASS | check-bonding on build-1.4b | closed by the project's check (design review P-1); the package maker must confirm the package |
| Record of the figures | within 2% of runs/signoff.csv | 17 of 17 figures equal those that record-1.4 wrote (19 of 19 items) | signoff-1.4-release, facbfa6 | closed |
| Build from a clean checkout | the same database and views | build-1.4b, a fresh clone at facbfa6 with an empty build folder on a new machine: every stage figure of flow-1.4m and build-1.4, and the committed views equal the built ones (rebuilt 7 of 7) | build-1.4b and signoff-1.4-release, facbfa6 | closed |
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS (build-1.4b's GDS: SIGNOFF FAIL on DRC alone in signoff-1.4-release) | signoff-1.4c-release, e270777 | closed |

signoff/pending lists each open item of the sign-off command's checks with its figure and reason. It is empty. The comparison with the RTL (rtl) failed inside several whole runs of the command and passed alone on the same files, so it was listed there with a reason starting 'tool:'. It passed 7 of 7 inside the whole runs signoff-1.4, signoff-1.4m, signoff-1.4-release and signoff-1.4c-release, and the command asks that a row under which nothing fails be removed, so the row is gone; it comes back, with the run's evidence, if a whole run fails the comparison again. The DRC miss of signoff-1.4-release never had a row: the GDS of commit e270777 passes DRC in signoff-1.4c-release. tb/README.rst, a locked file, lists three mutant survivors and gives the `+strict` bistreset run as a miss; on the RTL of 1.3 and 1.4 that run passes and mutant 21 survives too, for the reason in runs/release_1_3.rst, section 6.

## Release 1.0

Release 1.0 is the chip of flow commit 4aaed61 with the GDS of commit
07f2cec, as built by commit a029f7f and judged by the runs signoff-release
and signoff-quiet under the release bars. It is not signed off: the
verdict of both runs is SIGNOFF FAIL on rtl alone, a fault of the command
listed in signoff/pending, and every other check passes. Commits up to
675f405 change only records, documents, signoff/pending and the
bonding-diagram target, none of which enters the build. Later commits
change the flow for release 1.1, so release 1.0 is rebuilt from commit
a029f7f.

The hand-off views are built by `make gds views` from a clean checkout of
the release commit, with the same bytes as the judged build but for the
dates in the GDS and SPEF (runs/signoff_release.rst). They are:

| View | Where | Size (bytes) |
|---|---|---|
| GDS with seal ring and fill | build/flow/final/pipestone.gds | 190,680,334 |
| LEF abstract | views/pipestone.lef | 34,618 |
| Liberty, slow, typical and fast corners | views/pipestone_{slow,typ,fast}.lib | 34,246, 34,243, 34,246 |
| SDC, func, shift and bist | views/pipestone_{func,shift,bist}.sdc | 14,926, 2,241,959, 14,926 |
| Final netlist, without and with supply pins | build/flow/views/pipestone.v, pipestone_pg.v | 8,081,428, 9,640,153 |
| SPEF, slow and fast RC corners | build/flow/views/pipestone_{slow,fast}.spef | 59,909,381, 59,947,883 |

The pad list, bonding diagram, register map and integration notes are in
doc/integration.rst and doc/interface.rst. The open item of the release
was the rtl row of signoff/pending, then a fault of the command. The bond wires of design review row
P-1 were closed after the release by a package drawn with the pad ring's
lead count on each side (c823b80), which changes no file of the build.

## Release 1.1

Release 1.1 keeps the RTL (dff6868), bench and constraints of 1.0 and buys
setup margin in the clock tree stage (runs/release_1_1.rst). Registers
that end a tight path while their own launches have slack get a later
clock behind buffers of their own (useful skew), and setup is repaired to
a 0.5 ns margin before routing. A recheck stage after the ECO judges drive
and slew again on the extraction of the ECO's final wires. Release 1.1 is
the database of flow commit fab2717, built at 8 threads, with the views
and routed picture of commit 3267cc8, as built by commit 9408045 and
judged by the runs below. Commits from 3267cc8 to 9408045 change only
records, documents and a report script, none of which enters the build.
Later commits change the placement, routing, ECO, recheck and fill
stages (section Release 1.2), so release 1.1 is rebuilt from commit 9408045, and release 1.0 from
commit a029f7f.

| Run | Command, commit | Verdict |
|---|---|---|
| signoff-1.1 | `make signoff` (own checks, then `signoff run ... --record`), 3267cc8, nothing else on the machine, 3 h 10 min | SIGNOFF OPEN: 29 passed, rtl open (tool: row), frozen, levels, faults and record not applicable |
| signoff-1.1-release | `make signoff SIGNOFF_FLAGS=--release`, 9408045, nothing else on the machine after the first 7 minutes, 3 h 21 min | SIGNOFF FAIL: 30 passed, failed rtl (tool: row), record 19 of 19 |
| rtl-alone-1.1 | `signoff run signoff/pipestone.toml --only rtl --out build/signoff/rtl_alone_11`, 3267cc8 | 7 of 7, 218 s |
| recheck-timing | `signoff run ... --only slack,electrical,parasitics,antenna,placement` on the database of fab2717 | 5 of 5 |

Closed in 1.1: setup margin (+0.3359 ns against the +0.10 ns asked),
the thread count of sign-off builds (8, refused otherwise), the bond
wires of design review P-1, the capacitance pin of timing-1.1, and the
record of figures. Open: the rtl row (a fault of the command), a build of
1.1 from a clean checkout, and the DRT-0206 retry on the wide-rule clock
nets in the shift ECO session, which the release database still took.
Its cause is found: the func session's router partly rewrites wide-rule
nets that it was not asked to route, and the shift session's router does
not read those wires back intact at the trunk buffers' pins
(runs/release_1_1.rst, section 3). The remedy is in the flow after the
release. Hold at the fast corner is lower than
in 1.0 (+0.0321 against +0.0707 ns), though met.

The hand-off views are built by `make gds views`, and the committed ones
equal the built ones (rebuilt 7 of 7 in signoff-1.1):

| View | Where | Size (bytes) |
|---|---|---|
| GDS with seal ring and fill | build/flow/final/pipestone.gds | 190,897,522 |
| LEF abstract | views/pipestone.lef | 34,618 |
| Liberty, slow, typical and fast corners, each written in a session of its own | views/pipestone_{slow,typ,fast}.lib | 34,246, 34,243, 34,246 |
| SDC, func, shift and bist | views/pipestone_{func,shift,bist}.sdc | 14,926, 2,241,959, 14,926 |
| Final netlist, without and with supply pins | build/flow/views/pipestone.v, pipestone_pg.v | 8,099,401, 9,664,096 |
| SPEF, slow and fast RC corners | build/flow/views/pipestone_{slow,fast}.spef | 59,978,638, 60,017,140 |

## Release 1.2

Release 1.2 readies the base layers for metal-only fixes and judges main's
ECO flow (runs/release_1_2.rst). The release commit is 6cfd1f0. Its
database is the one that the flow files of commit c7ef3fd build at 8
threads, built again in a fresh clone of main with an empty build folder
(build-1.2), which was fast-forwarded to 6cfd1f0 without rebuilding a
stage and judged there under the release bars (signoff-1.2-release). Commits after c7ef3fd change only records,
documents and signoff/pending, none of which enters the build, so release
1.2 is built from the head of main. The RTL (dff6868), bench and constraints
are those of 1.1. The table lists the commits after release 1.1 that
change the build.

| Commit | Change |
|---|---|
| b0937c9 | every ECO detailed route clears the wires of the 13 wide-rule clock nets and routes them whole, the remedy for DRT-0206; the drive session and the recheck stage share drive_rules.tcl |
| 4e79ecb, 3c6c764 | a recheck round repairs a hold miss on the extracted wires, and buffers a delay cell over its capacitance limit |
| 24148c9 | the placement stage adds 96 spare clusters of nine types (specification 8.3) |
| 2e3f56e | the routing stage places 1.25 nF of decap before detailed routing (specification 9) |
| 7e407ce | the ECO route keeps the routing stage's guides for the wide-rule nets, which removes the 0.085 ns of setup that eco-wide-rule lost |
| ce0a914 | the fill stage joins the supply pins of the dont_touch spare cells |
| c7ef3fd | a spares stage between recheck and fill adds spare clusters for the cells placed after the placement stage's spares, and routes their ties |

flow-1.2 is the build of these commits up to ce0a914 from placement on at
8 threads. Every ECO route of its func, shift and drive sessions ended
clean at its first attempt, with no DRT-0206 and no retry, and the
recheck stage ended in two rounds. Its spare clusters reached every cell
placed with them within 148 um, but 99 cells that the clock tree and the
repairs added later lay farther, up to 920 um. flow-1.2b is flow-1.2 with
the spares stage of c7ef3fd and the stages after it: 21 clusters cover
those cells, their tie nets routed clean at the first attempt, and every
logic cell now lies within 147.7 um of a spare of each type. The decap
cells give 1,250 pF, three times the charge switched per cycle. The
committed views are those of flow-1.2b (c7ef3fd), and the LEF and SDC
views equal those of 1.1.

| Run | Command, commit | Verdict |
|---|---|---|
| record-1.2b | `signoff run signoff/pipestone.toml -j 12 --record --only` over 25 checks, c7ef3fd, nothing else on the machine, 14 min | SIGNOFF PARTIAL: 25 of 25 passed, rtl included; 17 figures written to runs/signoff.csv |
| rest-1.2b | `signoff run signoff/pipestone.toml -j 6 --only drc,lvs,ir,rtl,coverage,mutants`, c7ef3fd, beside build-1.2, 3 h 26 min | SIGNOFF PARTIAL: 6 of 6 passed |
| build-1.2 | `make recheck`, then `make gds views`, at 8 threads in a fresh clone of main with an empty build folder | every stage database, the DEF, netlists, LEF, Liberty and SDC equal to flow-1.2b byte for byte; SPEF and GDS equal but for their dates |
| own checks | `make check check-views check-scan scan-flush check-clocks check-bank-final check-xreset check-xreset-final check-bonding check-spares` on flow-1.2b | every check passes |
| signoff-1.2-release | `make signoff SIGNOFF_FLAGS=--release` in build-1.2 at 6cfd1f0, rebuilding no stage, nothing else on the machine, 4 h 05 min | SIGNOFF FAIL: 30 passed, failed rtl (tool: row), record 19 of 19, DRC 591 rules and density |
| rtl-alone-1.2r | `signoff run signoff/pipestone.toml --only rtl --out build/signoff/rtl_alone_12r` in build-1.2, 6cfd1f0 | 7 of 7, 314 s |

The hand-off views of flow-1.2b are built by `make gds views`. The
committed ones equal the built ones (rebuilt 7 of 7 in record-1.2b) and
those of build-1.2:

| View | Where | Size (bytes) |
|---|---|---|
| GDS with seal ring and fill | build/flow/final/pipestone.gds | 191,099,810 |
| LEF abstract | views/pipestone.lef | 34,618 |
| Liberty, slow, typical and fast corners, each written in a session of its own | views/pipestone_{slow,typ,fast}.lib | 34,246, 34,243, 34,246 |
| SDC, func, shift and bist | views/pipestone_{func,shift,bist}.sdc | 14,926, 2,241,959, 14,926 |
| Final netlist, without and with supply pins | build/flow/views/pipestone.v, pipestone_pg.v | 9,378,168, 11,864,853 |
| SPEF, slow and fast RC corners | build/flow/views/pipestone_{slow,fast}.spef | 60,463,370, 60,502,159 |

Closed in 1.2: spare cells within 150 um of every logic cell, decap
before detailed routing with M1.b clean, main's ECO flow judged (every ECO
route clean at its first attempt, no DRT-0206), the build from a clean
checkout, and every target of 1.1. Open: SIGNOFF PASS, for want of the
comparison with the RTL inside a whole run, a fault of the command listed
in signoff/pending, for which the run alone, equiv and gatesim stand in.
Also open are the order of the spare cells' global_connect in the
placement stage (the fill stage connects them, and a change moves the
placement key) and two weaknesses of the bench (runs/release_1_2.rst,
section 10).

## Release 1.4

Release 1.4 mends three faults of the RTL of 1.3 and lays the chip out
again from synthesis (runs/release_1_4.rst). Its database is the one
that the flow files of commit b0288b2 build at 8 threads from an empty
build folder, and its GDS the one that the GDS stage of e270777 streams
from it. flow-1.4 was built to the views in a fresh clone of main at
a52cb30, and flow-1.4m is the same build from the new mend stage on;
build-1.4 (at e904da9) and build-1.4b (at facbfa6) built it all again from
an empty folder in a fresh clone, with the same figures and views. Of the
later commits, only e270777 enters a stage key, that of the GDS stage; the
others change views, records and documents. The table lists the commits
after release 1.3 that
change the design or the build.

| Commit | Change |
|---|---|
| 305a850 | a rise of pix_frame_valid that carries a pixel writes only its line start word, and the front end takes a pixel word outside a frame as the frame start; FIFO reads pause only while a captured frame's end reaches frame_done, four cycles instead of ten after every frame end; capture_busy holds the cycle of pipe_clear that BIST leaves after its end |
| 074d8b2 | pin bench cases bist_end_frame_start, one_edge_blanking and short_frames |
| a52cb30 | the clock tree stage removes rebuffer strings that its second setup repair leaves and repairs once more without buffering |
| 7ec681d, b0288b2 | the mend stage, after the recheck: hold and removal of func and shift at the fast corner on the fast extraction, with a delay cell before every endpoint below +0.01 ns |
| e270777 | the GDS stage fills Metal4 in the core with 2.0 um tiles cut from the free area, as Metal3, instead of squares |

| Run | Command, commit | Verdict |
|---|---|---|
| function-1.4 | `signoff run ... --only lock,design,bench,coverage,mutants`, 305a850 | SIGNOFF PARTIAL: 5 of 5 passed |
| flow-1.4 | `make gds views` at 8 threads in a fresh clone, a52cb30, 1 h 57 min from the clock tree stage (flow-1.4a, stopped after its clock tree stage at -0.366 ns, gave the stages before) | final stage: setup +0.133 ns, hold +0.014 ns on its own timer; every route clean |
| ci-1.4 | `.ci/run` in a fresh clone with an empty HOME, a52cb30 | passed |
| signoff-1.4 | `make signoff` in a clone of main at eb3b852 with flow-1.4's build folder, no stage rebuilt; the project's own checks, then `signoff run signoff/pipestone.toml -j 12 --record` | ended by the out-of-memory killer after 41 minutes, with flow-1.4m built beside it: 26 checks passed, rtl among them; slack failed on the removal of rst_n in shift mode at the fast corner (-0.0335 ns) |
| flow-1.4m | `make gds views` at 8 threads in a copy of flow-1.4's build folder, b0288b2, mend stage onward, 29 min | final stage: setup +0.133 ns, hold +0.014 ns on its own timer; one delay cell before the core reset synchronizer |
| signoff-1.4m | `make signoff` in a clone of main at 9ccc751 with flow-1.4m's build folder, no stage rebuilt, nothing else running | ended with the machine during DRC: 28 checks passed, slack 63 of 63, rtl 7 of 7 and LVS 27 of 27 among them; no verdict, no record |
| build-1.4 | `make gds views` and the own checks of `make signoff` at 8 threads in a fresh clone at e904da9 with an empty build folder, on a new machine, 4 h 38 min | every stage figure of flow-1.4m; own checks all pass; views equal the committed ones |
| record-1.4 | `signoff run signoff/pipestone.toml -j 8 --record --only` over 28 checks, 41d2021 | SIGNOFF PARTIAL: 24 of 24 passed; 17 figures written to runs/signoff.csv |
| rtl-1.4 | `signoff run ... -j 8 --only rtl`, 41d2021 | 7 of 7 |
| rest-1.4 | `signoff run ... -j 8 --only lvs,ir`, 41d2021, beside drc-1.4 | ended by the out-of-memory killer (30 GB), no result |
| drc-1.4, ir-1.4 | `signoff run ... --only drc` and `--only ir`, 41d2021 | ended with the machine: DRC gave no result; ir passed, and its figures went with the machine |
| build-1.4b | `make gds views` and the own checks of `make signoff` at 8 threads in a fresh clone at facbfa6 with an empty build folder, on a new machine, 2 h 11 min | every stage figure of build-1.4; own checks all pass; views equal the committed ones |
| signoff-1.4-release | `signoff run signoff/pipestone.toml -j 12 --release` on build-1.4b right after its own checks, facbfa6, nothing else running, 1 h 48 min | SIGNOFF FAIL: 30 passed, drc failed (M4Fil.h, two windows); record 19 of 19 |
| signoff-1.4c-release | `make signoff SIGNOFF_FLAGS=--release` in the same clone at e270777: the GDS stage and the own checks again, then the command, nothing else running, 123 min | SIGNOFF PASS |

The committed views are those of flow-1.4m (9ccc751): the Liberty views
and the shift SDC moved with the new netlist, and the LEF and the func
and bist SDC equal those of 1.3. The metal-only ECO stage,
flow/eco_metal.tcl, stays outside the build and CI, because release 1.4
needs no ECO of that kind. It ran on flow-1.2's routed database at commit
60b1406. Its tests (tests/eco_metal) run on their own small design in
`make test` and are left out of `make ci`.

Closed in 1.4: the three faults, each with tests that fail on 1.3, the
rebuffer strings of the clock tree stage, the removal miss at the fast
corner, the Metal4 density of the middle band, the rebuild from a clean
checkout, every own check, and SIGNOFF PASS under the release bars
(signoff-1.4c-release). Open: the order of the spare cells'
global_connect in the placement stage, and the bench weaknesses of
runs/release_1_2.rst, section 10.

## Release 1.3

Release 1.3 mends the RTL, strengthens two of the project's checks and lays
the chip out again from synthesis (runs/release_1_3.rst). Its database is
the one that the flow files of commit 0745d25 build at 8 threads from an
empty build folder, built in a fresh clone of main. Later commits change
views, records, documents, benches and checks, none of which enters a
stage key. The table lists the commits after release 1.2 that change the
design or the build.

| Commit | Change |
|---|---|
| 720aed6 | a frame start word when pix_frame_valid rises and a frame end word for every frame that started; rows counted only when complete; drops only while busy (capture_busy); pair_count taken at the frame end that starts the pair |
| 9223d87 | SRAM wrapper assertions take rst_n and skip the edges that a reset reaches |
| 049b3d4 | the final stage reports spi_cs_n through the transfer clear with the clear arcs enabled; check-cs-clear, and check-clocks and check-bank-final on each corner's extraction, in `make signoff` |
| 0745d25 | the clock tree stage removes strings of rebuffer cells before its setup repair |

| Run | Command, commit | Verdict |
|---|---|---|
| flow-1.3 | `make gds views` at 8 threads in a fresh clone, 0745d25, 2 h 13 min from the clock tree stage (flow-1.3a, stopped after its clock tree stage at -0.535 ns, gave the stages before) | final stage: setup +0.065 ns, hold +0.033 ns on its own timer; every route clean |
| function-1.3 | `signoff run ... --only lock,design,bench,coverage,mutants`, 84f54ed | SIGNOFF PARTIAL: 5 of 5 passed |
| own-1.3 | `make check check-views check-scan scan-flush check-clocks check-bank-final check-cs-clear check-xreset check-xreset-final check-bonding check-spares` on flow-1.3, cfd8980 | every check passes |
| record-1.3 | `signoff run signoff/pipestone.toml -j 8 --record --only` over 29 checks, cfd8980 | SIGNOFF PARTIAL: 24 of 24 passed, rtl included (lock, frozen, levels, faults, record not applicable); 17 figures written to runs/signoff.csv |
| rest-1.3 | `signoff run signoff/pipestone.toml -j 8 --only ir,lvs --out build/signoff/rest13`, 2e45875, about 65 min, beside a CI rehearsal | SIGNOFF PARTIAL: 2 of 2 passed, LVS 27 of 27, IR drop 0.38% on each rail |
| signoff-1.3-release | `make signoff SIGNOFF_FLAGS=--release` in the clone of flow-1.3, 80fed61, no stage rebuilt, 2 h 45 min, beside build-1.3 | SIGNOFF FAIL: 29 passed, DRC 0, record 19 of 19; failed rtl (tool: row); lock, frozen, levels and faults not applicable |
| rtl-alone-1.3r | `signoff run signoff/pipestone.toml -j 8 --only rtl --out build/signoff/rtl_alone_13r`, 80fed61, same database | SIGNOFF PARTIAL: 7 of 7 in 149 s |
| build-1.3 | `make gds views` at 8 threads in a second fresh clone, 80fed61, 2 h 39 min at nice 19 | every database, DEF, netlist and view equal to flow-1.3's; SPEF and GDS differ only in their dates |

The committed views are those of flow-1.3 (cfd8980): the Liberty views
moved with the new layout, and the LEF, func and bist SDC equal those of
1.2. The metal-only ECO stage, flow/eco_metal.tcl, is outside the build
and CI, because release 1.3 needs no ECO of that kind. It ran on flow-1.2's
routed database at commit 60b1406. Its tests (tests/eco_metal) run on
their own small design in `make test` and are left out of `make ci`.

Closed in 1.3: the seven faults at the pins and in the checks, with a test
for each that fails on 1.2, and every target that record-1.3 and the own
checks judge, DRC, the rebuild from a clean clone, and every release bar
but rtl. Open: SIGNOFF PASS (the comparison with the RTL inside a whole
run, signoff/pending), the thin hold figure (3.9 ps of
removal in shift mode at the fast corner), the order of the spare cells'
global_connect in the placement stage, and the bench weaknesses of
runs/release_1_2.rst, section 10, of which the assertions across the
reset are now on in the `+strict` run.

## Use

The project needs the tools of its machine: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog 13, KLayout, ngspice, Python 3 with
numpy and pytest, and `signoff`, the sign-off command, which judges the design. Only
a `signoff` run that ends in SIGNOFF PASS counts as sign-off. The CI entry
point is `.ci/run`, which calls the test command `make ci`.

| Command | What it does |
|---|---|
| `make ci` | lock, model and check tests, unit benches, chip bench with coverage and mutants, synthesis and early sign-off in every mode, placement with the floorplan checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the front stages, each from the previous checkpoint in build/flow |
| `make stitch`, `cts`, `route`, `eco`, `recheck`, `mend`, `spares`, `fill`, `final`, `gds`, `views` | the back stages (flow/backend.mk); recheck judges drive and slew again on the extraction of the ECO's final wires and repairs them, in rounds until one changes nothing; mend judges hold and removal of func and shift at the fast corner on the fast extraction and puts a delay cell before each endpoint below +0.01 ns; spares adds spare clusters for the cells placed after the placement stage's spares |
| `make views-commit` | copies the LEF, Liberty and SDC views into views/, where sign-off compares them with the built ones |
| `make check-views` | reads every hand-off view back in OpenROAD |
| `make check-bank-final`, `check-clocks`, `check-scan`, `scan-flush` | the frame-bank read paths on the slow-corner extraction, clock insertion on each corner's own extraction (`make corner-spef` links them), and the scan chains, on the final database |
| `make check-cs-clear` | the hold of spi_cs_n through the asynchronous clear of the SPI counter and shift register into the held registers, with the timer's clear arcs enabled, at every corner on its own extraction; fails on negative slack or no path |
| `make check-xreset`, `check-xreset-final` | a four-state Icarus run of the synthesized or final netlist through reset, which fails on an unknown control output |
| `make spare-map`, `check-spares` | the spare clusters of the final DEF against the 150 um reach, with decap and fill counts, and runs/spares.png from spare-map only |
| `make decap-capacitance` | the decap cells' capacitance at each corner from ngspice, the values that the routing stage uses |
| `make pad-table`, `bonding-diagram`, `check-bonding` | the pad table of doc/integration.rst, doc/bonding.png with its wire table, and the pad and bonding checks alone, from the final DEF and flow/package.toml |
| `make signoff` | every stage to GDS and views at 8 threads (any other THREADS is refused), the project's own checks, then `signoff run signoff/pipestone.toml --record`; `SIGNOFF_FLAGS=--release` runs the release bars instead |
| `bash tb/run.sh` | the chip bench outside sign-off |
| `bash tests/unit/run.sh` | the unit benches |
| `make test` | every Python test, the metal-only ECO stage's among them |

Every stage reruns only when the content of its inputs changes. THREADS
sets the thread count of every tool run and is 8 by default. The flow
repeats exactly only at a fixed thread count, so the count enters the key
of every stage from the floorplan on, and another count builds another
database. Release databases are built and judged at 8 threads, and `make
signoff` stops before any stage runs when THREADS is anything else.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the chip, one module a file |
| tb/ | chip testbench and the SRAM fault models |
| model/ | bit-exact Python reference model and case generator |
| tests/ | unit benches, model and check tests, generated cases |
| constraints/ | SDC of the modes func, shift and bist |
| flow/ | Yosys and OpenROAD stage scripts |
| scripts/ | the project's own checks (floorplan, bank paths, clocks, scan, reset levels, spare reach), the decap capacitance run and a wiring report of the wide-rule clock nets |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, design review, integration notes and bonding diagram |
| views/ | the committed hand-off views (LEF, Liberty per corner, SDC per mode), generated by `make views` |
| runs/ | run records, the run table and pictures |
