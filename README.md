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
through scan, clock trees, routing, the ECO stage, fill cells and a filled
GDS with seal ring. The whole sign-off run signoff-reorder, in the modes
func, shift and bist at every corner, ended on the database of flow commit
4304c48 (runs/signoff_eco_reorder.rst) and wrote runs/signoff.csv. It
passes routing opens and rules, parasitics, LVS, crossings, equiv, gatesim,
mutants, power, IR drop, grid, macros, the clock and constraint checks and
every DRC rule but two density rules.

Open in that run: setup misses by 0.0064 ns on one correlator endpoint
(func and bist, slow corner), 27 pins over 300 fF and 1 slew over its
limit at the slow corner, two 800 um windows under 25% of Metal2 and of
Metal3 in the middle band, and the locked signal-layer limit. The
comparison with the RTL failed in the whole run and passes when run alone
on the same files, so it is listed as a fault of the command.

The latest flow (commits e72adfb and 4aaed61) adds a third ECO session,
which repairs setup and drive on the extraction of the ECO database
(runs/eco_drive.rst), and fills Metal2 and Metal3 with tiles cut from the
free area (runs/gds_fill_density.rst). On its database every check but drc
passes in two partial runs, apart from the locked layer limit (setup
+0.0079 ns, hold +0.0707 ns, capacitance and slew met, LVS 27 of 27), and
the kit's density deck passes the tiles on a trial GDS. No whole run and
no DRC deck has judged its own GDS yet. The table gives every
target against the latest measured figure.

