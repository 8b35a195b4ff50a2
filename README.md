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

The design is not signed off: no whole `signoff` run has been made yet. The
table gives every target against the latest measured figure.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Correlator columns | 8 to 16, nearest 32,000 cells | 8 columns, 32,036 cells | synth-columns, ce0df29 | closed |
| Throughput, template_cycles x columns | at most 73,600 | 8,451 x 8 = 67,608 | bench test=workload, 23a157d | closed at RTL |
| Memory BIST run | under 50,000 cycles, done high, fail low | 20,503 cycles, pass | bench test=bist, 23a157d | closed at RTL, netlist open |
| Chip bench | every run passes | 8 of 8 runs pass | signoff --only design,bench, 23a157d | closed at RTL |
| Setup at placement, slow corner, OCV | no worse than -0.58 ns | +0.009 ns | place-full, c94a37b | closed |
| Setup after the clock tree, slow corner | 0 ns | -0.015 ns | cts-clock-tree, d705116 | open |
| Frame-bank read paths, slow corner | at least 0.5 ns, buffers only | 1.52 ns, buffers only | cts-clock-tree, d705116 | closed before routing |
| Clock insertion, every tree and pin | at most 3.5 ns | 2.78 ns (core_clk, slow) | cts-clock-tree, d705116 | closed before routing |
| Scan chains | 8, lengths within 5% | 995 to 996 flops, 0.10% | stitch-scan-chains, ad93102 | closed |
| Global route overflow | none | none | route-full-chip, 30fb9ff | closed |
| Router violations | none | none after repair | route-full-chip, 30fb9ff | closed |
| Static IR drop per core rail | at most 3% | not measured | | open |
| DRC and LVS, IHP decks | no marker | not run | | open |
| Timing in func, shift and bist at slow and fast corners | met | not run on the routed chip | | open |
| Sign-off | SIGNOFF PASS | not run whole | | open |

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
