.. ============================================================================
.. signoff_closure.rst  Closure of the last sign-off failures
.. ============================================================================

==============================================
Run signoff-closure: whole sign-off, 274134f
==============================================

This record covers the closure of the failures of signoff-drive and the
whole run that judged it. The database is that of flow commit 4aaed61
(RTL at the freeze, dff6868), and only the GDS stage was run again, on the
fill of commit 07f2cec. The run was started from commit 274134f::

    make signoff THREADS=8
    (own checks, then signoff run signoff/pipestone.toml -j 12 --record)

Results by class
================

The table compares the two whole runs by class.

============ ====================================== ======================================
Check        signoff-drive (09f139c)                signoff-closure (274134f)
============ ====================================== ======================================
slack        pass, +0.0079 ns and +0.0707 ns        pass, the same figures
electrical   pass, 28 of 28                         pass, 28 of 28
routing      open, top layer (44 pad nets)          pass, 6 of 6
drc          fail, 829 fill markers, 11,242 s       pass, 3 of 3, no counted marker, 13,666 s
rtl          fail, listed after the run             fail, the same figures
lvs          pass, 27 of 27, 4,671 s                pass, 27 of 27, 5,351 s
bench        pass, 8 runs, 14 items                 pass, 10 runs, 16 items
gatesim      pass, 16 of 16                         pass, 20 of 20
mutants      pass, survivors 10, 30, 95, 99         pass, survivors 30, 95, 99
rebuilt      not applicable, no view listed         pass, 7 of 7
goals        pass, 4 of 4                           pass, 6 of 6 (die area 14.168 mm2)
all others   pass                                   pass
verdict      FAIL, 26 passed                        FAIL, 29 passed, failed rtl
============ ====================================== ======================================

