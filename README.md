# Pipestone-DVP

Pipestone-DVP is a descent image velocimetry chip for a Mars lander, built in
IHP SG13G2 at a core clock of 86.4 MHz. It bins a 1024 x 1024 sensor stream
into 256 x 256 frames, warps 64 template sites of the previous frame through
the host's predicted homography, finds each in the current frame by
normalized cross-correlation over 16 x 16 offsets, fits the peaks to a
sixteenth of a pixel, and streams weighted least-squares sums of ground-plane
displacement to the flight computer. The chip is one flat level,
`pipestone`: a 72-pad ring, 32,036 standard cells at eight correlator
columns, eleven kit SRAMs, memory BIST and eight scan chains.

![Routed chip](runs/routed.png)

The design is not signed off. Release 1.1 is the database of flow commit
fab2717 with the views and picture of commit 3267cc8, built at 8 threads
and judged from commit 9408045. Its whole recorded run, signoff-1.1, ended
in SIGNOFF OPEN with 29 checks passed, and the run of the release bars,
signoff-1.1-release (`make signoff SIGNOFF_FLAGS=--release`, nothing else
on the machine), ended in SIGNOFF FAIL with 30 checks passed and rtl
failed. In both, the one item short is the comparison of the final netlist
with the RTL (rtl), a fault of the command listed in signoff/pending. Run
alone on the same files the comparison passes, 7 of 7 (rtl-alone-1.1).
Setup is +0.336 ns at the slow corner in func and bist (release 1.0:
+0.0079 ns), hold +0.032 ns at the fast corner, with func, shift and bist
timed at every corner. The record check finds every recorded figure equal.
DRC and LVS of the filled GDS pass, and only the kit's own Pad.fR markers
inside the pad cells remain, which sign-off notes and does not count
(runs/release_1_1.rst). Main has since changed the ECO and recheck stages,
and its database has not been built through or judged (section After
release 1.1), so release 1.1 is rebuilt from commit 9408045.

Release 1.0 (flow commit 4aaed61, GDS of commit 07f2cec) ended the same
way under the release bars, twice in SIGNOFF FAIL with 30 checks passed
and rtl failed: signoff-release from commit a029f7f
(runs/signoff_release.rst) and signoff-quiet from commit 675f405 with
nothing else on the machine (runs/signoff_quiet.rst). In every whole run
that failed it, the comparison wrote nothing for 37 to 55 minutes and then
fell back to a reading of the RTL in which registers have no partner. In
the runs where the command's threads were sampled, one thread held a core
through that stretch, also on the otherwise idle machine. It is listed in signoff/pending as a fault of
the command, with the run alone, equiv and gatesim standing in.

Both results of the chip hold. All eleven macros pass one March run of
20,503 cycles at 86.4 MHz in the gate-level run of the final netlist, BIST
mode closes at both corners, and a fault run shows failing macros in
BIST_RESULT (runs/results.rst). Every frame-bank read path keeps at least
1.710 ns of setup slack in func mode at the slow corner in 1.1 (1.677 ns
in 1.0), with no cell between the A_DOUT pin and its capture flop.

RTL freeze: the RTL is frozen at commit dff6868, the last change to rtl/.
Review row R3-1 (rst_n during a BIST run drops A_BIST_EN mid-access) is
settled by the interface specification, which leaves the memories
undefined after such a reset and asks for a new BIST run, so no RTL change
was made. A later RTL change needs a reason from a report, a review row or
a failing test.

## Targets and results