RTL freeze: the RTL is frozen at commit dff6868, the last change to rtl/.
The first full pass called for no RTL change: its setup and hold misses
were closed by the flow, and its open items are in the layout. The review
row R3-1 (rst_n during a BIST run drops A_BIST_EN mid-access, against the
kit's quiet-cycle rule) stays open and is the one known RTL weakness. A
later RTL change needs a reason from a report, a review row or a failing
test.

## Targets and results

The run signoff-reorder is `signoff run signoff/pipestone.toml --record` on
the database and GDS of the run eco-reorder (flow at commit 4304c48, RTL at
dff6868). The run signoff-eco-drive is `signoff run --only` on the
database and GDS of the run eco-drive (flow at 4aaed61), first with slack,
electrical, parasitics, routing, antenna and placement, then with every
other check but drc and the RTL-only checks (design, bench, coverage,
mutants), which that database does not change.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | bench test=workload, 23a157d | closed at RTL |
| Memory BIST run | under 50,000 cycles, done high, fail low | 20,503 cycles, pass, on the RTL, the synthesized and the final netlist; the same at the latest flow | bench and gatesim, signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Coverage | 90% of lines and branches | check passes, 3 of 3 | signoff-reorder, 4304c48 | closed |
| Chip bench | every run passes | 8 of 8 runs (14 items) | signoff-reorder, 4304c48 | closed |
| Gate-level bench | every run on the synthesized and final netlists | 16 of 16 items; the same at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Setup, every mode and corner | 0 ns | -0.0064 ns, 1 of 17,484 endpoints (correlator score[1] product_q[36], func and bist, slow); +0.0079 ns at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | open until a whole run confirms it |
| Hold, every mode and corner | 0 ns | +0.066 ns; +0.0707 ns at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Equivalence, final against synthesized netlist | proved | 6 of 6 items; the same at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Final netlist against the RTL | proved or random runs | whole run: 2,145 registers and 742 macro inputs differ; the same check alone on the same files, and with other checks on the latest flow: 7 of 7 items, every compare point proved but one (u_core.u_peak_fit.remainder_q[28], 20,000 random cycles) | signoff-reorder and a run of rtl alone, 4304c48; signoff-eco-drive, 4aaed61 | open, tool: the check gives two results on the same files (signoff/pending) |
| Mutants | 85% of 30, 70% of 20 | pass; survivors 10, 30, 95 and 99 change no pad in any allowed use (tb/README.rst) | signoff-reorder, 4304c48 | closed |
| Crossings | every crossing has its scheme | 15 of 15; the same at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Clocks, SDC, constraints, exceptions | sign-off's checks | 36 of 36, 35 of 35, 26 of 26, 3 of 3; the same at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Power grid and macros | every supply pin on the grid | grid 11 of 11, macros 19 of 19; the same at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Frame-bank read paths, slow corner | at least 0.5 ns, buffers only | 1.681 ns, buffers only, final extraction; 1.677 ns at the latest flow | check-bank-final on eco-reorder, 223fb23; on eco-drive, 4aaed61 | closed by the project's check |
| Clock insertion, every tree and pin | at most 3.5 ns | 2.914 ns (core_clk, slow, func and bist); 2.909 ns at the latest flow | check-clocks on eco-reorder, 223fb23; on eco-drive, 4aaed61 | closed by the project's check |
| Control outputs through reset (irq, rpt_valid, bist_done, bist_fail, spi_miso) | never unknown while rst_n is low or after it rises | 5 of 5 known in 29 samples during reset and 798 after (400 core_clk cycles); rpt_data is not checked | check-xreset on the synthesized netlist, RTL dff6868 | closed on the synthesized netlist, the final netlist not yet checked |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10%, flush passes | stitch-scan-chains, ad93102 | closed |
| Routing: opens, router rules, antennas | none | none; 0 open nets, 0 markers, antenna 1 of 1; the same at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Parasitics on every net | full | 3 of 3 items; the same at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 27 pins over 300 fF (worst place12057/X 397.4 fF), 1 slew over (wire23358/A 2.562 ns against 2.507), slow corner; fanout met. Latest flow: 28 of 28 items pass | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | open until a whole run confirms it |
| Signal layers | Metal1 to Metal5 | 44 pad nets on TopMetal2 at the bond pads | signoff-reorder, 4304c48 | open, the limit does not fit a padded chip |
| Power | measured on the workload | 51.75 mW, func workload, typical corner; 51.75 mW at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| Static IR drop per core rail | at most 3% | VDD 0.396%, VSS 0.36% (fed at the 8 supply pads each); VDD 0.40%, VSS 0.36% at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| LVS of the filled GDS | every pin on its net | 27 of 27; 27 of 27 at the latest flow | signoff-reorder, 4304c48; signoff-eco-drive, 4aaed61 | closed |
| DRC of the filled GDS | no marker | 863 rules ran; 2 windows under 25% Metal2 (23.70%, 23.80%) and the same 2 under 25% Metal3 (24.40%, 24.59%), middle band; every other rule clean apart from the kit's own Pad.fR at the bond pads (noted by sign-off). With the tiles of the latest flow the kit's density deck, run alone on a trial GDS of the same database, reports no marker (runs/gds_fill_density.rst) | signoff-reorder, 4304c48 | open |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: rtl (listed after the run began, as a fault of the command); open routing, drc, slack, electrical | signoff-reorder, 4304c48 | open |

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
| `bash tb/run.sh` | the chip bench outside sign-off |
| `make check-xreset`, `check-xreset-final` | a four-state Icarus run of the synthesized or final netlist through reset, which fails on an unknown control output |
| `bash tests/unit/run.sh` | the unit benches |
| `signoff run signoff/pipestone.toml` | the whole sign-off run |

Every stage reruns only when the content of its inputs changes. THREADS
sets the thread count of every tool run (4 by default).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the chip, one module a file |
| tb/ | chip testbench |
| model/ | bit-exact Python reference model and case generator |
| tests/ | unit benches, model and check tests, generated cases |
| constraints/ | SDC of the modes func, shift and bist |
| flow/ | Yosys and OpenROAD stage scripts |
| scripts/ | the project's own checks (floorplan, bank paths, clocks, scan, reset levels) |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, design review |
| runs/ | run records, the run table and pictures |
