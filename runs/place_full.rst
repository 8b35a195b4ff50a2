.. ============================================================================
.. place_full.rst  First placement of the full chip
.. ============================================================================

=====================================
Run place-full: full chip, placed
=====================================

The full chip was taken from the RTL at commit ce0df29 (CORR_COLUMNS = 8)
through synthesis, floorplan, scan flop replacement, power grid and
placement with ``make place trunk check check-trunk image`` (THREADS = 4),
against ``constraints/func.sdc``. Timing is at the slow corner with the
SDC's 5% derates and 3% setup uncertainty. Clocks are ideal at placement,
and propagated through the trunk estimate afterwards.

Floorplan
---------

The core side follows from 0.698 mm2 of cells and 4.069 mm2 of macros at
53%, snapped to 30.24 um (a multiple of the row and the site), and the rows
then snap its corner to the site grid. The die adds 370 um on each side for
the seal ring margin (70), bond pads (70), pad cells (180) and the core ring
gap (50).

============================ ======================
Item                         Value
============================ ======================
Die                          3764.0 x 3764.0 um
Core                         3023.5 x 3020.2 um
Utilization, floorplan       52.2%
Utilization, placed          54.6%
Frame-bank columns           250 um inside the west and east core edges
Channel height               150 um (130 um of rows between 10 um halos)
Middle band                  954.6 um wide
Gap between channel pairs    213.4 um
Pads                         72, with 4 corners, fillers and bond pads
============================ ======================

After placement, channel 0 holds 1,840 cells with 44,400 um2: the capture
and swap flops of both banks, the address select, the two BIST collars,
the tie cells of the banks' constant pins and repair buffers. That fills
the 102,000 um2 of channel rows to 43%. The rest of the 150 um is routing
room, because each channel carries 128 read bits, 64 write bits and the
BIST and address buses to the middle band on Metal3 and Metal5, and only
Metal5 crosses the banks.

Placement
---------

Global placement is timing-driven at a target density of 0.60 and converged
at iteration 437 with an overflow of 0.098. The placement stage took 10.5
minutes on four threads. repair_design inserted 4,473 buffers, mostly on
the wide fanouts of the correlator and the register file, and 7,182 tie
cells were spread out by repair_tie_fanout, one for each flop without a
reset and each tied macro pin. Every flop is a mux-D scan flop: 7,889
``sg13g2_sdfrbp_1`` and 73 that setup repair sized up to ``sg13g2_sdfrbp_2``.

The timing at placement is given in the table.

============================= ============ ==========================================
Figure                        Value        Note
============================= ============ ==========================================
Setup WNS, slow corner        +0.009 ns    correlator score multiplier
Setup TNS                     0.000 ns
Hold WNS, slow and fast       -0.745 ns    ideal clocks, before hold repair
Worst A_DOUT slack (ideal)    +1.417 ns    512 pins, only buffers to capture
Worst A_DOUT slack (trunk)    +1.115 ns    channel 1, clocks through the trunk
Farthest bank clock pin       2.121 ns     channel 2, trunk estimate, slow corner
Largest core_clk latency      2.77 ns      behind a correlator clock gate
============================= ============ ==========================================

The setup target at placement (no worse than -0.58 ns) is met. The worst
path runs from ``u_core.u_correlator.post_op[7]_reg`` to
``u_core.u_correlator.g_score[3].u_score.product_q[23]_reg``::

    10.857   data required time
   -10.848   data arrival time
     0.009   slack (MET)

The hold misses are the data inputs of the match-record SRAM, whose Liberty
asks 1.03 ns of hold at the slow corner and 0.43 ns at the fast one
(``u_core.u_match_store.u_sram.u_macro/A_DIN[55]`` at -0.745 and
-0.31 ns), which hold repair after the clock tree must take. Every other
clock group meets hold with ideal clocks.

Clock trunk estimate
--------------------

``flow/trunk.tcl`` drops a chain of ``sg13g2_buf_16`` every 400 um from the
core_clk pad down the middle band, with a tap at each channel pair, at the
core centre and near the north and south edges, and a branch from the trunk
to the middle of each channel. Each clock sink is moved to the tap of its
channel, or else to the nearest logic tap, and the leaves and every gated
net are built by ``clock_tree_synthesis -clk_nets`` with clusters of 8.
Wires take Metal5's resistance and capacitance. The figures come from
placement parasitics::

    worst frame-bank clock pin   2.121 ns (limit 3.5)
            2.77 network latency u_core.u_correlator.g_score[0].u_score.first_magnitude[13]_reg/CLK
    0.43    2.77 latency
            2.33 skew

So 3.5 ns is reachable with 0.7 ns to spare at the slow corner. The trunk
is not balanced: the channel pair on the south tier is clocked 0.8 ns after
the north tier, and the skew of 2.3 ns is for the clock tree stage to
remove. Within a channel the bank and its capture flops share the branch,
and the read paths keep 1.1 ns of slack with this tree.

Checks
------

``scripts/check_floorplan.py`` passed all 21 rules (utilization, keep-outs,
macro orientation and bank columns, pad sides, order and the centred
core_clk pad, pins on pads, layers and track pitches, scan flops).
Chains were not stitched yet, which the check reports as a note.
``scripts/check_bank_paths.tcl`` passed with no fault on any of the 512
A_DOUT pins.

The sign-off command's early run on the placed database
(``signoff run signoff/pipestone.toml --early build/flow/place/pipestone.odb``)
read all three modes with ideal clocks::

    PASS  exceptions   3 of 3 items passed, 118 s
    PASS  constrained  26 of 26 items passed, 118 s
          note: 15924 scan pins have no driver yet, which only an early run allows
    PASS  sdc          35 of 35 items passed, 118 s
    SIGNOFF PARTIAL pipestone (not signed off): 4 passed; not applicable: placement

The scan pins are driven once the chains are stitched after placement.

Open
----

- Output pads: the 10 pF board load gives 3.75 ns of slew at each output
  pad's ``pad`` pin against the Liberty limit of 1.2 ns. This needs the
  sign-off configuration's macro pin entry, since no core cell drives that
  net.
- The power grid leaves 16 Metal4 to Metal5 via sites empty at the top edge
  of the template buffer (PDN-0110), where a strap half covers the pin ends.
  The other straps connect those pins.
- Routing, the real clock tree, hold repair, IR drop and DRC have not been
  run, so no overflow or DRC count exists yet.
- All figures rest on placement parasitics.
