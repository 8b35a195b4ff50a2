.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Setup is
timed at the slow corner, and hold at the worse of the slow and fast
corners, with ideal clocks before the clock tree. Area is the placed cell and macro area, or
the synthesized cell area for a synthesis run. Figures that no stage has
produced yet are marked with a dash.

=================== ============== ========= ========= ========= ========== ===== ===============
Run                 Stage reached  WNS (ns)  TNS (ns)  Hold (ns) Overflow   DRC   Area (mm2)
=================== ============== ========= ========= ========= ========== ===== ===============
place-stub (1)      place, failed  \-        \-        \-        \-         \-    \-
place-stub (2)      place          -22.602   -1594.9   -0.475    \-         \-    4.402
synth-columns 8     synth          \-        \-        \-        \-         \-    0.698 (cells)
synth-columns 12    synth          \-        \-        \-        \-         \-    0.834 (cells)
synth-columns 16    synth          \-        \-        \-        \-         \-    0.885 (cells)
place-full          place, trunk   +0.009    0.000     -0.745    0.098 gpl  \-    4.983
cts-clock-tree      cts            -0.015    \-        +0.100    \-         \-    \-
route-full-chip     route          \-        \-        \-        0 grt      0     \-
signoff-routed      route, signoff -0.149    -1.057    -1.778    0 grt      0     5.088
eco-routed-repair   eco, failed    +0.002    \-        +0.051    \-         \-    \-
first-full-pass     gds            -0.084    -0.233    +0.050    0 grt      0     5.093
second-full-pass    gds            -0.056    -0.093    +0.025    0 grt      0     5.127
signoff-recorded    gds, signoff   -0.001    -0.001    +0.061    0 grt      7     5.127
eco-reorder         gds            -0.045    -0.045    +0.025    0 grt      0     5.134
signoff-reorder     gds, signoff   -0.006    -0.006    +0.066    0 grt      4     5.134
eco-drive           gds            +0.003    0.000     +0.050    0 grt      0     5.134
signoff-drive       gds, signoff   +0.008    0.000     +0.071    0 grt      829   5.134
signoff-closure     gds, signoff   +0.008    0.000     +0.071    0 grt      0     5.134
signoff-release     gds, signoff   +0.008    0.000     +0.071    0 grt      0     5.134
clean-build         gds, views     \-        \-        \-        \-         \-    5.134
signoff-quiet       gds, signoff   +0.008    0.000     +0.071    0 grt      0     5.134
cts-skew-trials     cts            +0.353    0.000     +0.100    \-         \-    \-
flow-1.1            final          +0.286    0.000     +0.024    0 grt      0     5.136
timing-1.1          final, signoff +0.336    0.000     +0.032    \-         \-    5.136
recheck-1.1         recheck, final +0.286    0.000     +0.024    0 grt      0     5.136
recheck-timing      final, signoff +0.336    0.000     +0.032    \-         \-    5.136
signoff-1.1         gds, signoff   +0.336    0.000     +0.032    0 grt      0     5.136
rtl-alone-1.1       signoff rtl    \-        \-        \-        \-         \-    \-
signoff-1.1-release gds, signoff   +0.336    0.000     +0.032    0 grt      0     5.136
drt-0206-trial      eco (shift)    \-        \-        \-        \-         \-    \-
drt-0206-whole      eco (shift)    \-        \-        \-        \-         \-    \-
eco-wide-rule       final          +0.201    0.000     +0.016    \-         0     \-
flow-1.2            final          +0.249    0.000     +0.023    0 grt      0     5.153
record-1.2          final, signoff +0.257    0.000     +0.040    \-         \-    5.153
rtl-alone-1.2       signoff rtl    \-        \-        \-        \-         \-    \-
flow-1.2b           final          +0.249    0.000     +0.022    0 grt      0     5.157
record-1.2b         final, signoff +0.257    0.000     +0.041    \-         \-    5.157
rest-1.2b           gds, signoff   \-        \-        \-        \-         0     5.157
build-1.2           gds, views     +0.249    0.000     +0.022    0 grt      0     5.157
signoff-1.2-release gds, signoff   +0.257    0.000     +0.041    \-         0     5.157
rtl-alone-1.2r      signoff rtl    \-        \-        \-        \-         \-    \-
flow-1.3a           cts, stopped   -0.535    -0.858    +0.100    \-         \-    \-
flow-1.3            final          +0.065    0.000     +0.033    0 grt      0     5.156
record-1.3          final, signoff +0.146    0.000     +0.004    \-         \-    5.156
rest-1.3            gds, signoff   \-        \-        \-        \-         \-    5.156
signoff-1.3-release gds, signoff   +0.146    0.000     +0.004    \-         0     5.156
build-1.3           gds, views     +0.065    0.000     +0.033    0 grt      0     5.156
rtl-alone-1.3r      signoff rtl    \-        \-        \-        \-         \-    \-
flow-1.4a           cts, stopped   -0.366    -0.922    +0.100    \-         \-    \-
flow-1.4            final          +0.133    0.000     +0.014    0 grt      0     5.160
signoff-1.4         gds, stopped   \-        \-        -0.034    \-         \-    5.160
flow-1.4m           final          +0.133    0.000     +0.014    0 grt      0     5.160
signoff-1.4m        gds, stopped   +0.108    0.000     +0.026    \-         \-    5.160
build-1.4           final          +0.133    0.000     +0.014    0 grt      0     5.160
record-1.4          gds, signoff   +0.108    0.000     +0.026    \-         \-    5.160
build-1.4b          final          +0.133    0.000     +0.014    0 grt      0     5.160
signoff-1.4-release gds, signoff   +0.108    0.000     +0.026    \-         2     5.160
signoff-1.4c-rel    gds, signoff   +0.108    0.000     +0.026    \-         0     5.160
=================== ============== ========= ========= ========= ========== ===== ===============

