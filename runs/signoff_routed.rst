.. ============================================================================
.. signoff_routed.rst  First sign-off checks on the routed chip
.. ============================================================================

==============================================
Run signoff-routed: routed chip, before ECO
==============================================

The sign-off command was run on the routed database of the route-full-chip
run (``build/flow/route/pipestone.odb``, flow at commit d2dd52f) with the
groups timing, structure, crossings, placement, macros, grid, routing and
antenna (``signoff run ... -j 4 --only timing,structure,crossings,placement,
macros,grid,routing,antenna``). The configuration was the committed one with
only the database path changed. The function group ran separately on the RTL
(all pass). Not run here: gatesim, equiv, rtl, power, ir, drc, lvs, size,
frozen, goals and record, because no filled GDS and final database existed
yet. The result was SIGNOFF FAIL, with 9 checks passing.

The checks and their results are given in the table.

=========== ====== =====================================================================
Check       Result Worst item
=========== ====== =====================================================================
placement   pass
antenna     pass   the pad and bond pad inputs have no ANTENNAGATEAREA and are not judged
crossings   pass   15 of 15 items
parasitics  pass
corners     pass
clocks      pass   36 of 36 items, insertion and port skew within limits
sdc         pass
constrained pass
exceptions  pass
structure   fail   12 scan lockup latches not listed (now listed under allow)
grid        fail   VDDARRAY of the match-record SRAM cut off (65 pins and shapes)
macros      fail   the same VDDARRAY pin does not reach the VDD grid
routing     fail   44 pad nets on TopMetal2, the bond pads' own pins
slack       fail   setup -0.149 ns (func, slow, correlator score multiplier, 21 endpoints);
                   hold -0.231 ns (func, slow, pix_data[7] to a FIFO word's scan pin);
                   hold -1.778 ns (shift, slow, 453 endpoints, inputs against the pad clock)
electrical  fail   441 pins over 300 fF, 204 slews over 2.5 ns (slow), fanout 32 on the
                   score units' gated clock roots
=========== ====== =====================================================================

Cause and fix
=============

Setup and func-mode hold were left by the routing parasitics. The ECO stage
(``flow/eco.tcl``, commit 431bd9d) extracts the routed chip, repairs slew,
setup and hold and reroutes the changed nets, and took them to +0.002 ns and
+0.051 ns by its own timer.

The shift-mode hold misses come from the tester inputs, which arrive 0 ns
after the clock pad while the clock tree adds about 2.8 ns. The flow repairs
hold in func mode only, so these paths never received hold buffers. The fix
is a hold repair pass under ``constraints/shift.sdc`` in the ECO stage.

The match-record SRAM sits under the south edge of the middle band, where
the Metal5 straps of the macro grid miss its VDDARRAY pins (PDN-0110 at the
power grid stage). The fix is a Metal5 strap placed over those pins in
``flow/pdn.tcl``, which reruns every later stage.

The pad nets reach TopMetal2 only at the bond pads, whose pins are on the
top metal by the kit's design. The specification's limit puts signals on
Metal1 to Metal5, so this item stays open as a limit that does not fit a
padded chip.

The electrical misses are long placement buffers' loads and the clock roots
of the gated score units, which the tree builder left at a fanout of 32. The
fix is a repair_design pass after routing and a fanout limit on the gated
branches in the clock-tree stage.