The run signoff-1.1 is `make signoff` (the project's own checks, then
`signoff run signoff/pipestone.toml -j 12 --record`) from commit 3267cc8
on the database of flow commit fab2717, built at 8 threads (RTL at
dff6868), with nothing else on the machine. It wrote runs/signoff.csv. The
project's own checks ran on the same database and netlist in the same
`make signoff`. The run of the release bars, signoff-1.1-release from
commit 9408045, judged the same build and gave the same figures in every
check; the rows name it where it adds to signoff-1.1. Figures of release 1.0 are in the runs named in its
section below and in runs/release_1_1.rst.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | signoff-1.1, 3267cc8 bench | closed |
| Memory BIST, final netlist | all 11 macros pass one March at 86.4 MHz, under 50,000 cycles, done high, fail low | 20,503 cycles, bist_done high, bist_fail low, BIST_RESULT 0x00010000 over SPI, from 4 starts | signoff-1.1, 3267cc8 gatesim (final, test=bist) | closed |
| BIST fault report | a failing macro is reported | bit 37 of store 1 bank 2 and bit 5 of the match records stuck at 1: BIST_RESULT 0x00030440, bist_fail high, on RTL and both netlists | signoff-1.1, 3267cc8 bench and gatesim (test=bistfault) | closed |
| BIST mode timing | closed at both corners | bist mode: setup +0.3359 ns at the slow corner, hold +0.0321 ns at the fast corner (func gives the same two figures, since both modes time core_clk at 11.574 ns with the same port budgets) | signoff-1.1, 3267cc8 slack | closed |
| Frame-bank read paths, func, slow corner | at least 0.5 ns, buffers only | 512 of 512 paths, worst 1.710 ns (worst per bank 1.710 to 2.093 ns), no cell between pin and capture flop | check-bank-final in signoff-1.1, 3267cc8 | closed by the project's check |
| Frame-bank read latency | four cycles, address register to warp and correlator input | asserted on every read of the frame_store unit bench (7 of 7 pass) | tests/unit/run.sh frame_store_tb, 66b722b | closed at unit level |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches, 3 of 3 | signoff-1.1, 3267cc8 | closed |
| Chip bench | every run passes | 10 of 10 runs (16 items) | signoff-1.1, 3267cc8 | closed |
| Gate-level bench | every run on the synthesized and final netlists | 20 of 20 items | signoff-1.1, 3267cc8 | closed |
| Setup, every mode and corner | 0 ns | +0.3359 ns (func and bist, slow corner); shift +5.805 ns | signoff-1.1, 3267cc8 | closed |
| Setup margin, release 1.1 | at least +0.10 ns, slow corner, func and bist | +0.3359 ns (1.0: +0.0079 ns) | signoff-1.1, 3267cc8 | closed |
| Hold, every mode and corner | 0 ns | +0.0321 ns (every mode, fast corner; 1.0: +0.0707 ns) | signoff-1.1, 3267cc8 | closed |
| Equivalence, final against synthesized netlist | proved | 6 of 6 items | signoff-1.1, 3267cc8 | closed |
| Final netlist against the RTL | proved or random runs | whole runs: 807 registers and 742 macro inputs differ after the fallback to an optimised reading, in signoff-1.1 and again in signoff-1.1-release (1.0: 2,145 and 742); alone on the same database: 7 of 7 items in 218 s, every compare point proved but one (u_core.u_peak_fit.remainder_q[28], 20,000 random cycles) | signoff-1.1, 3267cc8; signoff-1.1-release, 9408045; rtl-alone-1.1, 3267cc8 | open, tool: fails only inside the whole run (signoff/pending) |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 90.0%; survivors 30, 95 and 99 change no pad in any allowed use (tb/README.rst); survivor 10 now caught by test=bistfault | signoff-1.1, 3267cc8 | closed |
| Crossings | every crossing has its scheme | 15 of 15 | signoff-1.1, 3267cc8 | closed |
| Clocks, SDC, constraints, exceptions | sign-off's checks | 36 of 36, 35 of 35, 26 of 26, 3 of 3 | signoff-1.1, 3267cc8 | closed |
| Power grid and macros | every supply pin on the grid | grid 11 of 11, macros 19 of 19 | signoff-1.1, 3267cc8 | closed |
| Clock insertion, every tree and pin | at most 3.5 ns | 3.051 ns (core_clk, slow, func and bist; earliest pin 1.304 ns); pix_clk 1.264, spi_sclk 1.004, rpt_clk 0.892 ns | check-clocks in signoff-1.1, 3267cc8 | closed by the project's check |
| Control outputs through reset (irq, rpt_valid, bist_done, bist_fail, spi_miso) | never unknown while rst_n is low or after it rises | 5 of 5 known in 29 samples during reset and 798 after, on the synthesized and the final netlist; rpt_data is not checked | check-xreset and check-xreset-final in signoff-1.1, 3267cc8 | closed by the project's check |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10%, flush passes in 1,060 cycles | check-scan and scan-flush in signoff-1.1, 3267cc8 | closed |
| Routing: opens, router rules, antennas, layers | none; signals on Metal1 to TopMetal2 | 6 of 6; signal wires on Metal2 to Metal5 by the flow's choice (specification 9), pad nets reach TopMetal2 only at the bond pads; antenna 1 of 1 | signoff-1.1, 3267cc8 | closed |
| Parasitics on every net | full | 3 of 3 items | signoff-1.1, 3267cc8 | closed |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 28 of 28 items (the one pin over in the partial run timing-1.1 was raised by the recheck stage) | signoff-1.1, 3267cc8 | closed |
| Die area | 14.10 to 14.25 mm2 | 14.168 mm2 (3,764 um square) | signoff-1.1, 3267cc8 goals | closed |
| Power | measured on the workload | 51.94 mW, func workload, typical corner (1.0: 51.75 mW) | signoff-1.1, 3267cc8 | closed |
| Static IR drop per core rail | at most 3% | VDD 0.398%, VSS 0.361% (fed at the 8 supply pads each) | signoff-1.1, 3267cc8 | closed |
| LVS of the filled GDS | every pin on its net | 27 of 27 | signoff-1.1, 3267cc8 | closed |
| DRC of the filled GDS | no marker | 863 KLayout rules and the density deck in signoff-1.1, and under the release bars the 591 rules of the main deck and the density deck in signoff-1.1-release (the command leaves the kit's extra rules out of a release of over 10,000 cells), 3 of 3 items each, no counted marker; the kit's own Pad.fR, 989 markers inside the pad cells where a bond pad meets its I/O cell, noted by sign-off and not counted | signoff-1.1, 3267cc8; signoff-1.1-release, 9408045 | closed |
| Hand-off views | every view built and read back | 11 views read (LEF, Liberty at 3 corners, netlist with and without supplies, SPEF at 2 corners, SDC of 3 modes); committed views equal the built ones (rebuilt 7 of 7) | check-views and rebuilt in signoff-1.1, 3267cc8 | closed |
| Pad ring | 72 pads, each once and on its side | PAD CHECK PASS, 72 pads | check-bonding in signoff-1.1, 3267cc8 | closed by the project's check |
| Bond wires | every pad bonded on its own package side | proposed 72-lead CQFP with the pad ring's lead counts (W 19, S 17, E 27, N 9), 0.50 mm lead pitch, 15.0 mm body: 72 wires of 1.60 to 1.96 mm, each to a finger of its own side, at most 35.0 degrees from the pad normal (limits 3.00 mm and 45 degrees); BONDING CHECK PASS on the final DEF | check-bonding in signoff-1.1, 3267cc8 | closed by the project's check (design review P-1); the package maker must confirm the package |
| Record of the figures | within 2% of runs/signoff.csv | 17 figures written by signoff-1.1 and compared by signoff-1.1-release: 19 of 19 items, every figure equal, none missing either way | signoff-1.1, 3267cc8; signoff-1.1-release, 9408045 | closed |
| Build from a clean checkout | the same database and views | 1.0: make gds views from an empty build folder gave the same database, DEF, netlists, LEF, Liberty and SDC byte for byte (clean-build, a029f7f); not repeated for 1.1 | clean-build, a029f7f | closed for 1.0, open for 1.1 |
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF FAIL, 30 passed, failed rtl, a fault of the command listed in signoff/pending (1.0: the same, twice) | signoff-1.1-release, 9408045 (1.0: signoff-release, a029f7f; signoff-quiet, 675f405) | open, tool: rtl |

signoff/pending lists every open item with its figure and reason.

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
is the rtl row of signoff/pending. The bond wires of design review row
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
Later commits change the ECO and recheck stages (section After release
1.1), so release 1.1 is rebuilt from commit 9408045, and release 1.0 from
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

## After release 1.1

Main has moved on from release 1.1 in the ECO and recheck stages. The
table lists the commits that change the build.

| Commit | Change |
|---|---|
| b0937c9 | every ECO detailed route (a session's reroute, each antenna round, each retry) clears the wires of the 13 wide-rule clock nets and routes them whole, the remedy for DRT-0206; the drive session and the recheck stage take their drive rules from one file, drive_rules.tcl |
| 4e79ecb | a recheck round also counts a hold miss on the extracted wires as a change, and repairs and mends it |
| 3c6c764 | the recheck stage buffers a delay cell over its capacitance limit, as the drive session does, instead of stopping |

The first build of these changes, eco-wide-rule (runs/eco_wide_rule.rst),
rebuilt the ECO stage and the stages after it from the routing stage of
release 1.1. Its shift session routed with no DRT-0206 and no retry, and
every other ECO route ended clean at its first attempt. On the extraction
of its ECO database the recheck stage read setup +0.201 ns and hold
+0.016 ns (release 1.1 at the same point: +0.286 and +0.024 ns), so the
remedy costs setup margin that is still above the +0.10 ns target; the
paths have not been read yet. The recheck stage ended after two rounds
with the same figures. The sign-off command's timing, electrical, routing,
antenna, parasitics and placement checks alone pass on its final database,
with setup +0.2311 ns and hold +0.0538 ns (release 1.1: +0.3359 and
+0.0321 ns); DRC, LVS and the other checks were not run on it. The committed views
are those of release 1.1, and until main's views are committed and judged, `make signoff` on main builds
a database that no run has judged. It needs the ECO stage and those after
it (about 2 h 10 min at 8 threads), a whole recorded run and the release
bars.

## Use

The project needs the tools of its machine: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with numpy and
pytest, and `signoff`, the sign-off command, which judges the design. Only
a `signoff` run that ends in SIGNOFF PASS counts as sign-off. The CI entry
point is `.ci/run`, which calls the test command `make ci`.

| Command | What it does |
|---|---|
| `make ci` | lock, model and check tests, unit benches, chip bench with coverage and mutants, synthesis and early sign-off in every mode, placement with the floorplan checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the front stages, each from the previous checkpoint in build/flow |
| `make stitch`, `cts`, `route`, `eco`, `recheck`, `fill`, `final`, `gds`, `views` | the back stages (flow/backend.mk); recheck judges drive and slew again on the extraction of the ECO's final wires and repairs them, in rounds until one changes nothing |
| `make views-commit` | copies the LEF, Liberty and SDC views into views/, where sign-off compares them with the built ones |
| `make check-views` | reads every hand-off view back in OpenROAD |
| `make check-bank-final`, `check-clocks`, `check-scan`, `scan-flush` | the frame-bank read paths, clock insertion and the scan chains on the final database |
| `make check-xreset`, `check-xreset-final` | a four-state Icarus run of the synthesized or final netlist through reset, which fails on an unknown control output |
| `make pad-table`, `bonding-diagram`, `check-bonding` | the pad table of doc/integration.rst, doc/bonding.png with its wire table, and the pad and bonding checks alone, from the final DEF and flow/package.toml |
| `make signoff` | every stage to GDS and views at 8 threads (any other THREADS is refused), the project's own checks, then `signoff run signoff/pipestone.toml --record`; `SIGNOFF_FLAGS=--release` runs the release bars instead |
| `bash tb/run.sh` | the chip bench outside sign-off |
| `bash tests/unit/run.sh` | the unit benches |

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
| scripts/ | the project's own checks (floorplan, bank paths, clocks, scan, reset levels) and a wiring report of the wide-rule clock nets |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, design review, integration notes and bonding diagram |
| views/ | the committed hand-off views (LEF, Liberty per corner, SDC per mode), generated by `make views` |
| runs/ | run records, the run table and pictures |
