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

The design is not signed off. Release 1.0 is handed over with one open
item, the comparison of the final netlist with the RTL (rtl), which fails
only inside a whole run of the sign-off command. The release bars were
run twice on the database of flow commit 4aaed61 with the GDS of commit
07f2cec, in the modes func, shift and bist at every corner: signoff-release
from commit a029f7f beside a clean-checkout build (runs/signoff_release.rst)
and signoff-quiet from commit 675f405 with nothing else on the machine
while the comparison ran (runs/signoff_quiet.rst). Both ended in SIGNOFF
FAIL with 30 checks passed and rtl failed, and both record checks found all
19 main figures equal to runs/signoff.csv. In every failing run the
comparison wrote nothing for about 40 to 50 minutes while one thread of the
command's process held a core, also on the otherwise idle machine, and then
fell back to a reading of the RTL in which registers have no partner. It
passes alone on the same files (7 of 7 items, runs rtl-alone at 33baf85
and rtl-alone-release at 4ac38cc). It is listed in signoff/pending as a
fault of the command, with the run alone, equiv and gatesim standing in.
Every other check passes, DRC and LVS of the filled GDS included, and only
the kit's own Pad.fR markers inside the pad cells remain, which sign-off
notes and does not count.

Both results of the chip hold. All eleven macros pass one March run of
20,503 cycles at 86.4 MHz in the gate-level run of the final netlist, BIST
mode closes at both corners, and a fault run shows failing macros in
BIST_RESULT (runs/results.rst). Every frame-bank read path keeps at least
1.677 ns of setup slack in func mode at the slow corner, with no cell
between the A_DOUT pin and its capture flop.

RTL freeze: the RTL is frozen at commit dff6868, the last change to rtl/.
Review row R3-1 (rst_n during a BIST run drops A_BIST_EN mid-access) is
settled by the interface specification, which leaves the memories
undefined after such a reset and asks for a new BIST run, so no RTL change
was made. A later RTL change needs a reason from a report, a review row or
a failing test.

## Targets and results

