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
GDS with seal ring. The whole sign-off run signoff-recorded, in the modes
func, shift and bist at every corner, ended on the database of the second
pass (runs/signoff_recorded.rst) and wrote runs/signoff.csv. It passes
routing opens and rules, parasitics, LVS, crossings, equiv, the comparison
with the RTL, gatesim, mutants, power, IR drop, grid, macros, the clock and
constraint checks and every DRC rule but two density rules.

Open: setup misses by 0.0011 ns on one endpoint of the warp engine (func
and bist, slow corner), 87 pins over 300 fF and 15 slews over their limit
at the slow corner, seven 800 um windows under 25% of Metal2 or Metal3 in
the middle band, and the locked signal-layer limit. The rtl check failed
only because its pending row had nothing left under it; the row is now
removed. The ECO stage at the latest flow commit (runs/eco_reorder.rst)
leaves 27 pins over 300 fF and 1 slew, and misses setup by 0.0064 ns on one
correlator endpoint, by a run of the timing and layout checks only. The
table gives every target against the latest measured figure.

RTL freeze: the RTL is frozen at commit dff6868, the last change to rtl/.
The first full pass called for no RTL change: its setup and hold misses
were closed by the flow, and its open items are in the layout. The review
row R3-1 (rst_n during a BIST run drops A_BIST_EN mid-access, against the
kit's quiet-cycle rule) stays open and is the one known RTL weakness. A
later RTL change needs a reason from a report, a review row or a failing
test.

## Targets and results

The run signoff-recorded is `signoff run signoff/pipestone.toml --record`
on the database and GDS of the run second-full-pass (flow at commit
3cc0e4e, RTL at dff6868). The run signoff-eco-reorder is `signoff run
--only slack,electrical,parasitics,routing,antenna,placement` on the
database of the run eco-reorder (flow at 223fb23).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | bench test=workload, 23a157d | closed at RTL |
| Memory BIST run | under 50,000 cycles, done high, fail low | 20,503 cycles, pass, on the RTL, the synthesized and the final netlist | bench and gatesim, signoff-recorded | closed |
| Coverage | 90% of lines and branches | check passes, 3 of 3 | signoff-recorded, 3cc0e4e | closed |
| Chip bench | every run passes | 8 of 8 runs (14 items) | signoff-recorded, 3cc0e4e | closed |
| Gate-level bench | every run on the synthesized and final netlists | 16 of 16 items | signoff-recorded, 3cc0e4e | closed |
| Setup, every mode and corner | 0 ns | -0.0011 ns, 1 of 17,484 endpoints (warp engine point_x[42], func and bist, slow); -0.0064 ns, 1 endpoint (correlator score[1] product_q[36]) at the latest flow | signoff-recorded, 3cc0e4e; signoff-eco-reorder, 223fb23 | open |
| Hold, every mode and corner | 0 ns | +0.061 ns (shift, fast); +0.066 ns at the latest flow | signoff-recorded, 3cc0e4e; signoff-eco-reorder, 223fb23 | closed |
| Equivalence, final against synthesized netlist | proved | 6 of 6 items | signoff-recorded, 3cc0e4e | closed |
| Final netlist against the RTL | proved or random runs | every compare point proved but one (u_core.u_peak_fit.remainder_q[28], 20,000 random cycles), test_mode free; the check failed only on its stale pending row, now removed | signoff-recorded, 3cc0e4e | closed, to be confirmed by the next whole run |
| Mutants | 85% of 30, 70% of 20 | pass; survivors 10, 30, 95 and 99 change no pad in any allowed use (tb/README.rst) | signoff-recorded, 3cc0e4e | closed |
| Crossings | every crossing has its scheme | 15 of 15 | signoff-recorded, 3cc0e4e | closed |
| Clocks, SDC, constraints, exceptions | sign-off's checks | 36 of 36, 35 of 35, 26 of 26, 3 of 3 | signoff-recorded, 3cc0e4e | closed |
| Power grid and macros | every supply pin on the grid | grid 11 of 11, macros 19 of 19 | signoff-recorded, 3cc0e4e | closed |
| Frame-bank read paths, slow corner | at least 0.5 ns, buffers only | 1.696 ns, buffers only, final extraction; 1.681 ns at the latest flow | check-bank-final on second-full-pass, 3cc0e4e; on eco-reorder, 223fb23 | closed by the project's check |
| Clock insertion, every tree and pin | at most 3.5 ns | 2.905 ns (core_clk, slow, func and bist); 2.914 ns at the latest flow | check-clocks on second-full-pass, 3cc0e4e; on eco-reorder, 223fb23 | closed by the project's check |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10%, flush passes | stitch-scan-chains, ad93102 | closed |
| Routing: opens, router rules, antennas | none | none; 0 open nets, 0 markers, antenna 1 of 1 | signoff-recorded, 3cc0e4e | closed |
| Parasitics on every net | full | 3 of 3 items | signoff-recorded, 3cc0e4e | closed |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 87 pins over 300 fF (worst place11770/X 419.1 fF), 15 slews over (worst 2.757 ns against 2.507), slow corner; fanout met. Latest flow: 27 pins over 300 fF (worst 397.4 fF), 1 slew (2.562 ns) | signoff-recorded, 3cc0e4e; signoff-eco-reorder, 223fb23 | open |
| Signal layers | Metal1 to Metal5 | 44 pad nets on TopMetal2 at the bond pads | signoff-recorded, 3cc0e4e | open, the limit does not fit a padded chip |
| Power | measured on the workload | 51.76 mW, func workload, sum over instances | signoff-recorded, 3cc0e4e | closed |
| Static IR drop per core rail | at most 3% | VDD 0.40%, VSS 0.36% (fed at the 8 supply pads each) | signoff-recorded, 3cc0e4e | closed |
| LVS of the filled GDS | every pin on its net | 27 of 27 | signoff-recorded, 3cc0e4e | closed |
| DRC of the filled GDS | no marker | 863 rules ran; 5 windows under 25% Metal2 (worst 21.18%) and 2 under 25% Metal3 (worst 22.85%), middle band; every other rule clean apart from the kit's own Pad.fR at the bond pads (noted by sign-off). The closer small fill of the latest flow estimates 3 of the 7 windows at 25% or more, by fill area only (runs/gds_fill_density.rst) | signoff-recorded, 3cc0e4e | open |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: rtl (stale pending row); open routing, drc, slack, electrical | signoff-recorded, 3cc0e4e | open |

signoff/pending lists every open item with its figure and reason.

## Use

The project needs the tools of its machine: Yosys (with read_slang),
OpenROAD, Verilator, KLayout, Python 3 with numpy and pytest, and `signoff`,
the sign-off command, which judges the design. Only a `signoff` run that
ends in SIGNOFF PASS counts as sign-off. The CI entry point is `.ci/run`,
which calls the test command `make ci`.

| Command | What it does |
|---|---|
| `make ci` | lock, model and check tests, unit benches, chip bench with coverage and mutants, synthesis and early sign-off in every mode, placement with the floorplan checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the front stages, each from the previous checkpoint in build/flow |
| `make stitch`, `cts`, `route`, `eco`, `fill`, `final`, `gds`, `views` | the back stages (flow/backend.mk) |
| `bash tb/run.sh` | the chip bench outside sign-off |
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
| scripts/ | the project's own checks (floorplan, bank paths, clocks, scan) |
| signoff/ | sign-off configuration, the specification's limits and the open items (signoff/pending) |
| doc/ | specification, interface, design review |
| runs/ | run records, the run table and pictures |