The place-stub runs used a development core whose paths do not exist in the
chip, so only their failure and runtime count (``place_stub.rst``). The
overflow of place-full is the global placer's density overflow, since no
global route has been run. The signoff-routed figures are the sign-off
command's own on the routed database (``signoff_routed.rst``): setup and
TNS in func mode at the slow corner, and hold at its worst over every mode
and corner (shift mode). The eco-routed-repair figures are the ECO stage's
own timer after repair and before its detailed route, which stopped
(``eco_routed_repair.rst``), so no routed database carries them.

The first-full-pass figures are the final stage's own timer on the final
extraction (func mode, setup at the slow corner, hold at the worst corner),
with the router's violations after the ECO stage (``first_full_pass.rst``).
The sign-off command's figures of the same database are in
``signoff_full_pass.rst``.

The second-full-pass figures are taken the same way on the database of the
ECO rerun (``second_full_pass.rst``). The sign-off command's own figures
of that database are setup -0.0011 ns (one endpoint, func and bist, slow
corner) and hold +0.061 ns (shift, fast corner), in signoff-second-pass.

The run signoff-recorded is the whole sign-off run of the second-full-pass
database, with the figures written to runs/signoff.csv
(``signoff_recorded.rst``). Its DRC count is 7 density windows.

The eco-reorder figures are taken the same way on the database of the ECO
stage at flow commit 223fb23 (``eco_reorder.rst``). The sign-off command's
own figures of that database are setup -0.0064 ns (one endpoint, func and
bist, slow corner) and hold +0.066 ns, from a run of the timing and layout
checks only.

The run signoff-reorder is the whole sign-off run of the eco-reorder
database, with the figures written to runs/signoff.csv
(``signoff_eco_reorder.rst``). Its DRC count is 4 density windows.

The eco-drive figures are the final stage's own timer on the database of
the third ECO session at flow commit 4aaed61 (``eco_drive.rst``). The
sign-off command's own figures of that database are setup +0.0079 ns and
hold +0.0707 ns, from a run of the timing and layout checks only.

