.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

=====================
Design review record
=====================

1 Scope
=======

The plan and the specification's limits were reviewed before design work by
working concrete cases through them: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second reading of the plan added the
cases R2-1 to R2-5, and R3-1 was found while the bench was extended. L-1
and L-2 are later corrections to the limits. P-1 was found when the pads
were drawn into the package. E-1 to E-3 were found after release 1.1,
when the layout was readied for metal-only fixes. Every finding below gives the failing case,
its severity, the fix now in the specification or the reason for none, the
testbench run or sign-off run that covers it, and its state. Bench runs are
named by their plusargs (for example test=spi).

2 Findings
==========

The table lists every finding with the place where its fix stands.

===== ======== ============================================== ================================================ ================================ ============
Item  Severity Failing case                                   Fix or reason for none                           Covered by                       State
===== ======== ============================================== ================================================ ================================ ============
DR-1  high     An SPI write is lost when spi_cs_n rises 20 ns spi_cs_n resets only the bit counter and the     bench test=spi (cs_n at 0,       closed
               after the last edge, because the holding       shift register; holding registers and the        20 and 40 ns, read back)
               registers were cleared before the core took    request toggle are cleared by rst_n alone;
               the data.                                      reads get eight turnaround bits and a toggle
                                                              answer synchronized on spi_sclk (interface 4).
DR-2  high     At 14 columns the MAC time was 8,192 cycles    Offsets are taken in order of k, CORR_COLUMNS    goal template_cycles_x_columns;  closed
               against a budget of 5,257, and every count     at a time, across vertical offsets               model cycle table for 8 to 16
               from 9 to 15 failed the same way.              (specification 5.6).
DR-3  medium   Warp at 4,600 cycles with no overlap of the    W at most 4,400, K at most MAC + 200, tail of    bench test=workload              closed
               first template gave 4,677 cycles a template.   353: 286,353 cycles a pair at 16 columns.         (template_cycles)
DR-4  medium   Windows near the frame edge alias through the  Corners limited to 8..233 (status range). The    bench test=edges                 closed
               8-bit address; a denominator crossing zero     warp flags samples outside 0..254 (frame) and
               divides by zero.                               D <= 0 (denominator).
DR-5  medium   A packet waiting for rpt_ready is overrun by   A frame is captured only after the previous      bench test=stall                 closed
               the next pair, and the port has no packet      packet is whole in the FIFO; packets start with
               boundary.                                      the header 0x5AC3 and end with a check word.
DR-6  medium   BIST entry in mid-frame can touch a macro in   The controller stops every client, drains, and   bench test=bist, with the        closed
               the cycle next to an A_BIST_EN edge.           holds A_MEN and A_BIST_MEN low around each       wrapper assertions on
                                                              edge; every SRAM wrapper asserts it.
DR-7  medium   The bist mode had no port budgets.             The pixel, report and SPI budgets name func and  signoff timing (sdc,             closed
                                                              bist.                                            constrained) in bist
DR-8  medium   A 10 pF load on input pads breaks the input    The board load is set on outputs only.           signoff timing (electrical,      closed
               slew limit.                                                                                     sdc) in every mode
DR-9  low      The bank read budget used 0.25 ns of setup;    The budget leaves 0.87 ns for wire, buffers and  scripts/check_bank_paths on      closed
               the mux-D capture flop needs 0.33 ns.          skew; bank and capture flops share a branch.     placed and routed designs
DR-10 none     The locked ceiling of 64,000 cells allows      Not adopted: the figure is a ceiling. The        cell count record in runs/       not adopted
               three times the estimate.                      planned size stays 32,000 and CORR_COLUMNS is
                                                              chosen to come nearest it.
R2-1  high     Packets did not say how many frame periods     Every frame start is numbered, dropped ones      bench test=stall (numbers        closed
               their pair spans, so velocity could be wrong   too; words 2 and 3 of the packet carry both      in the header across drops)
               by a factor of two.                            frame numbers; FRAME_NUMBERS shows them.
R2-2  medium   The altimeter scale, sites and thresholds      One commit covers the whole configuration set,   bench test=spi (commit rule)     closed
               were not frozen with the homography, so one    copied at the end of the captured frame and
               packet could mix two scales.                   held for the whole pair (interface 5.1).
