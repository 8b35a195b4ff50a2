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

![Placed chip](runs/placed.png)

The design is not signed off. The chip is placed, clock-tree built and
routed with no router violations, and the sign-off command's timing, layout
and structure checks have run on the routed database, but the ECO stage's
reroute stops and no filled GDS has been made, so no whole `signoff` run
exists. The table gives every target against the latest measured figure.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | bench test=workload, 23a157d | closed at RTL |
| Memory BIST run | under 50,000 cycles, done high, fail low | 20,503 cycles, pass | bench test=bist, 23a157d | closed at RTL, netlist run open |
| Chip bench, coverage, mutants | every run passes, bars met | 8 of 8 runs, coverage and mutants pass (28 of 30, 18 of 20) | signoff --only function group, 4104260 | closed at RTL |
| Setup at placement, slow corner, OCV | no worse than -0.58 ns | +0.009 ns | place-full, c94a37b | closed |
| Setup on the routed chip, slow corner | 0 ns | -0.149 ns (sign-off), +0.002 ns after ECO repair (stage timer) | signoff-routed 9e1a316, eco-routed-repair 431bd9d | open: the ECO reroute stops (DRT-1010) |
| Hold, every mode and corner | 0 ns | -1.778 ns in shift mode, -0.231 ns in func | signoff-routed, 9e1a316 | open |
| Frame-bank read paths, slow corner | at least 0.5 ns, buffers only | 1.52 ns, buffers only | cts-clock-tree, d705116 | closed before routing |
| Clock insertion, every tree and pin | at most 3.5 ns | 2.97 ns (core_clk, slow, routed) | cts-clock-tree, a0a35aa | closed by the project's check; sign-off clocks check passes |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10%, flush passes | stitch-scan-chains, ad93102 | closed |
| Global route overflow | none | none | route-full-chip, 30fb9ff | closed |
| Router violations | none | none | route-full-chip, 30fb9ff | closed |
| Power grid | every supply pin on the grid | VDDARRAY of the match-record SRAM cut off | signoff-routed, 9e1a316 | open |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 441 capacitance and 204 slew misses, fanout 32 on gated clock roots | signoff-routed, 9e1a316 | open |
| Signal layers | Metal1 to Metal5 | 44 pad nets on TopMetal2 at the bond pads | signoff-routed, 9e1a316 | open, the limit does not fit a padded chip |
| Static IR drop per core rail | at most 3% | not measured | | open |
| GDS with seal ring and fill, DRC and LVS | no marker | no GDS of the routed chip | | open |
| Sign-off | SIGNOFF PASS | no whole run | | open |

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