The run signoff-drive is the whole sign-off run of the eco-drive flow,
rebuilt from an empty build folder at commit 09f139c with the same final
timer figures as eco-drive, and its figures are written to
runs/signoff.csv (``signoff_drive.rst``). Setup and hold are the sign-off
command's own, the worst over every mode and corner. Its DRC count is 829 fill shape markers on
the Metal2 and Metal3 tiles, with no density window short.

The run signoff-closure is the whole sign-off run of the same database with
the fill of commit 07f2cec, whose tile pieces meet the fill width and space
rules, started from commit 274134f (``signoff_closure.rst``). Its DRC count
is 0 counted markers (the kit's 989 Pad.fR markers inside the pad cells are
not counted). The two results of the chip are in ``results.rst``, and the
paths that bind setup in ``setup_margin.rst``.

The run signoff-release is the first run of the release bars on the same
database and GDS, started from commit a029f7f (``signoff_release.rst``).
Its DRC count is 0 on the rules that the release bars run, which leave the
kit's extra rules out. Its record check passes 19 of 19 figures against
runs/signoff.csv. The run clean-build rebuilt the chip from a clean
checkout of a029f7f to GDS and views. Its timer figures are not listed,
because every built file equals the judged one but for dates, so its
figures are those of signoff-closure.

The run signoff-quiet repeats the release bars on the same database and
GDS from commit 675f405, with nothing else on the machine while the
comparison with the RTL ran (``signoff_quiet.rst``). It ends as
signoff-release did, in SIGNOFF FAIL on rtl alone, with the same figures.

The cts-skew-trials are four runs of the clock tree stage on the stitched
database of release 1.0, with useful skew, a setup margin or both; the
figures are those of the kept one, useful skew with a 0.5 ns margin, by
the stage's own timer on placement parasitics. flow-1.1 is the flow of
commit 1d4db05 to the final stage, with the final stage's own timer, and
timing-1.1 is the sign-off command's timing, layout and electrical checks
on its final database (``release_1_1.rst``).

recheck-1.1 is the recheck stage of commit fab2717 and the fill, final,
GDS and views stages after it, with the final stage's own timer.
recheck-timing repeats timing-1.1's partial sign-off run on its database.
signoff-1.1 is the whole recorded run, ``make signoff`` from commit
3267cc8 with nothing else on the machine, and rtl-alone-1.1 the comparison
with the RTL alone on the same files (``release_1_1.rst``).
drt-0206-trial repeats the func and shift ECO sessions of fab2717 with a
DEF written around each route attempt, to find the cause of DRT-0206; its
database is not used, and drt-0206-whole repeats its shift session after
a whole reroute of the wide-rule nets (``release_1_1.rst``, section 3).
signoff-1.1-release is the run of the release bars on the signoff-1.1
database, ``make signoff SIGNOFF_FLAGS=--release`` from commit 9408045
(``release_1_1.rst``, section 5). It ends as the release bars of 1.0 did,
in SIGNOFF FAIL on rtl alone, and its record check finds the 17 figures
of runs/signoff.csv equal. Its DRC count is 0 on the 591 rules that the
release bars run.
eco-wide-rule builds the ECO stage and the stages after it again with
every wide-rule clock net routed whole in each ECO route (commits b0937c9
to 3c6c764), from the routing stage of release 1.1
(``eco_wide_rule.rst``). Its figures are the recheck stage's own timer on the extraction of the
ECO's database, before its first round, with the ECO routes' violations.
The recheck stage ended after two rounds with the same figures, and the
final stage's own timer gives them again (TNS 0). The sign-off command's
timing, electrical, routing, antenna, parasitics and placement checks
alone pass on its final database, with setup +0.2311 ns and hold
+0.0538 ns.