The run signoff-closure is `make signoff` (the project's own checks, then
`signoff run signoff/pipestone.toml -j 12 --record`) on the database of
flow commit 4aaed61 and the GDS of 07f2cec, started from commit 274134f
(RTL at dff6868), and it wrote runs/signoff.csv. The run signoff-release is
`make signoff SIGNOFF_FLAGS=--release` on the same database and GDS from
commit a029f7f, and signoff-quiet repeats it from commit 675f405 on a
quiet machine. Each record check found every main figure equal to the
recorded one, so the figures below hold for all three runs. The project's own
checks ran on the same database and netlist in each `make signoff`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | signoff-closure bench, 274134f | closed |
| Memory BIST, final netlist | all 11 macros pass one March at 86.4 MHz, under 50,000 cycles, done high, fail low | 20,503 cycles, bist_done high, bist_fail low, BIST_RESULT 0x00010000 over SPI, from 4 starts | signoff-closure gatesim (final, test=bist), 274134f | closed |
| BIST fault report | a failing macro is reported | bit 37 of store 1 bank 2 and bit 5 of the match records stuck at 1: BIST_RESULT 0x00030440, bist_fail high, on RTL and both netlists | signoff-closure bench and gatesim (test=bistfault), 274134f | closed |
| BIST mode timing | closed at both corners | bist mode: setup +0.0079 ns at the slow corner, hold +0.0707 ns at the fast corner (func alone gives the same two figures, since both modes time core_clk at 11.574 ns with the same port budgets) | signoff-closure slack, 274134f | closed |
| Frame-bank read paths, func, slow corner | at least 0.5 ns, buffers only | 512 of 512 paths, worst 1.677 ns (worst per bank 1.677 to 2.080 ns), no cell between pin and capture flop | check-bank-final in signoff-closure, 274134f | closed by the project's check |
| Frame-bank read latency | four cycles, address register to warp and correlator input | asserted on every read of the frame_store unit bench (7 of 7 pass) | tests/unit/run.sh frame_store_tb, 66b722b | closed at unit level |
| Coverage | 90% of lines and branches | check passes, 3 of 3 | signoff-closure, 274134f | closed |
| Chip bench | every run passes | 10 of 10 runs (16 items) | signoff-closure, 274134f | closed |
| Gate-level bench | every run on the synthesized and final netlists | 20 of 20 items | signoff-closure, 274134f | closed |
| Setup, every mode and corner | 0 ns | +0.0079 ns (func and bist, slow corner); shift +5.932 ns | signoff-closure, 274134f | closed |
| Hold, every mode and corner | 0 ns | +0.0707 ns (every mode, fast corner) | signoff-closure, 274134f | closed |
| Equivalence, final against synthesized netlist | proved | 6 of 6 items | signoff-closure, 274134f | closed |
| Final netlist against the RTL | proved or random runs | whole runs: 2,145 registers and 742 macro inputs differ after the fallback to an optimised reading, with or without other work on the machine; alone on the same database: 7 of 7 items, every compare point proved but one (u_core.u_peak_fit.remainder_q[28], 20,000 random cycles) | signoff-release, a029f7f; signoff-quiet, 675f405; rtl-alone, 33baf85 | open, tool: fails only inside the whole run (signoff/pending) |
| Mutants | 85% of 30, 70% of 20 | pass; survivors 30, 95 and 99 change no pad in any allowed use (tb/README.rst); survivor 10 now caught by test=bistfault | signoff-closure, 274134f | closed |
| Crossings | every crossing has its scheme | 15 of 15 | signoff-closure, 274134f | closed |
| Clocks, SDC, constraints, exceptions | sign-off's checks | 36 of 36, 35 of 35, 26 of 26, 3 of 3 | signoff-closure, 274134f | closed |
| Power grid and macros | every supply pin on the grid | grid 11 of 11, macros 19 of 19 | signoff-closure, 274134f | closed |
| Clock insertion, every tree and pin | at most 3.5 ns | 2.909 ns (core_clk, slow, func and bist) | check-clocks in signoff-closure, 274134f | closed by the project's check |
| Control outputs through reset (irq, rpt_valid, bist_done, bist_fail, spi_miso) | never unknown while rst_n is low or after it rises | 5 of 5 known in 29 samples during reset and 798 after, on the synthesized and the final netlist; rpt_data is not checked | check-xreset and check-xreset-final in signoff-closure, 274134f | closed by the project's check |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10%, flush passes in 1,060 cycles | check-scan and scan-flush in signoff-closure, 274134f | closed |
| Routing: opens, router rules, antennas, layers | none; signals on Metal1 to TopMetal2 | 6 of 6; signal wires on Metal2 to Metal5 by the flow's choice (specification 9), pad nets reach TopMetal2 only at the bond pads; antenna 1 of 1 | signoff-closure, 274134f | closed |
| Parasitics on every net | full | 3 of 3 items | signoff-closure, 274134f | closed |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 28 of 28 items | signoff-closure, 274134f | closed |
| Die area | 14.10 to 14.25 mm2 | 14.168 mm2 (3,764 um square) | signoff-closure goals, 274134f | closed |
| Power | measured on the workload | 51.75 mW, func workload, typical corner | signoff-closure, 274134f | closed |
| Static IR drop per core rail | at most 3% | VDD 0.40%, VSS 0.36% (fed at the 8 supply pads each) | signoff-closure, 274134f | closed |
| LVS of the filled GDS | every pin on its net | 27 of 27 | signoff-closure, 274134f | closed |
| DRC of the filled GDS | no marker | 863 KLayout rules and the density deck, 3 of 3 items, no counted marker; under the release bars 591 rules and the density deck, no counted marker; the kit's own Pad.fR, 989 markers inside the pad cells where a bond pad meets its I/O cell, noted by sign-off and not counted | signoff-closure, 274134f; signoff-release, a029f7f | closed |
| Hand-off views | every view built and read back | 11 views read (LEF, Liberty at 3 corners, netlist with and without supplies, SPEF at 2 corners, SDC of 3 modes); committed views equal the built ones (rebuilt 7 of 7) | check-views and rebuilt in signoff-release, a029f7f | closed |
| Pad ring | 72 pads, each once and on its side | PAD CHECK PASS, 72 pads | make pad-table, 274134f | closed by the project's check |
| Bond wires | every pad bonded on its own package side | proposed 72-lead CQFP with the pad ring's lead counts (W 19, S 17, E 27, N 9), 0.50 mm lead pitch, 15.0 mm body: 72 wires of 1.60 to 1.96 mm, each to a finger of its own side, at most 35.0 degrees from the pad normal (limits 3.00 mm and 45 degrees); BONDING CHECK PASS on the final DEF of release 1.0 | check-bonding on the release 1.0 DEF, 9fa59fa | closed by the project's check (design review P-1); the package maker must confirm the package |
| Record of the figures | within 2% of runs/signoff.csv | 19 of 19 figures equal to the recorded ones | signoff-release, a029f7f; signoff-quiet, 675f405 | closed |
| Build from a clean checkout | the same database and views | make gds views from an empty build folder: database, DEF, netlists, LEF, Liberty and SDC equal byte for byte, GDS and SPEF equal but for their dates | clean-build, a029f7f | closed |
| Setup margin, release 1.1 | at least +0.10 ns, slow corner, func and bist | +0.336 ns (hold +0.032 ns, fast corner); one capacitance pin at 322.3 fF against 300 fF | timing-1.1 on the database of 1d4db05, from 548c052 | open: partial run only, electrical fails |
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF FAIL twice: 30 passed; failed rtl, a fault of the command listed in signoff/pending, on a loaded and on a quiet machine | signoff-release, a029f7f; signoff-quiet, 675f405 | open |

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

## Release 1.1, in progress

Release 1.1 keeps the RTL, bench and constraints of 1.0 and buys setup
margin in the clock tree stage (runs/release_1_1.rst). Registers that end
a tight path while their own launches have slack get a later clock behind
buffers of their own (useful skew), and setup is repaired to a 0.5 ns
margin before routing. On the final database of flow commit 1d4db05 the
sign-off command's timing gives setup +0.336 ns at the slow corner in func
and bist (1.0: +0.0079 ns) and hold +0.032 ns at the fast corner (1.0:
+0.0707 ns), run timing-1.1. One capacitance pin is over its limit
(322.3 fF against 300 fF), and the GDS, views and whole sign-off runs of
the new database are still to come. Since this flow change, `make
signoff` builds the 1.1 candidate and not release 1.0.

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
| scripts/ | the project's own checks (floorplan, bank paths, clocks, scan, reset levels) |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, design review, integration notes and bonding diagram |
| views/ | the committed hand-off views (LEF, Liberty per corner, SDC per mode), generated by `make views` |
| runs/ | run records, the run table and pictures |
