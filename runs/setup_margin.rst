.. ============================================================================
.. setup_margin.rst  Paths that bind setup on the final database
.. ============================================================================

==================================================
Setup margin: the binding paths, flow 4aaed61
==================================================

Setup closes with +0.0079 ns in the sign-off command's own timing (func and
bist, slow corner, run signoff-drive) after three ECO sessions. The paths
below come from a timing session of the final database (flow commit
4aaed61, RTL at dff6868) with the final SPEF, func.sdc, propagated clocks
and the 5% derate of the sign-off runs, at the slow corner. Its figures
differ from sign-off's in the last few picoseconds. No margin was sought in
this closure, and nothing below was changed.

The worst core_clk endpoints are given in the following table.

==================================================== ============= ========================
Endpoint                                             Slack ns      Launch, capture clock ns
==================================================== ============= ========================
u_warp_engine.point_x[42]                            0.00          2.71, 2.35
u_correlator.g_score[1].u_score.product_q[36]        0.01          2.68, 2.16
u_correlator.g_score[1].u_score.product_q[39]        0.03
u_fit_accumulator.product_q[51]                      0.04
u_warp_engine.point_y[42] and point_d[42]            0.07, 0.09
u_correlator.g_score[3].u_score.product_q[23:45]     0.07 to 0.16
u_warp_engine.u_divide_x.partial[4]                  0.11
u_warp_engine.u_divide_y.partial[14]                 0.13
==================================================== ============= ========================

Three groups bind. The warp engine's point accumulators (point_x, point_y
and point_d, bit 42) end a 44-bit add with an operand select in front of it
in one cycle, and the divider's partial remainders follow at 0.11 ns. The correlator score
products of columns 1 and 3 (46 bits) start at the post-step register of
column 0 and cross the middle band. On both groups the capture clock arrives 0.36 to
0.52 ns ahead of the launch clock, because the capture flops hang on shorter
branches of the core_clk tree than the registers that launch.

For margin, the clock tree would be changed first, with no RTL change: the
score-column and point-accumulator capture flops would be tapped later on
the trunk, or a useful-skew pass would be allowed in clock tree synthesis,
which the 0.36 to 0.52 ns of capture lead would turn into slack. Next would
come placement bounds that keep each score column beside column 0's post
stage. A pipeline stage in the point accumulators or the score products
would give most, but it changes the RTL and the cycle budget of the warp
and correlation steps, so it needs a review row first.

Not checked here: hold margins (+0.0707 ns at the fast corner in sign-off)
and the shift mode, whose setup paths have several nanoseconds of slack.
