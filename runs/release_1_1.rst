.. ============================================================================
.. release_1_1.rst  Setup margin from the clock tree, release 1.1 work
.. ============================================================================

==================================================
Release 1.1: setup margin from the clock tree
==================================================

Release 1.0 closes setup with +0.0079 ns at the slow corner, after three
ECO sessions of 110 minutes (``setup_margin.rst``). Its binding paths end
on registers whose clock arrives 0.3 to 0.5 ns before that of the control
registers that launch into them. Release 1.1 buys setup margin in the clock
tree stage, with the RTL (dff6868), the bench and the constraints
unchanged. This record holds the attempts, the first flow of the new
stage scripts (flow-1.1, commit 1d4db05), the recheck stage that mends its
one capacitance pin (commit fab2717), and the whole recorded run of the
candidate database (signoff-1.1, commit 3267cc8), and the run of the
release bars on the same database (signoff-1.1-release, commit 9408045),
which makes it release 1.1.

1 Attempts
==========

Each attempt ran the clock tree stage (cts.tcl) on the stitched database
of release 1.0 and was judged by the stage's own timer (placement
parasitics, slow corner, func.sdc, 5% derate) and by the worst 20 paths
with their clock arrival (scripts/worst_paths.tcl). The table lists them.

================ ========================================= =========== =============================================
Attempt          Change                                    Setup (ns)  What limits it
================ ========================================= =========== =============================================
1.0 flow         none (setup repaired to 0 ns)             -0.002      score product, column 1: launch 2.453 ns, capture 2.000 ns
skew             useful skew, setup repaired to 0 ns       +0.019      the same path, capture now 2.302 ns; repair stops at 0 ns
margin 0.3       setup repaired to 0.3 ns, no skew         +0.111      fit sum_q[0] bit 31 (launch 1.966, capture 1.715 ns), point_x[42]
skew, margin 0.3 both                                      +0.284      fit product_q[51] (2.441, 2.437 ns)
skew, margin 0.5 both, kept                                +0.353      fit sum_q[0] bits 29 to 31 from bit 0 (1.966, 1.903 ns)
================ ========================================= =========== =============================================

The useful skew step (flow/capture_skew.tcl) takes every register that ends
a path under 0.30 ns while the paths it launches have at least 0.30 ns more
slack, and moves its clock pin behind one sg13g2_buf_2 of its own, one
buffer for each group of such registers on the same clock net. Three
passes moved 111, 89 and 68 registers behind 44, 42 and 35 buffers. The
score products of columns 1 and 3, the warp point accumulators and the fit
products now capture 0.3 to 0.45 ns later than in 1.0, against their
launching control registers at 2.44 to 2.45 ns. Skew alone gave little,
because the setup repair stops at 0 ns. A margin alone left the
accumulator loop of the fit sums and the warp point accumulators behind.
Together, and with a 0.5 ns margin, the setup repair added 25 buffers and
resized 55 cells, and the stage's area and utilization (0.557) did not
change.

2 Flow of the new scripts
=========================

flow-1.1 is make eco fill final at 8 threads from commit 1d4db05, built
from the floorplan on, since the thread count now enters every stage key.
It ran at the lowest priority beside the run signoff-quiet until 13:27.

The sign-off command judged the final database of flow-1.1 with
``signoff run signoff/pipestone.toml --only slack,electrical,parasitics,antenna,placement``
(run timing-1.1, from commit 548c052 on the database of flow commit
1d4db05). It ended in SIGNOFF FAIL, on electrical, and every check that
it left out was not run. The table compares its setup and hold by mode and corner with
those of release 1.0 in signoff-quiet, in ns. The 1.1 columns are those
of the whole run signoff-1.1 on the recheck database (section 4); timing-1.1
gave the same slow and fast figures, and typical figures within 1.1 ps.

========== ========== ========== ========== ========== ==========
Mode       Corner     Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
========== ========== ========== ========== ========== ==========
func, bist slow       +0.0079    +0.3359    +0.1632    +0.1698
func, bist typical    +4.3497    +4.5540    +0.1123    +0.1179
func, bist fast       +5.2809    +5.2894    +0.0707    +0.0321
shift      slow       +5.9323    +5.8045    +0.1632    +0.1698
shift      typical    +8.2741    +8.1808    +0.1123    +0.1179
shift      fast       +9.5551    +9.5134    +0.0707    +0.0321
========== ========== ========== ========== ========== ==========

