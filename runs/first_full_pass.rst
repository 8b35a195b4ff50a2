.. ============================================================================
.. first_full_pass.rst  First full pass: PDN to filled GDS
.. ============================================================================

=============================================
Run first-full-pass: placement to filled GDS
=============================================

The flow was run from the power grid stage to the filled GDS at eight
threads (``make gds THREADS=8``), on the RTL of commit dff6868 and the flow
of commits 6659f3e to 3ea07cd. The stages before the grid (synthesis,
floorplan, scan swap) were unchanged and kept their databases. This record
gives what each stage did, the faults that trials of the later stages found
and how they were fixed, and the figures of each stage's own timer. The
sign-off command's whole run on this database is recorded in
``signoff_full_pass.rst``.

Changes that this pass made
===========================

Power grid
  The match-record SRAM (64.4 um tall, placed MX) has its VDDARRAY! stubs
  in an 18.9 um band along one long edge, which the macro grid's 30 um
  Metal5 pitch missed, so sign-off's grid, macros and ir checks and the LVS
  of a trial GDS each found VDD in two pieces. That SRAM now has a grid of
  its own at a 15 um pitch, and straps cross its stubs at 380.6 and
  395.6 um.

Clock tree
  The tree builder left the gated clock nets of small units on their root
  buffer: fanout 32 on each score unit's post_clk, 16 on five column nets
  and on spi_sclk, against the kit's limit of 8. ``flow/cts.tcl`` splits
  each such net by location into groups of at most 8, each behind a
  buffer (10 nets split). Setup repair removed buffers and left frame-bank
  output registers at fanout 21, so slew, capacitance and fanout are
  repaired again before hold.

Shift mode
  Sign-off on the routed chip counted 453 shift-mode hold misses (-1.778 ns
  at the slow corner). Of these, 450 were functional crossings between
  clock domains, which shift mode timed as synchronous across trees of
  different insertion; they end on scan flip-flops' D pins, which scan_en
  deselects. ``constraints/shift.sdc`` gives them the func mode's bound and
  no hold check (doc/specification.rst, section 7). The rest (bist_go,
  pix_data[7:8], rst_n removal into the bypassed reset synchronizers, and
  26 small scan paths at the fast corner) are repaired: ``flow/shift_hold.tcl``
  after the clock tree and ``flow/eco_shift.tcl`` on the routed chip, each
  in a session of its own under the shift constraints.

ECO stage
  The earlier ECO stage stopped with DRT-1010 (a wire that the router
  refuses to read back). A trial on the routed chip cleared 2,605 nets and
  still stopped, while a plain detailed route of the same database read
  every wire. The difference was extraction in the same session, which
  rewrites the routed wires in memory. ``flow/extract.tcl`` now extracts
  in a session of its own, and the ECO sessions read its SPEF; no DRT-1010
  has been seen since. The shift-mode session's first detailed route
  stopped with DRT-0206 (the router's connectivity check) with 34
  violations left; a second run from its wires ended with one Metal5
  minimum-area marker on the trunk net clock_channel_0_1_net, which was
  cleared and routed again alone, clean. ``eco_detail_route`` in
  ``flow/eco_route.tcl`` now does both by itself. That last reroute of the
  one net was applied to this database by hand with the committed
  procedure, after the stage had written it.

Fill
  A trial GDS of the routed chip before the ECO stage passed the kit's
  global density rules but missed the 25% rule in 800 um windows (MnFil.h)
  60 times: 33 windows on Metal5 over the SRAMs, which draw no Metal5, and
  27 on Metal1 to Metal4 in the routed middle band. ``flow/gds.py`` now
  fills Metal5 over the SRAMs and sets its 1 um squares 1.0 um apart
  instead of 1.5 to 2.0 um. Whether that clears the windows is for the
  whole run to show.

Sign-off configuration
  equiv on the trial proved every register but differed on rpt_data[7:0],
  which the stitched chains drive through the scan-out muxes when
  test_mode is 1. The [[inserted]] entry now holds test_mode at 0, as func
  mode does.

Stage figures
=============

Each figure is the stage's own timer (OpenSTA in OpenROAD, func mode unless
named), with placement estimates before routing and the extracted SPEF
after it. Setup is at the slow corner; hold is the worst over the corners.

=================== ================================================ ====================
Stage               Result                                           Figure
=================== ================================================ ====================
place               setup, utilization                               +0.009 ns, 54.6%
stitch              8 chains, 995 to 996 flip-flops, 12 lockups      0.10% apart
cts                 setup / hold, 10 clock nets split, 573 hold bufs -0.002 / +0.100 ns
cts, shift hold     hold under shift.sdc, 4 buffers                  +0.100 ns
route               global overflow, router violations, antennas     0, 0, 0
eco, routed chip    setup / hold read from the routed SPEF           -0.195 / -0.423 ns
eco, func repair    131 buffers (slew, cap, fanout), 9 resized,      +0.008 / +0.050 ns
                    79 hold buffers, 453 nets rerouted, 0 violations
eco, shift repair   14 hold buffers (rst_n removal among them),      +0.051 ns (shift)
                    56 nets rerouted, 1 violation, then 0
final               setup / TNS / hold on the final extraction       -0.084 / -0.233 /
                                                                     +0.050 ns
final               utilization, cell area                           55.8%, 5.093 mm2
=================== ================================================ ====================

The worst setup path of the final extraction runs from
u_core.u_warp_engine.point_d[1]_reg through the y divider's 30-stage
compare chain of nand3 cells to u_divide_y.partial[20]_reg (13.279 ns of
arrival against 13.195 ns required); its launch clock arrives 0.33 ns after
its capture clock. The ECO stage's setup repair met this path against the
routing stage's SPEF, and the rerouting of its own changes took it back
under. A second repair round against the final extraction is the fix; it
has not been run.