R2-3  medium   A short frame left stale rows that were        Each store keeps its rows written; sites whose   bench test=edges (short          closed
               matched and accepted.                          search rows or warp samples leave them get       second frame, status rows)
                                                              status rows and stay out of the sums.
R2-4  medium   A record read during BIST waited past the      Record reads during BIST are answered at once    bench test=bist (reads in        closed
               turnaround and returned old data later.        with 0xFFFFFFFF; the core never defers an        flight during BIST)
                                                              answer; STATUS shows BIST running.
R2-5  medium   A site outside the range kept the previous     Every pair writes a record for every site,       bench test=edges (range and      closed
               pair's record.                                 with status range, rows or disabled where it     disabled sites)
                                                              is not processed.
R3-1  medium   rst_n asserted while BIST runs drops           Settled by specification. The interface          bench test=bistreset (RTL,       closed
               A_BIST_EN on every macro in the middle of an   (section 7.1) gives the memories as undefined    synthesized and final
               access, which the kit forbids, and the quiet-  after such a reset, clears bist_done and         netlists), with assertions
               cycle assertion in every SRAM wrapper fires.   bist_fail with it, and asks for a new BIST run.  off across the reset in the
                                                              The wrapper assertions take rst_n and skip the   bench; unit bench
                                                              edges that a reset reaches.                      sram_wrapper_tb, assertions on
L-1   medium   The locked signal-layer limit of Metal5 could  The limit is TopMetal2, as the requirements      signoff routing in the whole     closed
               never pass on a padded chip, whose 44 pad      give; signals route on Metal2 to Metal5 by       run signoff-closure (6 of 6)
               nets reach the bond pads on TopMetal2.         the flow's choice (specification 9).
L-2   low      The outline was not held after the RTL freeze. A goal holds die_area_um2 at 14.10 to 14.25      signoff goals in every whole     closed
                                                              mm2 (53% starting utilization).                  run
P-1   medium   In an even frame of 18 pins a side the east    A package with the pad ring's lead count on each make bonding-diagram and its     closed
               side's 27 pads do not fit, so pins 55 to 63    side (west 19, south 17, east 27, north 9), so   bonding check (wire_sides,
               are bonded round the north-east corner, and    every wire goes out on its own side. The         lead_counts, wire_length,
               the wires of pins 58 to 63 leave their pads at proposed 72-lead CQFP is in flow/package.toml    wire_angle and four more rules),
               76 to 120 degrees from the outward normal.     (integration 1) and must be confirmed by the     with the BondingCheck test in
                                                              package maker (integration 8).                   tests/test_checks.py
E-1   high     A fix after tape-out needs a cell, and the     Placement adds 96 spare clusters of nine types   make check-spares on flow-1.2b:  closed
               base layers of release 1.1 hold no spare cell, (specification 8.3), aimed at every logic cell   117 clusters, every logic cell
               so every mask is made again.                   within 150 um of each type. A spares stage after within 147.7 um of each type;
                                                              the ECO covers the cells placed later (99 in     SpareMap and EcoSpares tests
                                                              flow-1.2, up to 920 um away) with 21 more.
E-2   medium   The core has no decoupling cells: the flow     The routing stage places 1.25 nF of decap        DRC in rest-1.2b on flow-1.2b:   closed
               fills with plain fillers only, because decap   before detailed routing (specification 9).       863 rules and density, 3 of 3,
               placed after routing breaks rule M1.b.                                                          no M1.b marker (36,765 cells,
                                                                                                               1,250 pF)
E-3   medium   After the ECO stage changed for the wide-rule  The wide-rule nets keep the routing stage's      record-1.2b and rest-1.2b from   closed
               nets, make signoff on main builds a database   guides (the 0.085 ns lost in eco-wide-rule came  c7ef3fd pass every check; a
               that no run has judged.                        from a fresh, longer guide), and release 1.2 is  clean clone builds the same
                                                              judged from main.                                database byte for byte (dates
                                                                                                               aside); signoff-1.2-release at
                                                                                                               6cfd1f0 fails only rtl, a fault
                                                                                                               of the command (signoff/pending)
===== ======== ============================================== ================================================ ================================ ============