Setup gains 0.328 ns at the slow corner in func and bist and now binds on
the score product of column 1 from post_op[2] (+0.336 ns). Hold at the fast
corner falls from +0.0707 to +0.0321 ns, on the frame-bank output register
dout_q_s0[63] of channel 1 into corr_rd_data[127]. The other checks of
the partial run passed (placement 3 of 3, antenna 1 of 1, parasitics 3 of
3), but electrical failed on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place12096/X 322.3 fF (at most 300)

place12096 is a sg13g2_buf_1 that drives one sg13g2_buf_8 (wire23447)
over a long wire. The drive session of the ECO judges capacitance on the
extraction made before it (eco_shift.spef), where net12096 has 0.2358 pF of
wire, under the session's threshold of 0.255 pF. The session then routes
101 changed nets and every wide-rule trunk net again, and the final
extraction gives net12096 0.2804 pF, which sign-off scales by 1.12 to
322.3 fF with the pin. The drive check therefore needs either a second
pass on the extraction after its own reroute, or a threshold that leaves
room for a change of about 20% in a rerouted net.

The second pass was chosen, since it judges the wires that ship rather
than a guess at their growth. A new stage, recheck (flow/eco_recheck.tcl,
commit fab2717), follows the ECO: it extracts the ECO's database, applies
the drive session's rules (85% of the capacitance limit on the nominal
wires, 2.0 ns of input slew, case analysis on the scan ports lifted) and
raises each driver over them to its next strength. A round that raises
anything routes the changed nets and every wide-rule clock net again and
writes the database, and the next round judges that database's own
extraction, at most three rounds. Any driver that it cannot resize (no
stronger twin, a clock net, a pad) stops the stage. On flow-1.1 (run
recheck-1.1, 9 min 40 s at 8 threads):

- round 1: place12096/X at 0.29 pF nominal, sg13g2_buf_1 raised to
  sg13g2_buf_2, 15 nets rerouted, no router or antenna violation left;
- round 2: nothing to change.

The flow timer stays at setup +0.286 ns and hold +0.024 ns. The sign-off
command's timing, layout and electrical checks on the recheck database
(run recheck-timing, ``--only slack,electrical,parasitics,antenna,placement``)
pass, 5 of 5, with setup +0.33586 ns and hold +0.032101 ns, the figures of
timing-1.1.