flow-1.2 is the release 1.2 candidate, built from placement on with the
spare cells, the decap cells and main's ECO flow (``release_1_2.rst``).
Its figures are the final stage's own timer; its DRC count is the
router's. record-1.2 gives the sign-off command's figures of the same
database over 24 checks, without DRC, so its DRC column is empty.
flow-1.2b is flow-1.2 with the spares stage after the recheck stage and
the fill, final, GDS and views stages run again, the release 1.2 database.
record-1.2b judged it over the checks of record-1.2 and rtl, and
rest-1.2b over DRC, LVS, IR drop, coverage, mutants and rtl; its DRC count
is 0 on the kit's 863 rules and the density deck. build-1.2 is the build
of the same flow files from a fresh clone with an empty build folder. Its
databases, DEF, netlists and views equal those of flow-1.2b byte for byte
(SPEF and GDS but for their dates), so its figures are flow-1.2b's.
signoff-1.2-release is the run of the release bars on build-1.2,
``make signoff SIGNOFF_FLAGS=--release`` from commit 6cfd1f0 with nothing
else on the machine (``release_1_2.rst``, section 9). It ended in SIGNOFF
FAIL on rtl alone, as the release bars of 1.0 and 1.1 did, and its record
check finds the 17 figures of runs/signoff.csv equal. Its DRC count is 0
on the 591 rules of the main deck and the density deck. rtl-alone-1.2r is
the comparison with the RTL alone on the same database right after it,
7 of 7 in 314 s.

flow-1.3a and flow-1.3 build the RTL of release 1.3 (9223d87) from
synthesis in a fresh clone at 8 threads (``release_1_3.rst``). flow-1.3a
was stopped in the routing stage after its clock tree stage read setup
-0.535 ns on a string of 45 rebuffer cells; flow-1.3 is the same build
from the clock tree stage on, with the stage that removes such strings.
Its figures are the final stage's own timer on the nominal extraction.
record-1.3 is the sign-off command's run of 24 checks on flow-1.3, whose
hold figure is the removal of rst_n in shift mode at the fast corner (the
worst data hold is +0.063 ns). rest-1.3 passed LVS (27 of 27) and IR drop
(0.38% on each rail) on its GDS. signoff-1.3-release is the run of the
release bars on flow-1.3, ``make signoff SIGNOFF_FLAGS=--release`` at
80fed61, beside build-1.3. It ended in SIGNOFF FAIL on rtl alone, and its
DRC count is 0 on the 591 rules of the main deck and the density deck.
rtl-alone-1.3r is the comparison with the RTL alone on the same database
right after it, 7 of 7 in 149 s. build-1.3 is the build of the same flow
files from a second fresh clone with an empty build folder. Its databases,
DEF, netlists and views equal those of flow-1.3 byte for byte (SPEF and
GDS but for their dates), so its figures are flow-1.3's.

flow-1.4a and flow-1.4 build the RTL of release 1.4 (305a850) from
synthesis in a fresh clone at 8 threads (``release_1_4.rst``). flow-1.4a
was stopped in the routing stage after its clock tree stage read setup
-0.366 ns on a string of 42 rebuffer cells that its second setup repair
built; flow-1.4 is the same build from the clock tree stage on, with the
stage that removes such strings and repairs once more without buffering.
Its figures are the final stage's own timer on the nominal extraction.
signoff-1.4 is the whole run on flow-1.4, which the out-of-memory killer
ended after 27 checks; its hold figure is the removal of rst_n in shift
mode at the fast corner, the one failed item. flow-1.4m is flow-1.4 from
the mend stage on, which puts a delay cell on that path.

signoff-1.4m is the whole run on flow-1.4m, which ended with the machine
during DRC after 28 checks had passed; its figures are those of its
timing reports. build-1.4 is the same flow files built again from an
empty build folder in a fresh clone on a new machine, with the same
figures at every stage and the same views. record-1.4 is the sign-off
command's recorded run of 28 checks on build-1.4. build-1.4b is the same
build once more, on another new machine, from facbfa6. signoff-1.4-release
is the whole run of the release bars on it, which ended in SIGNOFF FAIL on
DRC alone: two 800 um windows under the 25% Metal4 minimum of M4Fil.h, its
DRC count. Commit e270777 fills Metal4 in the core with tiles, and signoff-1.4c-rel (signoff-1.4c-release) is the whole run of the release bars on that GDS, which ended in SIGNOFF PASS.