The run ended::

    SIGNOFF FAIL pipestone (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record

Setup and hold of each mode at its binding corner are given in the
following table (sign-off's own timer, extracted parasitics, 5% OCV).

====== ===================== =====================
Mode   Setup, slow (ns)      Hold, fast (ns)
====== ===================== =====================
func   +0.0079               +0.0707
shift  +5.932                +0.0707
bist   +0.0079               +0.0707
====== ===================== =====================

Locked limits
=============

The lock now gives routing.top_layer = TopMetal2, as the requirements give
the layers Metal1 to TopMetal2, and a goal that holds die_area_um2 at 14.10
to 14.25 mm2. The project's copy of the limits was brought in step first
(``signoff lock`` passes), and the pending row of the top layer was
removed. The routing check passes 6 of 6, and the goals check holds the
die at 14.168 mm2. Signals still route on Metal2 to Metal5 by the flow's
choice, and section 9 of the specification gives the router's wire length
per layer.

Fill shapes
===========

The Metal2 and Metal3 tiles of flow/gds.py are cut from the free core area
on a grid and opened by 1.0 um. The opening keeps every piece inside its
grid cell, so pieces of two cells stay 0.6 um apart, but a piece could still
hold a waist or a diagonal neck where two fitting squares overlap, or a
notch, and two pieces of one cell could face each other closer than
0.42 um where the keep-outs of two wires meet at a corner (the first
M2Fil.b marker of signoff-drive is such a pair, 0.355 um apart at 2075.6,
667.2 um). The GDS stage now checks the tiles themselves for width (1.0 um)
and space (0.42 um) before they are written, replaces every marked piece
by its largest rectangle at least 1.0 um wide both ways, drops the smaller
piece of every close pair, and fails if a mark is left. The stage log
reads::

    gds: Metal3_TILE             6 pieces cut to 1 rectangles, 0 dropped, 0 width or space marks left
    gds: Metal2_TILE           668 pieces cut to 643 rectangles, 208 dropped, 0 width or space marks left

A width and space screen of the fill layers of both GDS files in KLayout
(the filler datatype merged, the rule values of M2Fil.a1, M2Fil.b and
M3Fil.a1) reproduces the markers of signoff-drive and finds none on the
new GDS:

=================================== ================ ================
Figure                              Before (4aaed61) After (07f2cec)
=================================== ================ ================
Metal2 fill polygons                547,489          546,826
Metal3 fill polygons                716,198          716,149
Metal2 fill width under 1.00 um     608              0
Metal2 fill space under 0.42 um     209              0
Metal3 fill width under 1.00 um     12               0
Metal2 tiles                        333,911          333,248
Metal3 tiles                        518,817          518,768
GDS size                            190,721,598 B    190,680,334 B
DRC of the whole run                11,242 s         13,666 s
=================================== ================ ================

Fewer and larger fill pieces were not drawn. The kit's decks read the
design's own shapes far more than the fill: the density deck of
signoff-drive counted 87.8 million Metal1 polygons against 0.77 million of
Metal1 fill, 37.9 million of Metal2 against 0.55 million, and 14.2 million
of Metal3 against 0.72 million, most of them in the SRAM arrays. Its Metal1
rules alone took 47 minutes. The streamed design without fill is 127 MB of
the 190 MB GDS. Larger pieces would cut neither figure by more than a few
percent, while a tile above the 3.0 um of today raises the Metal2 window
density towards the 75% of M2Fil.k.

The whole run's DRC ran 863 KLayout rules and the density deck on the new
GDS and passed 3 of 3 items. No deck counted a marker. The kit's own
Pad.fR markers inside the pad cells, where a bond pad meets its I/O cell
(989: 587 on Metal2, 72 on each of Metal3 to TopMetal1 and 114 on
TopMetal2), are noted by sign-off and not counted. The fill rules
M2Fil.a1, M2Fil.b and M3Fil.a1 (extra deck 5) and the density rules MnFil.h
and MnFil.k (density deck) gave no marker. The decks' times in the whole
run are given in the following table. They ran beside each other and, for
the first 40 minutes, beside the stopped drc-alone run, so they are longer
than in signoff-drive (density 7,988 s, extra deck 0 6,219 s).

============== ==========
Deck           Seconds
============== ==========
density        9,866
extra 0        7,534
extra 4        3,900
extra 3        1,865
extra 5        1,776
extra 2        1,571
back (main)    1,366
wells          1,303
extra 1        1,159
front (main)   1,129
============== ==========

The DRC check took 13,666 s from the start of the run, of which about an
hour was the preparation of the GDS inside the sign-off process.

RTL comparison
==============

The comparison with the RTL failed again, with the figures of the two
runs before it: 2,145 of 7,935 registers' next states and 742 of 2,852
macro inputs differ, and 250 RTL registers have no partner, in an
optimised reading of the RTL. The report names no reason for leaving the
reading as written. Its folders show the sequence::

    20:52:10  whole run starts (make signoff began its own checks at 20:44)
    20:54:23  rtl/read_slang-written: reading as written ended (folder last written)
    21:03:05  rtl/abc.*: a first SAT step, 9,919-byte miter (640,538 bytes alone)
    21:52:33  rtl/read_slang-optimised: the fallback reading starts
    21:55:16  drc/checked.gds: the DRC preparation of the GDS ends
    21:56:53  rtl/points.txt: rtl fails, 3,881 s after the start

The run was watched once a minute (build/monitor/machine.log, not
committed: free memory, the largest processes, the busy threads of the
sign-off process and every yosys process):

- No out-of-memory kill is in the kernel log. At least 7.7 GB of the 48 GB
  stayed available in every minute sampled up to the failure (the least at
  21:34, with the drc-alone run still beside it), and at least 19.3 GB
  from 21:38 to 21:53. The run's own process grew to 25 GB.
- From 21:39 to 21:53 the load average was 1.00. The sign-off process was
  the only busy process, at 100% of one core, with no child process: the
  checks that it ran then (rtl, ir, mutants and the DRC preparation) were
  all threads of that one process.
- Patience 100 instead of 8 changed nothing, so the fallback is not the
  time-out of the configuration.

The machine log from the stop of drc-alone to the failure reads, one line
a minute::

    21:36:41  load  2.53  available  20224 MB
    21:37:41  load  1.56  available  20220 MB
    21:38:41  load  1.25  available  20227 MB
    21:39:42  load  1.09  available  19348 MB
    21:40:42  load  1.03  available  23560 MB
    21:41:42  load  1.01  available  22374 MB
    21:42:42  load  1.00  available  22112 MB
    21:43:42  load  1.00  available  21329 MB
    21:44:42  load  1.00  available  22941 MB
    21:45:42  load  1.04  available  22933 MB
    21:46:42  load  1.01  available  21160 MB
    21:47:42  load  1.00  available  21502 MB
    21:48:42  load  1.00  available  20986 MB
    21:49:43  load  1.00  available  23530 MB
    21:50:43  load  1.05  available  23456 MB
    21:51:43  load  1.02  available  21363 MB
    21:52:43  load  1.08  available  23387 MB
    21:53:43  load  1.42  available  22491 MB
    21:54:43  load  1.95  available  22882 MB
    21:55:43  load  3.75  available  17353 MB
    21:56:43  load  6.44  available  14826 MB
    21:57:43  load  6.37  available  12755 MB

Run alone on the same database, beside the whole run's DRC, the check
passed::

    signoff run signoff/pipestone.toml --only rtl -j 4 --out build/signoff/rtl_alone   (commit 33baf85)
    PASS  rtl          7 of 7 items passed, 227 s
            note: not a full proof: 1 of 26897 compare points rest on 20000 random cycles (u_core.u_peak_fit.remainder_q[28])

It also passed with -j 12 at a load average of 5 to 9, beside the DRC
run drc-alone (4 min 54 s, run rtl-j12 at 378e824). The project's load in the same machine does
not make it fail, while the whole run, which shares one process between the
checks, does in each of its last three runs. The item is listed in
signoff/pending as a fault of the command ('tool:'), with the run alone,
equiv (6 of 6) and gatesim (20 of 20) standing in. Patience is back at 8.

Bench: BIST fault and reset in mid-March
========================================

The bistfault run holds read bit 37 of store 1 bank 2 and read bit 5 of the
match records at 1 through fault models of the 2048 x 64 and 64 x 64
macros (tb/models), which wrap the kit's behavioural core and read
``sram_fault_pkg``. The sign-off configuration names them as the models of
those macros ([[macro]] model), so the bench stays at the pads and the same
run passes on both netlists. A first version bound a module into the kit
models and into frame_channel, which the design check refused
(bench/inside, 3 places). The run expects bist_done and bist_fail high and
BIST_RESULT 0x00030440, then a clean March after rst_n. It catches the
former survivor "op_write inverted in bist_wen": on a scratch build with
that change BIST_RESULT read 0x10000 and bist_fail stayed low.

The bistreset run asserts rst_n 2,000 to 18,000 cycles into the March and
then runs a whole March that passes. Review item R3-1 is settled by the
interface (section 7.1): the memories are undefined after such a reset and
a new BIST run is needed. The RTL is unchanged. Assertions are off across
the reset, because the SRAM wrappers' quiet-cycle assertion flags the reset
itself. With +strict the run stops there at RTL, which tb/README.rst lists
as a known miss.

The bench now has 10 runs (20 gate-level items). Mutants pass with the
survivors 30, 95 and 99.

What was not checked
====================

- The DRC run drc-alone (``signoff run --only drc`` with its own folder,
  started at 20:04 on the new GDS) was stopped at 21:36, before its extra
  decks ended, because the whole run started beside it and the machine
  came within 5 GB of its memory. Its front-end, wells and two extra decks
  had ended clean, and its main back-end deck had passed its fill rules
  with only the kit's Pad.fR markers when it was stopped. The per-rule
  counts of this record come from the whole run.
- The release bars (``signoff run --release``) were not run, and no whole
  run has yet been made from a clean checkout.
- The first reading of the RTL comparison in the whole run is not
  explained beyond what its folders and the machine log show. The cause
  inside the command was not sought, since the command is not the
  project's to read or change.
- The bistreset run holds assertions off across its reset, so the
  quiet-cycle assertion is not judged there. The +strict variant shows it
  firing at RTL.