The worst 20 setup paths of the final database with their launch and
capture clock arrival (slow corner, final SPEF, func.sdc, own timing
session; the figures differ from sign-off's by a few picoseconds) are
given below, first for release 1.0, then for flow-1.1::

      slack  launch capture  endpoint
      0.003   2.705   2.354  u_warp_engine.point_x[42]_reg
      0.013   2.684   2.163  u_correlator.g_score[1].u_score.product_q[36]_reg
      0.028   2.684   2.159  u_correlator.g_score[1].u_score.product_q[39]_reg
      0.036   2.706   2.383  u_fit_accumulator.product_q[51]_reg
      0.061   2.684   2.164  u_correlator.g_score[1].u_score.product_q[34]_reg
      0.068   2.684   2.159  u_correlator.g_score[1].u_score.product_q[32]_reg
      0.070   2.683   2.227  u_correlator.g_score[3].u_score.product_q[38]_reg
      0.071   2.684   2.159  u_correlator.g_score[1].u_score.product_q[31]_reg
      0.071   2.705   2.345  u_warp_engine.point_y[42]_reg
      0.081   2.684   2.164  u_correlator.g_score[1].u_score.product_q[33]_reg
      0.085   2.684   2.162  u_correlator.g_score[1].u_score.product_q[30]_reg
      0.085   2.684   2.162  u_correlator.g_score[1].u_score.product_q[27]_reg
      0.085   2.690   2.344  u_warp_engine.point_d[42]_reg
      0.092   2.683   2.227  u_correlator.g_score[3].u_score.product_q[32]_reg
      0.094   2.683   2.231  u_correlator.g_score[3].u_score.product_q[24]_reg
      0.094   2.684   2.165  u_correlator.g_score[1].u_score.product_q[40]_reg
      0.097   2.684   2.163  u_correlator.g_score[1].u_score.product_q[35]_reg
      0.097   2.683   2.239  u_correlator.g_score[3].u_score.product_q[23]_reg
      0.105   2.683   2.220  u_correlator.g_score[3].u_score.product_q[45]_reg
      0.108   2.684   2.170  u_correlator.g_score[1].u_score.product_q[42]_reg

::

      slack  launch capture  endpoint
      0.286   2.658   2.445  u_correlator.g_score[1].u_score.product_q[36]_reg
      0.323   2.116   2.037  u_fit_accumulator.sum_q[0][31]_reg
      0.354   2.658   2.429  u_correlator.g_score[1].u_score.product_q[39]_reg
      0.358   2.658   2.446  u_correlator.g_score[1].u_score.product_q[34]_reg
      0.363   2.116   1.846  u_fit_accumulator.sum_q[0][30]_reg
      0.364   2.658   2.431  u_correlator.g_score[1].u_score.product_q[40]_reg
      0.365   2.658   2.441  u_correlator.g_score[1].u_score.product_q[30]_reg
      0.377   2.658   2.413  u_correlator.g_score[1].u_score.product_q[37]_reg
      0.379   2.116   1.841  u_fit_accumulator.sum_q[0][29]_reg
      0.381   2.658   2.446  u_correlator.g_score[1].u_score.product_q[33]_reg
      0.383   2.658   2.429  u_correlator.g_score[1].u_score.product_q[31]_reg
      0.386   2.658   2.429  u_correlator.g_score[1].u_score.product_q[32]_reg
      0.387   2.680   2.667  u_fit_accumulator.product_q[51]_reg
      0.395   2.678   2.448  u_warp_engine.u_divide_y.partial[14]_reg
      0.397   2.658   2.462  u_correlator.g_score[1].u_score.product_q[42]_reg
      0.400   2.658   2.441  u_correlator.g_score[1].u_score.product_q[27]_reg
      0.407   2.678   2.317  u_warp_engine.u_divide_y.partial[39]_reg
      0.407   2.678   2.320  u_warp_engine.u_divide_y.partial[19]_reg
      0.416   2.658   2.446  u_correlator.g_score[1].u_score.product_q[35]_reg
      0.424   2.678   2.590  u_warp_engine.u_divide_y.partial[20]_reg

The project's own checks on the flow-1.1 final database passed. Clock
insertion (check_clocks, earliest and latest pin, slow corner) is given
in ns.

========== ============= ============= =============
Tree       Release 1.0   flow-1.1      signoff-1.1
========== ============= ============= =============
core_clk   1.329 - 2.909 1.303 - 3.051 1.304 - 3.051
pix_clk    1.196 - 1.248 1.219 - 1.264 1.219 - 1.264
rpt_clk    0.859 - 0.882 0.869 - 0.892 0.869 - 0.892
spi_sclk   0.986 - 0.998 0.992 - 1.004 0.992 - 1.004
========== ============= ============= =============

Every tree stays under 3.5 ns. The frame-bank read paths keep 1.710 ns at
worst (1.677 ns in 1.0), with no cell between A_DOUT and its capture flop.

The ECO stage kept its three sessions. The table gives each session's own
figures and the cells it changed.

============== ============================== ==============================
Session        Release 1.0                    flow-1.1
============== ============================== ==============================
routed, before setup -0.19, hold -0.42 ns     setup +0.31, hold -0.21 ns
eco (func)     2,405 cells, 5,399 nets        2,392 cells, 5,340 nets
eco_shift      79 cells, 223 nets, DRT-0206   49 cells, 99 nets, DRT-0206
eco_drive      49 cells, 144 nets             44 cells, 101 nets
recheck        (no such stage)                1 cell, 15 nets; then nothing
stage time     110 min, alone                 114 min, at the lowest priority beside other runs, and 10 min of recheck
final timer    setup +0.003, hold +0.050 ns   setup +0.286, hold +0.024 ns
============== ============================== ==============================

The routed database now starts the ECO with setup met by 0.31 ns, so the
func session repairs hold and drive only, but its reroute of over 5,000
nets still sets the stage time. Fewer sessions were not reached.


3 DRT-0206 in the shift ECO session
===================================

The shift session's reroute still needs a second attempt. Its router
stopped with DRT-0206 on clock_channel_0_1_net, clock_logic_1_1_net,
clock_trunk_1_net and clock_trunk_2_net, all four of them nets with the
wide non-default rule of the clock trunk, and routed them whole on the
next attempt. One trunk buffer (clock_trunk_1) leaves the routing stage
PLACED instead of FIRM after the antenna repair's legalization, so a move
of that buffer was suspected. The locations of all 21 trunk, channel and
tap buffers are the same before and after the shift session, so no trunk
buffer moves, and the cause is still open. The session's hold repair
legalizes the whole placement and reroutes 99 changed nets. Whether the
router rips up wide-rule wires next to them has not been shown. The drive
session, which routes every wide-rule net whole again in its own reroute,
had no DRT-0206 in either flow. Doing the same in the shift session would
likely remove the retry, but it would route round the fault rather than
remove its cause, so it was not made.

The router's own report of the first attempt (build/flow/eco/eco_shift.out
of flow-1.1, read after the flow) narrows the fault. It ends the
attempt with 0 violations, then names for each net the objects that its
connectivity walk did not reach:

===================== ============ ============================== ==============================
Net                   Pins missed  Objects not reached            Their extent (um)
===================== ============ ============================== ==============================
clock_trunk_1_net     1            23, on Metal4 and Metal5       x 1648 to 1893, y 1884 to 2632
clock_trunk_2_net     7            37, on Metal3 to Metal5        x 1570 to 1986, y 1072 to 2690
clock_channel_0_1_net 1            10, on Metal4 and Metal5       x 1071 to 1852, y 1071 to 1076
clock_logic_1_1_net   1            15, on Metal3 to Metal5        x 1885 to 2470, y 1143 to 1257
===================== ============ ============================== ==============================

In clock_trunk_1_net the part not reached is a whole branch: a via stack
from a pin at (1892.64, 1884.12) um up to Metal5, a Metal5 run to
x 1659.36 um, and Metal4 and Metal5 wires on to y 2632 um. The branch is
intact in itself, so the wire that joined it to the rest of the net was
removed and not replaced. The trunk buffers do not move (above), so the
router took a piece of the wide-rule wire away while it routed other nets
and left the branch behind. In every net the count of objects not reached
equals the count of route guides that the router gives (23, 37, 10, 15).
Which rerouted net or which violation made the router remove the piece is
not shown by this report alone.

A trial (drt-0206-trial, commit 66c5fb6) ran the func and shift sessions
of the ECO again from the routing stage's database of fab2717, at 8
threads, with a copy of eco_route.tcl that writes a DEF before and after
each detailed route attempt; nothing else in the copy differs. The func
session changed 2,392 cells and rerouted 5,340 nets, and the shift
session's first attempt stopped with DRT-0206 on the same four nets, so
the fault repeats exactly. scripts/ndr_wiring_diff.py and a few lines
of Python over its reader compared the wiring of the 13 wide-rule nets
in three DEFs: after the routing stage, before the shift
session's first route (that is, after the func session), and after it.

===================== ================================ ====================================
Net                   Rewritten by the func session    Changed in the shift session's route
===================== ================================ ====================================
clock_channel_0_1_net yes                              yes, open
clock_channel_0_2_net yes                              no
clock_logic_1_1_net   yes                              yes, open
clock_trunk_1_net     yes                              yes, open
clock_trunk_2_net     yes                              yes, open
8 other nets          no                               no
===================== ================================ ====================================

None of the 13 nets was on the func session's list of nets to reroute:
their pins and the masters and locations of every trunk buffer are the
same in the three DEFs. Its router still rewrote parts of five of them while it routed the 5,340
others (14 of 17 segments of clock_trunk_1_net, for example). The shift
session's router then removed, in each of the four broken nets, the via
stack from Metal1 to Metal5 at one sg13g2_buf_16 pin of the trunk
(clock_trunk_1 X at (1881.12, 2631.72) um, clock_trunk_2 X, clock_channel_2_1 A,
clock_logic_0_1 A, clock_channel_0_2 A, clock_logic_1_2 A) and the
Metal4 and Metal5 pieces next to it, and did not replace them. No
rerouted net has a wire on the same layer within 2 um of a removed piece,
and no new cell stands next to those pins, so it is not a spacing repair
against the shift session's changes. The eight nets that still carry the
routing stage's whole-net wires were read back intact. The drive session
and the recheck stage route every wide-rule net whole, and neither has
DRT-0206.

The cause is therefore this: the ECO router partly rewrites wide-rule
nets that it was not asked to route, and the next ECO route does not read
such partly rewritten wires back intact at the trunk buffers' pins. The
fault is inside the router. The remedy in the flow is to hand no partly
rewritten wide-rule net from one ECO session to the next: the func
session, like the drive session, routes every wide-rule net whole again
at its end (eco_reroute_nets in eco.tcl). The shift session then reads
only whole-net wires, which is the state that was read back intact in
every session so far, and its retry should not be needed. The change
moves the ECO stage's database, so it takes a new ECO stage (about 2 h),
a new whole run and the release bars, and was not made in this release
candidate; the retry stays in until then.

