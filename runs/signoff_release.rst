.. ============================================================================
.. signoff_release.rst  Release bars and the clean-checkout build
.. ============================================================================

===============================================
Run signoff-release: the release bars, a029f7f
===============================================

This record covers the one run of the release bars and the rebuild of the
chip from a clean checkout. The database is that of flow commit 4aaed61
with the GDS of commit 07f2cec, the same as in signoff-closure. The run
was started from commit a029f7f::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    (own checks, then signoff run signoff/pipestone.toml -j 12 --release)

Under the release bars nothing may be open, so a pending row changes no
verdict. The rtl row was taken out of signoff/pending for this run
(a029f7f), because a row with nothing failing under it fails a run, and a
comparison that passed would then have been failed by its own row. The
row is back after the run, with the new evidence below.

Results
=======

The run ended::

    SIGNOFF FAIL pipestone (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, faults

The table compares it with the whole run before it.

============ ====================================== ======================================
Check        signoff-closure (274134f, --record)    signoff-release (a029f7f, --release)
============ ====================================== ======================================
slack        pass, +0.0079 ns and +0.0707 ns        pass, the same figures
drc          pass, 863 rules and density, 13,666 s  pass, 591 rules and density, 12,767 s
lvs          pass, 27 of 27, 5,351 s                pass, 27 of 27, 5,439 s
rtl          fail                                   fail, the same figures
record       not applicable (--record)              pass, 19 of 19 figures as recorded
all others   pass                                   pass, the same items
verdict      FAIL, 29 passed                        FAIL, 30 passed, failed rtl
============ ====================================== ======================================

The record check compares every main figure of the run with
runs/signoff.csv, written by signoff-closure, and passes 19 of 19: setup
+0.007913 ns, hold +0.070706 ns, power 51.754 mW, BIST 20,503 cycles, die
14.168 mm2 and the rest, each equal to its recorded value.

Under the release bars the command leaves the kit's extra DRC rules out of
a design of over 10,000 cells and says so::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules ran in signoff-closure on the same GDS and gave no marker.
The main, front-end, wells and density decks took 1,190 s, 927 s, 981 s
and 8,840 s here.

RTL comparison
==============

The comparison failed with the figures of the three runs before it. The
rtl folder and a sample of the sign-off process's threads every two
minutes (build/monitor/threads_release.log, not committed) give this
sequence::

    01:15:49  whole run starts
    01:17:40  rtl/read_slang-written: reading as written ended
    01:25:46  rtl/abc.*: a first proof, 9,919-byte miter
    01:58     first thread sample: one thread at 103% of a core, every other at most 1%
    02:13     the same thread in every sample (102 to 103%)
    02:14     another thread at 102 to 103%, the first at 1%
    02:15:09  rtl/abc.*: the next proof
    02:17:42  rtl/read_slang-optimised: the fallback reading starts
    02:20:58  drc/checked.gds written: the GDS preparation for drc and lvs ends
    02:22:59  rtl/points.txt: rtl fails, 4,028 s after the start

From 01:26 to 02:15 the comparison wrote nothing, while one thread of the
process held a core and the others, the comparison's among them, stayed
at 1% or less. That thread's work cannot be named from outside the
process, but the only long step that ended near 02:14 was the preparation
of the GDS for drc and lvs. The fallback came an hour after the check
began, as in signoff-closure (20:52 to 21:52). The clean-checkout build
below ran beside this run at 8 threads, so the load average was 3 to 9,
but the comparison's own thread, not the machine, was starved: at least
11.7 GB of memory stayed available.

Run alone on the same database after the whole run, the check passes
again (run rtl-alone-release)::

    signoff run signoff/pipestone.toml --only rtl -j 4 --out build/signoff/rtl_alone_release   (commit 4ac38cc)
    PASS  rtl          7 of 7 items passed, 238 s
            note: not a full proof: 1 of 26897 compare points rest on 20000 random cycles (u_core.u_peak_fit.remainder_q[28])
            note: nothing fails under the pending row pipestone:rtl:* in signoff 1.6d: remove the row if its fault is mended

The row in signoff/pending lists the item as a fault of the command, with
the run alone, equiv (6 of 6) and gatesim (20 of 20) standing in.

Clean-checkout build
====================

The repository was cloned at a029f7f into a folder of its own, with an
empty build folder and no other folder beside it, and built with::

    make gds views THREADS=8

It ended with exit 0 after 3 h 14 min, beside the sign-off run. Every
stage's input digest equals that of the build that sign-off judged. The
views are under build/flow/views. The following table gives each built file and its comparison.

==================================== =========== ==================================
File                                 Bytes       Against the judged build
==================================== =========== ==================================
build/flow/synth/pipestone.v         6,083,753   equal
build/flow/final/pipestone.odb       147,625,607 equal
build/flow/final/pipestone.def       88,392,875  equal
build/flow/final/pipestone.gds       190,680,334 equal but for the 533 date records
build/flow/views/pipestone.lef       34,618      equal
build/flow/views/pipestone_slow.lib  34,246      equal
build/flow/views/pipestone_typ.lib   34,243      equal
build/flow/views/pipestone_fast.lib  34,246      equal
build/flow/views/pipestone_func.sdc  14,926      equal
build/flow/views/pipestone_shift.sdc 2,241,959   equal
build/flow/views/pipestone_bist.sdc  14,926      equal
build/flow/views/pipestone.v         8,081,428   equal
build/flow/views/pipestone_pg.v      9,640,153   equal
build/flow/views/pipestone_slow.spef 59,909,383  equal but for the \*DATE line
build/flow/views/pipestone_fast.spef 59,947,885  equal but for the \*DATE line
==================================== =========== ==================================

The GDS was compared record by record with the date fields of its library
and structure headers blanked, and the SPEF with its \*DATE line left out.
No other byte differs. The views therefore build from a clean checkout,
and the record check of this run holds for that build too. The sign-off
command itself was not run on the clean build.

What was not checked
====================

- The release bars left the kit's extra DRC rules out. They last ran in
  signoff-closure, on the same GDS.
- The thread sampler started at 01:58, so the half hour from 01:26 is
  known only from the rtl folder's silence.
- The sign-off command was not run on the clean-checkout build. Its
  database, netlists and views equal the judged ones as given above.
