.. ============================================================================
.. eco_wide_rule.rst  Wide-rule clock nets routed whole in every ECO route
.. ============================================================================

==============================================
ECO routes with the wide-rule nets routed whole
==============================================

The release 1.1 database took a second route attempt in the shift ECO
session, after DRT-0206 on four wide-rule clock nets. The cause is in
runs/release_1_1.rst, section 3: the ECO router partly rewrites wide-rule
nets that it was not asked to route, and the next ECO route does not read
such a net back intact at the trunk buffers' pins. Commit b0937c9 changes
eco_route.tcl so that every ECO detailed route (the reroute of a session,
each antenna round and each retry) first clears the wires of all 13
wide-rule nets and routes them whole from their guides. No ECO route then
hands a partly rewritten wide-rule net to the next. The same commit moves
the capacitance and slew rules of the drive session and the recheck stage
into one file, drive_rules.tcl.

1 Run
=====

eco-wide-rule is ``make gds views THREADS=8`` with the flow files of
commit b0937c9 on a copy of the release 1.1 build, so every stage up to
routing was taken as it stood and the ECO stage was built again, from
00:39 to 02:30, after the release bars had ended. The recheck stage
stopped (section 2) and was started again at 02:34 with ``make views``
and the files of commit 3c6c764. CI rehearsals ran beside it from 00:40
to 01:04 and from 02:24 to 02:49.

The table compares each ECO session with that of release 1.1 (flow-1.1).
Route attempts count the session's reroute and its antenna rounds.

============== ================================= =================================
Session        Release 1.1                       eco-wide-rule
============== ================================= =================================
eco (func)     2,392 cells, 5,340 nets,          2,392 cells, 5,353 nets,
               3 antenna rounds, 46 min          3 antenna rounds, 52 min
eco_shift      49 cells, 2 moved, 99 nets,       60 cells, 42 moved, 187 nets,
               DRT-0206 and a retry, 36 min      no DRT-0206, no retry, 36 min
eco_drive      39 raised, 44 cells, 101 nets,    36 raised and 2 buffered,
               hold +0.05 ns after repair        85 cells, 184 nets, hold
                                                 -0.036 ns left (RSZ-0064)
============== ================================= =================================

The shift session's reroute ended its first attempt with no violation and
no DRT-0206, and so did every antenna round of the three sessions. The
func session's reroute grew by the 13 wide-rule nets, and each of its
antenna rounds routes them again, so the session took 6 minutes more.

2 Hold in the drive session
===========================

The whole reroute of the wide-rule nets moves the clock arrival a little.
The shift session started from hold -0.81 ns in shift mode (release 1.1:
-0.57) and repaired it with 60 cells. The drive session started from hold
-0.01 ns in func mode (release 1.1: +0.03), and its 36 raised drivers sped
up short paths further. Its hold repair then stopped at -0.036 ns on
u_core.u_correlator.g_column[2].u_column.pixel[1]_reg/SCD with RSZ-0064.
That figure is planned on estimated wires for the nets that the session
changes: the extraction after its reroute read hold +0.016 ns and setup
+0.201 ns at the start of the recheck stage. So the hold miss was not
real, but the recheck stage would have passed a real one on, since it
repaired hold only after raising a driver. Commit 4e79ecb makes a hold miss
on the extracted wires a change for the recheck stage, which repairs it
and gives a delay cell to each miss that the repair leaves. That change
has not been run yet.

The recheck stage of release 1.1 stopped in its first round on
hold24746 (sg13g2_dlygate4sd3_1) at 0.27 pF, a delay cell with no stronger
twin, since the stage then only resized. Commit 3c6c764 buffers such a
cell as the drive session does, and the recheck stage ran again on the same
ECO database. Its first round read setup +0.201 ns and hold +0.016 ns
(release 1.1 at the same point: +0.286 and +0.024 ns), raised three
drivers to sg13g2_buf_2, buffered hold24746 and rerouted 21 nets, the 13
wide-rule nets among them. Setup is 0.085 ns lower than in release 1.1.
The drive session already started from +0.21 ns (release 1.1: +0.28), so
the loss comes before it, from the shift session's larger repair or the
whole reroute of the clock nets; its paths have not been read yet.

Its first round's antenna round routed the 13 wide-rule nets again, which
took about 10 minutes, and its second round found nothing to change, with
setup +0.201 ns and hold +0.016 ns, at 02:57 (23 minutes for the stage).
The fill, final and view stages followed by 03:01. The final stage's own
timer reads setup +0.201 ns, TNS 0 and hold +0.016 ns. The GDS stage was
not run again.

The sign-off command judged the final database of eco-wide-rule with
``signoff run signoff/pipestone.toml --only
slack,electrical,parasitics,antenna,placement,routing --out
build/signoff/eco_wide_rule`` (03:02 to 03:09, 7 min). It passed the six
checks that it ran, and every other check was not run:

=========== ================================= =================================
Check       Release 1.1 (signoff-1.1)         eco-wide-rule
=========== ================================= =================================
slack       63 of 63, setup +0.3359 ns,       63 of 63, setup +0.2311 ns,
            hold +0.0321 ns                   hold +0.0538 ns
electrical  28 of 28                          28 of 28
routing     6 of 6                            6 of 6, no open net
antenna     1 of 1                            1 of 1
parasitics  3 of 3                            3 of 3
placement   3 of 3                            3 of 3
=========== ================================= =================================

3 State
=======

The flow of main now routes every wide-rule net whole in each ECO route,
and its recheck stage repairs a hold miss on the extracted wires. The
database of main has not been built through with both changes, and no
whole run or release bars have judged it. Release 1.1 stays the database of fab2717, rebuilt from commit
9408045. The next build of main needs the ECO stage and every stage after
it (about 2 h 10 min at 8 threads), a whole recorded run and the release
bars.
