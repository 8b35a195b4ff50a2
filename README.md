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
GDS with seal ring (runs/first_full_pass.rst), and the whole sign-off run
on that database and GDS, in the modes func, shift and bist at every
corner, has reported every check but one extra DRC deck and the project
group (levels, goals, faults, record), which were still running when this
was written (runs/signoff_full_pass.rst). Timing closes in every mode and
corner by the sign-off command's own timer, and equiv, gatesim, IR drop,
power, crossings and the clock checks pass. Open: two clock trunk nets that
the ECO reroute left open (routing, parasitics, LVS), electrical limits,
the comparison with the RTL, off-grid fill and thin density windows (DRC),
and the locked signal-layer limit. The table gives every target against
the latest measured figure.

RTL freeze: the RTL is frozen at commit dff6868, the last change to rtl/.
The first full pass called for no RTL change: its setup and hold misses
were closed by the flow, and its open items are in the layout. The review
row R3-1 (rst_n during a BIST run drops A_BIST_EN mid-access, against the
kit's quiet-cycle rule) stays open and is the one known RTL weakness. A
later RTL change needs a reason from a report, a review row or a failing
test.

## Targets and results

The run signoff-full-pass is `signoff run signoff/pipestone.toml -j 6
--record` on the database and GDS of the run first-full-pass (flow at
commit 3ea07cd, RTL at dff6868).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | bench test=workload, 23a157d | closed at RTL |
| Memory BIST run | under 50,000 cycles, done high, fail low | 20,503 cycles, pass, on the RTL, the synthesized and the final netlist | bench and gatesim, signoff-full-pass | closed |
| Coverage | 90% of lines and branches | check passes, 3 of 3 | signoff-full-pass, 3ea07cd | closed |
| Chip bench | every run passes | 8 of 8 runs (14 items) | signoff-full-pass, 3ea07cd | closed |
| Gate-level bench | every run on the synthesized and final netlists, 4 starts | 16 of 16 items | signoff-full-pass, 3ea07cd | closed |
| Setup, every mode and corner | 0 ns | +0.042 ns (func and bist, slow) | signoff-full-pass, 3ea07cd | closed |
| Hold, every mode and corner | 0 ns | +0.055 ns (fast) | signoff-full-pass, 3ea07cd | closed |
| Equivalence, final against synthesized netlist | proved | 6 of 6 items (test_mode and scan_en at 0) | signoff-full-pass, 3ea07cd | closed for that hold; the configuration has since changed to test_mode free (not rerun) |
| Final netlist against the RTL | proved or random runs | 794 registers unmatched with test_mode held at 0 | signoff-full-pass, 3ea07cd | open |
| Mutants | 85% of 30, 70% of 20 | pass; 4 survivors without a sharper test yet | signoff-full-pass, 3ea07cd | bars met, survivors open |
| Crossings | every crossing has its scheme | 15 of 15 | signoff-full-pass, 3ea07cd | closed |
| Clocks, SDC, constraints, exceptions | sign-off's checks | 36 of 36, 35 of 35, 26 of 26, 3 of 3 | signoff-full-pass, 3ea07cd | closed |
| Power grid and macros | every supply pin on the grid | grid 11 of 11, macros 19 of 19 supply and pin items | signoff-full-pass, 3ea07cd | closed |
| Frame-bank read paths, slow corner | at least 0.5 ns, buffers only | 1.772 ns, buffers only, final extraction | check-bank-final on first-full-pass | closed by the project's check (the two open trunk nets carry no wire delay) |
| Clock insertion, every tree and pin | at most 3.5 ns | 2.653 ns (core_clk, slow, func and bist) | check-clocks on first-full-pass | closed by the project's check (the two open trunk nets carry no wire delay) |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10%, flush passes | stitch-scan-chains, ad93102 | closed |
| Global route overflow, router violations | none | none by the router after ECO; sign-off's routing check finds 2 open clock trunk nets and 3 minimum-area markers on one of them | signoff-full-pass, 3ea07cd | open |
| Parasitics on every net | full | 2 of 49,170 nets partial: clock_trunk_1_net, clock_trunk_2_net | signoff-full-pass, 3ea07cd | open: the ECO's shift-mode reroute left them open |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 434 pins over 300 fF, 155 slews over (A_BIST_EN 1.661 ns against 1 ns) | signoff-full-pass, 3ea07cd | open |
| Signal layers | Metal1 to Metal5 | 44 pad nets on TopMetal2 at the bond pads | signoff-routed, 9e1a316 | open, the limit does not fit a padded chip |
| Power | measured on the workload | 51.6 mW, func workload, sum over instances | signoff-full-pass, 3ea07cd | closed |
| Static IR drop per core rail | at most 3% | VDD 0.40%, VSS 0.36% (fed at the 8 supply pads each) | signoff-full-pass, 3ea07cd | closed |
| LVS of the filled GDS | every pin on its net | 26 of 27: the two open clock trunk nets; no short | signoff-full-pass, 3ea07cd | open |
| DRC of the filled GDS | no marker | 3,528,336 off-grid fill shapes, 20 density windows under 25%, 3 minimum-area markers on the open trunk net; front-end, well and the other rules clean | signoff-full-pass, 3ea07cd | open |
| Sign-off | SIGNOFF PASS | not passed | signoff-full-pass, 3ea07cd | open |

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