A second trial (drt-0206-whole) tested the remedy's effect on the same
run. It took the func session's database of the first trial, cleared the
wires of all 13 wide-rule nets, routed them whole (global route, then
detailed route, 6 min 45 s, no violation), extracted it and ran the shift
session as before, with the DEF hook. The shift session's first route
attempt ended clean, with no DRT-0206 and no retry, although its repair
was larger this time (114 new or resized cells, 169 cells moved, 529 nets
rerouted, against 49, 2 and 99), since the rerouted trunk changed the
clock arrival that the hold repair sees. That route again rewrote parts
of four wide-rule nets (clock_logic_0_1_net, clock_logic_1_1_net,
clock_trunk_1_net, clock_trunk_2_net) that it was not asked to route, so
the remedy belongs at the end of every ECO session that routes, the shift
session included, and not in the func session alone. This is one trial
on one database; the remedy is proved only by a whole ECO stage that
routes without a retry.

4 Whole recorded run
====================

signoff-1.1 is ``make signoff`` from commit 3267cc8 (THREADS 8, the
default), on the database of flow commit fab2717 with every stage input
digest equal, so make rebuilt no stage. It started at 15:40:03 and ended
at 18:49:57 (3 h 10 min). Nothing else ran on the machine but two
sampling loops (machine load and memory every two minutes, the command's
threads over 10 s every two minutes). The project's own checks took the
first 7 minutes; the command then ran ``signoff run signoff/pipestone.toml
-j 12 --record`` and ended in::

    SIGNOFF OPEN pipestone (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

Each check, with the command's own time from its start (s):

============ ============================================ ======
Check        Result                                       Time
============ ============================================ ======
lock         pass, 3 of 3                                 0
rebuilt      pass, 7 of 7                                 0
design       pass, 14 of 14                               2
size         pass, 2 of 2                                 8
structure    pass, 7 of 7                                 39
bench        pass, 16 of 16                               96
placement    pass, 3 of 3                                 302
equiv        pass, 6 of 6                                 304
antenna      pass, 1 of 1                                 305
crossings    pass, 15 of 15                               379
grid         pass, 11 of 11                               387
coverage     pass, 3 of 3                                 406
parasitics   pass, 3 of 3                                 458
electrical   pass, 28 of 28                               470
slack        pass, 63 of 63                               482
corners      pass, 15 of 15                               485
exceptions   pass, 3 of 3                                 812
constrained  pass, 26 of 26                               812
clocks       pass, 36 of 36                               815
sdc          pass, 35 of 35                               817
macros       pass, 19 of 19                               829
gatesim      pass, 20 of 20                               1,095
routing      pass, 6 of 6                                 1,453
power        pass, 6 of 6, 51.94 mW                       2,977
mutants      pass, 96.7% and 90.0%                        3,062
ir           pass, VDD 0.398%, VSS 0.361%                 3,292
rtl          open, 4 of 6                                 3,474
lvs          pass, 27 of 27                               4,881
drc          pass, 863 rules and density, 3 of 3          11,036
goals        pass, 6 of 6                                 0
frozen       n/a, the configuration freezes nothing
levels       n/a, no hardened block
faults       n/a, no [[fault]] listed
record       n/a, 17 figures written to runs/signoff.csv
============ ============================================ ======

The project's own checks in the same ``make signoff`` passed: floorplan
(20 items), frame-bank paths at placement (worst 1.417 ns, ideal clocks)
and on the final database (worst 1.710 ns, 512 of 512 paths), views
(11 read), scan (8 chains of 995 to 996 flops, flush in 1,060 cycles),
clock insertion (above), the reset check on the synthesized and final
netlists (5 of 5 outputs known), and the pad and bonding checks (72 pads,
72 wires to their own side, 1.60 to 1.96 mm, up to 35.0 degrees).

The comparison with the RTL behaved as in the whole runs of release 1.0.
It read the RTL as written by 15:47:22 and wrote its first proof's cases
at 15:59:25. It then wrote nothing until 16:37:02, while one thread of the
command's process held 86 to 100% of a core in each sample and the rest
of the command ran its other checks. It fell back to the optimised
reading at 16:40:15 and ended at 16:45 with 807 of 7,935 registers and
742 of 2,852 macro inputs differing and 250 RTL registers without a
partner (1.0: 2,145, 742 and 250). Run alone on the same files right
after the whole run (rtl-alone-1.1, ``signoff run signoff/pipestone.toml
--only rtl --out build/signoff/rtl_alone_11``) it passed 7 of 7 in 218 s,
with every compare point proved but u_core.u_peak_fit.remainder_q[28]
(20,000 random cycles), and the command noted that nothing fails under
the pending row there. The row stays, since the whole run fails under it.

Machine use: the used memory of the whole machine peaked at 41.6 GB in
the two-minute samples (17:12 to 17:14, during LVS and DRC), above the
36 GB planned from release 1.0, on a machine of 47 GB. DRC took 3 h 04 min
of the run, most of it in the density deck on one core, so a whole run
takes about 3 h 10 min on this machine and not 2 h 10 min.

5 Release bars
==============

signoff-1.1-release is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
from commit 9408045 on the same build as signoff-1.1. Commits after
3267cc8 change only records, documents and a report script, so every
stage input digest matched and make rebuilt no stage. It started at
21:17:50 and ended at 00:39:00 (3 h 21 min). The project's own checks took
the first 7 minutes. Beside them, and before the command started, ran
about 25 s of one-thread OpenROAD sessions of the project's tests and a
4 s copy of the flow folder; after 21:25 nothing else ran on the machine.
The used memory of the machine was 24 to 27 GB at each half-hourly look
from 22:20 to 00:20. The command ran ``signoff run
signoff/pipestone.toml -j 12 --release`` and ended in::

    SIGNOFF FAIL pipestone (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, faults

The verdict is that of release 1.0 under the release bars (signoff-release
and signoff-quiet). Under the release bars the rtl row of signoff/pending
changes no verdict, and it was left in, since the item fails under it.
The checks that differ from the whole recorded run are the following,
with the command's own time from its start (s):

============ ============================================ ======
Check        Result                                       Time
============ ============================================ ======
record       pass, 19 of 19: the 17 figures of            0
             runs/signoff.csv equal the measured ones,
             none missing either way
rtl          fail, 4 of 6                                 3,709
lvs          pass, 27 of 27                               5,176
drc          pass, 591 rules and density, 3 of 3          11,621
============ ============================================ ======

Every other check passed with the figures of signoff-1.1: setup
+0.33586 ns and hold +0.032101 ns (slack 63 of 63), power 51.943 mW, IR
drop (2 of 2), routing (6 of 6), mutants (2 of 2), gatesim (20 of 20),
bench (16 of 16) and rebuilt (7 of 7). Under the release bars DRC ran the
591 rules of the main deck and the density deck and left out the kit's
extra rules, as the command does for a design of over 10,000 cells; no
marker was counted, and the kit's 989 Pad.fR markers inside the pad cells
were noted as before. The 863-rule set, extra rules included, passed in
signoff-1.1 on the same GDS. The project's own checks gave the figures of
signoff-1.1: clock insertion of core_clk 1.304 to 3.051 ns, frame-bank
paths at least 1.710 ns, 8 scan chains of 995 to 996 flops flushed in
1,060 cycles, 5 of 5 control outputs known through reset, and the pad and
bonding checks.

The comparison with the RTL failed as in every whole run before it. It
read the RTL as written by 21:27:01, then wrote nothing until it began the
optimised reading at 22:22:30, and failed at 22:26:55 with the figures of
signoff-1.1: 807 of 7,935 registers and 742 of 2,852 macro inputs
differing, and 250 RTL registers without a partner. The run alone on the
same files passes 7 of 7 (rtl-alone-1.1), and the row stays in
signoff/pending as a fault of the command.

6 Open
======

- The rtl row of signoff/pending, a fault of the command (sections 4
  and 5). Release 1.1 is not signed off on that item alone.
- DRT-0206 in the shift ECO session: cause found (section 3). The release
  database keeps the retry. The remedy, every ECO route with the wide-rule
  nets routed whole, is in the flow after the release (commit b0937c9),
  and its first build routed the shift session without DRT-0206 or a
  retry (eco-wide-rule, ``eco_wide_rule.rst``); that database has not
  been judged by a whole run.
- A build of release 1.1 from a clean checkout, to show that the
  committed files give the same database and views.

Known weaknesses: hold at the fast corner is lower than in 1.0 (+0.0321
against +0.0707 ns), though met. In the release flow the recheck stage
copies the drive rules of eco_drive.tcl rather than sharing them; after
the release both take them from drive_rules.tcl (commit b0937c9).
