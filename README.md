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

The design is not signed off. The full chip has been taken from synthesis
through scan, clock trees, routing, three ECO sessions, fill cells and a
filled GDS with seal ring, and it rebuilds from an empty build folder with
the same figures. The whole sign-off run signoff-drive, in the modes func,
shift and bist at every corner, judged the database of flow commit 4aaed61
rebuilt at 09f139c (runs/signoff_drive.rst) and wrote runs/signoff.csv. It
passes slack (setup +0.0079 ns, hold +0.0707 ns), electrical, routing
opens and rules, parasitics, LVS, crossings, equiv, gatesim, mutants,
power, IR drop, grid, macros and the clock and constraint checks.

The run ended in SIGNOFF FAIL on drc and rtl. With the Metal2 and Metal3
tiles every density window now passes, but the tiles break three fill
shape rules (608 Metal2 pieces under the 1.0 um filler width, 209 Metal2
fill spaces under 0.42 um and 12 Metal3 pieces under 1.0 um), because
the grid cut and opening in flow/gds.py leave waists and notches where
pieces meet. Every other DRC rule is clean apart from the kit's own Pad.fR
at the bond pads, which sign-off notes and does not count.

Open in that run: the locked signal-layer limit, which 44 pad nets exceed
at their bond pads on TopMetal2, and the comparison with the RTL. That
comparison failed in the whole run and passes when run alone on the same
files, so it is listed as a fault of the command, with the comparison run
alone, equiv and gatesim standing in. The table gives every target
against the latest measured figure.

RTL freeze: the RTL is frozen at commit dff6868, the last change to rtl/.
The first full pass called for no RTL change: its setup and hold misses
were closed by the flow, and its open items are in the layout. The review
row R3-1 (rst_n during a BIST run drops A_BIST_EN mid-access, against the
kit's quiet-cycle rule) stays open and is the one known RTL weakness. A
later RTL change needs a reason from a report, a review row or a failing
test.

## Targets and results

The run signoff-drive is `signoff run signoff/pipestone.toml --record` on
the database and GDS of flow commit 4aaed61, rebuilt from an empty build
folder at commit 09f139c (RTL at dff6868). The project's own checks ran on
the same database and netlist.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | bench test=workload, 23a157d | closed at RTL |
| Memory BIST run | under 50,000 cycles, done high, fail low | 20,503 cycles, pass, on the RTL, the synthesized and the final netlist | bench and gatesim, signoff-drive, 09f139c | closed |
| Coverage | 90% of lines and branches | check passes, 3 of 3 | signoff-drive, 09f139c | closed |
| Chip bench | every run passes | 8 of 8 runs (14 items) | signoff-drive, 09f139c | closed |
| Gate-level bench | every run on the synthesized and final netlists | 16 of 16 items | signoff-drive, 09f139c | closed |
| Setup, every mode and corner | 0 ns | +0.0079 ns (func and bist, slow corner) | signoff-drive, 09f139c | closed |
| Hold, every mode and corner | 0 ns | +0.0707 ns (every mode, fast corner) | signoff-drive, 09f139c | closed |
| Equivalence, final against synthesized netlist | proved | 6 of 6 items | signoff-drive, 09f139c | closed |
| Final netlist against the RTL | proved or random runs | whole run: 2,145 registers and 742 macro inputs differ; the same check alone on the same files: 7 of 7 items, every compare point proved but one (u_core.u_peak_fit.remainder_q[28], 20,000 random cycles) | signoff-drive, 09f139c, and a run of rtl alone on the same database | open, tool: the check gives two results on the same files (signoff/pending) |
| Mutants | 85% of 30, 70% of 20 | pass; survivors 10, 30, 95 and 99 change no pad in any allowed use (tb/README.rst) | signoff-drive, 09f139c | closed |
| Crossings | every crossing has its scheme | 15 of 15 | signoff-drive, 09f139c | closed |
| Clocks, SDC, constraints, exceptions | sign-off's checks | 36 of 36, 35 of 35, 26 of 26, 3 of 3 | signoff-drive, 09f139c | closed |
| Power grid and macros | every supply pin on the grid | grid 11 of 11, macros 19 of 19 | signoff-drive, 09f139c | closed |
| Frame-bank read paths, slow corner | at least 0.5 ns, buffers only | 1.677 ns, buffers only, final extraction | check-bank-final, 09f139c | closed by the project's check |
| Clock insertion, every tree and pin | at most 3.5 ns | 2.909 ns (core_clk, slow, func and bist) | check-clocks, 09f139c | closed by the project's check |
| Control outputs through reset (irq, rpt_valid, bist_done, bist_fail, spi_miso) | never unknown while rst_n is low or after it rises | 5 of 5 known in 29 samples during reset and 798 after (400 core_clk cycles), on the synthesized and the final netlist; rpt_data is not checked | check-xreset and check-xreset-final, 09f139c | closed by the project's check |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10%, flush passes in 1,060 cycles | check-scan and scan-flush, 09f139c | closed |
| Routing: opens, router rules, antennas | none | 0 open nets, 0 markers, antenna 1 of 1 | signoff-drive, 09f139c | closed |
| Parasitics on every net | full | 3 of 3 items | signoff-drive, 09f139c | closed |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 28 of 28 items | signoff-drive, 09f139c | closed |
| Signal layers | Metal1 to Metal5 | 44 pad nets on TopMetal2 at the bond pads | signoff-drive, 09f139c | open, the limit does not fit a padded chip |
| Power | measured on the workload | 51.75 mW, func workload, typical corner | signoff-drive, 09f139c | closed |
| Static IR drop per core rail | at most 3% | VDD 0.40%, VSS 0.36% (fed at the 8 supply pads each) | signoff-drive, 09f139c | closed |
| LVS of the filled GDS | every pin on its net | 27 of 27 | signoff-drive, 09f139c | closed |
| DRC of the filled GDS | no marker | density rules met; M2Fil.a1 608, M2Fil.b 209 and M3Fil.a1 12 markers on the Metal2 and Metal3 tiles; every other rule clean apart from the kit's own Pad.fR at the bond pads (noted by sign-off) | signoff-drive, 09f139c | open |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; failed drc (tile shapes) and rtl (a fault of the command, listed again after the run began); open routing (locked layer limit) | signoff-drive, 09f139c | open |

signoff/pending lists every open item with its figure and reason.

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
| `make stitch`, `cts`, `route`, `eco`, `fill`, `final`, `gds`, `views` | the back stages (flow/backend.mk) |
| `make views-commit` | copies the LEF, Liberty and SDC views into views/, where sign-off compares them with the built ones |
| `make check-views` | reads every hand-off view back in OpenROAD |
| `make check-bank-final`, `check-clocks`, `check-scan`, `scan-flush` | the frame-bank read paths, clock insertion and the scan chains on the final database |
| `make check-xreset`, `check-xreset-final` | a four-state Icarus run of the synthesized or final netlist through reset, which fails on an unknown control output |
| `make pad-table`, `bonding-diagram` | the pad table of doc/integration.rst and doc/bonding.png, from the final DEF |
| `make signoff` | every stage to GDS and views, the project's own checks, then `signoff run signoff/pipestone.toml --record` |
| `bash tb/run.sh` | the chip bench outside sign-off |
| `bash tests/unit/run.sh` | the unit benches |

Every stage reruns only when the content of its inputs changes. THREADS
sets the thread count of every tool run (4 by default).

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
