.. ============================================================================
.. eco_reorder.rst  ECO stage with setup repaired after the drive repair
.. ============================================================================

===========================================
Run eco-reorder: setup last, named reroutes
===========================================

In the second pass the ECO stage repaired setup and hold first and then
ran the drive repair on wires scaled to the extraction. Its buffers slowed
one warp-engine path to -0.0011 ns, and its 10% capacitance margin left 87
pins over 300 fF at the slow corner (``signoff_recorded.rst``). This run
takes the routed database of the second pass through the ECO stage of flow
commit 223fb23, then fill, final stage and GDS, in a build folder of its
own. The func session ran at 8 threads, the shift session and the rest at
4.

Changes
=======

``flow/eco.tcl`` (507e960) now ends with setup and hold repair on the routed
parasitics, after the drive repair, whose capacitance margin rises from 10%
to 25%. Its own timer before the reroute::

    worst slack max 0.02
    worst slack min 0.05

``flow/eco_route.tcl`` and ``flow/backend.mk`` (223fb23) handle DRT-0206
with the nets that the router names. The router prints them only on its
standard output, which the ECO recipe now writes to a file::

    Error: checkConnectivity break, net clock_trunk_1_net
    Objs not visited:
    frPathSeg: begin (1659360 1884120 ) end ( 1892640 1884120 ) layerNum 10

The same three nets (clock_trunk_1_net, clock_trunk_2_net and
clock_channel_0_1_net) broke the first attempt of every shift session since
the second pass. Clearing only those three, the next attempt routed clean::

    eco_detail_route: DRT-0206 after attempt 0: wires of the broken nets cleared, routing again: clock_channel_0_1_net clock_trunk_1_net clock_trunk_2_net

The old retry cleared about 51,000 nets and ran a full detailed route.

Test nets
=========

The slews over their limit in the second pass lie on nets of scan_en and
test_mode, such as the reset bypass gate _51150_ and the clock gates' SCE
pins. Case analysis holds both ports constant in every mode, so no
repair_design of the flow looks at those nets. A trial of the shift session
lifted the case analysis for one repair_design (244 buffers, 56 resized
cells). Its reroute then left a Metal2 short between VSS and one of the new
nets, and a minimum-area marker on clock_trunk_2_net, through four
attempts, so the change was not kept.

Results
=======

The partial sign-off run (slack, electrical, parasitics, routing, antenna,
placement) on the final database of this run gave::

    fail setup/func/slow_1p08V_125C: -0.006424 ns (at least 0), u_core.u_correlator.g_score[0].u_score.post_second_reg/Q to u_core.u_correlator.g_score[1].u_score.product_q[36]_reg/D; 1 of 17484 endpoints miss, by 0.006424 ns in all
    fail capacitance/func/slow_1p08V_125C: 27 pins over; worst place12057/X 397.4 fF (at most 300), place12096/X 363 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst wire23358/A 2.562 ns (at most 2.507)

The table compares the sign-off figures of both databases.

======================== ================== ==================
Figure                   second-full-pass   eco-reorder
======================== ================== ==================
Setup, slow corner       -0.0011 ns         -0.0064 ns
Hold, worst corner       +0.061 ns          +0.066 ns
Pins over 300 fF, slow   87                 27
Worst capacitance, slow  419.1 fF           397.4 fF
Slews over limit, slow   15                 1
Cell area                1.0573 mm2         1.0649 mm2
======================== ================== ==================

The new setup miss is a correlator path of 52 cells whose capture clock
arrives 0.53 ns before its launch clock (2.163 ns against 2.690 ns by the
final stage's timer). The capacitance misses left are placement buffers of
buf_1 on long nets, which the scaled wire model still puts under the limit.
Parasitics, routing opens and rules, antennas and placement pass, and the
routing check fails only on the locked top-layer limit.

The project's own checks on this database pass: the frame-bank read paths
keep 1.681 ns at the slow corner (check-bank-final) and the latest clock
pin is 2.914 ns from its pad (check-clocks, core_clk, slow corner).

Not run
=======

The drc, lvs, function, logic and power checks were not run on this
database, and no whole sign-off run has been made on it.
