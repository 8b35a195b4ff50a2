.. ============================================================================
.. specification.rst  Pipestone-DVP design specification
.. ============================================================================

===============================
Pipestone-DVP specification
===============================

1 Design
========

Pipestone-DVP measures the horizontal velocity of a lander during descent
from pairs of images of the ground. It bins a 1024 x 1024 sensor stream of
10-bit pixels into a 256 x 256 frame of 8-bit pixels and keeps the last two
frames. For each of 64 template sites it warps a 16 x 16 window of the
previous frame through the host's predicted homography, searches the current
frame for it by normalized cross-correlation over 16 x 16 offsets, fits the
peak to a sixteenth of a pixel, and accumulates weighted least-squares sums
of the ground-plane displacement. The sums leave through the report port,
and the flight computer solves them for velocity. Match records are kept for
the host, which reads them over SPI and writes the configuration.

The chip is built in IHP SG13G2 with the kit's standard cells, SRAMs and I/O
cells, at 1.2 V core and 3.3 V I/O. It is one flat level, `pipestone`, which
holds the pad ring, the core `pipestone_core` and eleven SRAMs. Pins,
protocols and registers are given in the interface specification.

2 Units
=======

The core contains the units in the table. Every SRAM, clock gate and
synchronizer sits behind a wrapper (`sram_*`, `clock_gate`, `sync_2ff`,
`reset_sync`), and both clock-domain FIFOs are instances of `gray_fifo`.

================= ===================== =============================================== ===========
Unit              Module                Function                                        Clock
================= ===================== =============================================== ===========
Pixel capture     pix_capture           pad registers, pixel FIFO write side            pix_clk
Front end         front_end             binning, line SRAM, frame writes                core_clk
Frame store       frame_store,          8 banks, address select, capture and swap       core_clk
                  frame_channel         registers
Warp engine       warp_engine           homography, projective divide, bilinear         core_clk
Template buffer   template_buffer       two-port 256 x 16, two templates                core_clk
Correlator        correlator,           NCC array, one column per offset                core_clk
                  corr_column
Peak fit          peak_fit              peak search, subpixel fit, reject               core_clk
Fit accumulator   fit_accumulator       ground-plane conversion, weighted sums          core_clk
Match store       match_store           64 x 64 record SRAM                             core_clk
Report port       report_port           report FIFO, valid/ready handshake              both
SPI and registers spi_slave,            host access, configuration, status              spi_sclk,
                  register_file                                                         core_clk
Sequencer         sequencer             frame roles, site loop, interrupts              core_clk
Memory BIST       bist_controller,      March C- on all eleven macros                   core_clk
                  bist_collar
================= ===================== =============================================== ===========

The number of correlator columns is the parameter CORR_COLUMNS, from 8 to
16, reported in the ID register.

3 Memories
==========

Eleven kit SRAMs are used, all clocked by core_clk on both their functional
and BIST clock pins. A_DLY and B_DLY are tied to 1 and the bit masks are
tied high. Every wrapper registers the read data in a capture register at
the pins, so read data is valid two cycles after the request.

================ ================================= ===== ============================
Role             Macro                             Count Users
================ ================================= ===== ============================
Frame bank       RM_IHPSG13_1P_2048x64_c2_bm_bist  8     front end, warp, correlator
Line buffer      RM_IHPSG13_1P_256x16_c2_bm_bist   1     front end
Template buffer  RM_IHPSG13_2P_256x16_c2_bm_bist   1     warp (A), correlator (B)
Match records    RM_IHPSG13_1P_64x64_c2_bm_bist    1     peak fit, register file
================ ================================= ===== ============================

4 Frame store
=============

4.1 Layout
----------

A store holds one frame as 8192 words of eight pixels. Pixel (row r,
column c) is in word w = c / 8 of row r, at bits [8i+7:8i] with i = c mod 8.
The word is in bank k = 2 r[0] + w[0] of the store, at address
(r >> 1) x 16 + (w >> 1). Any 2 x 2 neighbourhood, and any pair of adjacent
words of two adjacent rows, is then one read in each of the four banks.

Store 0 and store 1 alternate. The store written last is current and the
other is previous. The warp engine reads the previous store and the
correlator the current one, so they never meet on a bank. Each store keeps
the number of output rows that its frame completed (rows written).

4.2 Read pipeline
-----------------

A read takes four core cycles from the bank address register to data in the
consumer's input register.

====== =========================================================== =============
Edge   Register                                                    Place
====== =========================================================== =============
E0     bank address register in the warp engine or correlator      middle band
E1     SRAM input latch, with the address select mux ahead of it   bank pins
E2     DOUT capture register, D from A_DOUT through buffers only   channel
E3     swap register, warp and correlator buses selected by role   channel exit
E4     consumer input register                                     middle band
====== =========================================================== =============

The E1 to E2 path is set by the access time of the bank. At the slow corner
A_DOUT is valid 9.13 ns after the clock, or 9.53 ns with the 5% derate. With
the 11.574 ns period, 0.347 ns of uncertainty, 0.33 ns of setup for
sg13g2_sdfrbp_1 and the 0.5 ns of slack that the design keeps, 0.87 ns is left
for wire, buffers and clock skew. The capture flops therefore stand within
about 150 um of the pins, capture in every cycle with no enable mux, and hang
on the same clock branch as their bank.

5 Processing
============

5.1 Frames and pairs
--------------------

A frame starts when pix_frame_valid rises, whether or not a line follows.
It is captured when capture is enabled, no pair is in process, no packet
waits for FIFO room, BIST is not running and no soft reset is clearing the
pipeline. A frame that starts while a pair is in process, a packet waits or
BIST runs is dropped and counted, unless capture is disabled. One that
starts during a soft reset is neither captured nor counted. Capture enable
and the binning are taken when the frame starts, and a change applies from
the next frame. A captured frame is written into the store that is not the
newest, or into store 0 when neither store is valid. At its end the store
becomes valid with its frame number and rows written, the configuration is
copied if a commit is pending, and if the other store is valid the pair
(other store, this store) is processed. After reset, soft reset and BIST,
both stores are invalid, so the first frame is captured without processing.

5.2 Binning
-----------

With binning b, input line i and pixel j (10 bits, p) fall into output row
r = i / b and column c = j / b. The output pixel is the sum of its b x b
inputs shifted right by 2 + 2 log2(b), which gives 8 bits. The line buffer
holds the partial column sums between input lines. Output row r is
completed when its last input line ends with all 256 x b pixels. A line cut
by the frame end writes the words of the columns that it completed, but its
row is not counted. Rows written counts the rows completed from row 0.

5.3 Warp
--------

Site s (0 to 63) has its corner at

    cx = x0 + (s mod 8) x step_x,  cy = y0 + (s / 8) x step_y

computed without wrap. A site that is disabled has status disabled. A
corner outside 8 to 233 on either axis has status range. A site whose search
rows cy - 8 to cy + 22 are not all below the current store's rows written
has status rows. These sites are not warped or correlated.

For template pixel (u, v), with u and v from 0 to 15, X = cx + u and
Y = cy + v, the homography H0 to H8 (signed 32 bits) gives the exact integers

    Nx = H0 X + H1 Y + H2,  Ny = H3 X + H4 Y + H5,  D = H6 X + H7 Y + H8.

If D <= 0 the sample is flagged denominator. Otherwise qx = floor(16 Nx / D)
and qy = floor(16 Ny / D). Unless 0 <= qx < 4080 and 0 <= qy < 4080 the
sample is flagged frame. With x0 = qx >> 4, fx = qx mod 16, y0 = qy >> 4 and
fy = qy mod 16, the sample is flagged rows unless y0 + 1 is below the
previous store's rows written. The samples are checked in raster order, and
the first flag found gives the status of the site (denominator, then frame,
then rows within a sample). An unflagged template pixel is

    T = ((16-fx)(16-fy) P00 + fx (16-fy) P10 + (16-fx) fy P01 + fx fy P11 + 128) >> 8

where Pab is the previous frame's pixel at row y0 + b and column x0 + a. The
warp engine also forms ST = sum of T and SQT = sum of T x T over the 256
pixels. Template pixels are stored two to a word, (u, v) with u even in bits
[7:0] and u + 1 in bits [15:8] of word 128 h + 8 v + u / 2 of the template
buffer, where h is the half in use.

5.4 Correlation and peak fit
----------------------------

Offset index k (0 to 255) stands for dy = (k >> 4) - 8 and dx = (k mod 16) - 8.
For each k, with I the current frame's pixel at row cy + v + dy and column
cx + u + dx, the correlator forms over the 256 template pixels

    SI = sum I,  SII = sum I x I,  STI = sum T x I

and then

    num  = 256 STI - ST SI
    denI = 256 SII - SI x SI
    denT = 256 SQT - ST x ST
    n    = num >>> 8,  dI = denI >> 8
    score = 0 if dI = 0 or denT = 0, else sign(n) x floor(n x n / dI)

The score is a signed 25-bit value proportional to the signed square of the
NCC, since NCC squared equals 256 x score / denT within rounding.

The peak is the largest score, the first in order of k on a tie. A peak
with (score << 16) < t x (denT >> 8), t from THRESHOLD, is weak. Otherwise
a peak with dx or dy equal to -8 or 7 is border. Otherwise, with s0 the
peak and sL, sR, sU, sD the scores at dx - 1, dx + 1, dy - 1 and dy + 1,

    fx = 0 if 2 s0 - sL - sR = 0, else trunc(8 (sR - sL) / (2 s0 - sL - sR))
    fy likewise from sU and sD

where trunc rounds toward zero, and the site is accepted with

    ex = 16 dx + fx,  ey = 16 dy + fy   (1/16 pixel).

Weak and border sites keep ex = 16 dx and ey = 16 dy and their score.

5.5 Fit sums
------------

Every accepted site adds to seven 64-bit sums (S0 to S6 of the packet) with

    w = score >> 8,  gx = ex x A,  gy = ey x A,  X = cx + 8,  Y = cy + 8

where A is SCALE. All arithmetic is exact in 64 bits. After the last site
of the pair the packet is written into the report FIFO and the pair-done
interrupt is raised. The pair count increments when a pair starts, so a
pair stopped by a soft reset or BIST keeps its number.

5.6 Throughput
--------------

The 256 offsets are taken in order of k, CORR_COLUMNS at a time, so a pass
can span two vertical offsets and then reads two image rows in each cycle.
A pass streams the 256 template pixels, one per cycle, and the MAC time of
a site is 256 x ceil(256 / CORR_COLUMNS) cycles: 4,096 at 16, 5,632 at 12
and 8,192 at 8.

The warp engine takes W <= 4,400 cycles per site and the correlator
K <= MAC + 200. The warp of site s + 1 overlaps the correlation of site s
through the two halves of the template buffer, and peak fit and the record
write overlap the next site. The tail T after the last site's correlation
holds its peak fit and record (12 cycles), its fit sums (273 cycles when
the site is accepted) and the 34-word packet (68 cycles with a receiver
that takes every word), so T = 353. A pair therefore takes
W + 64 max(W, K) + T cycles, which is 286,353 at 16 columns against the
budget of 64 x 73,600 / CORR_COLUMNS = 294,400. Every column count from 8
to 16 meets its budget. The tightest is 15 columns, at 312,465 of 314,027.

6 Clocks and crossings
======================

================ ====== =========== =========================================
Clock            Side   Period (ns) Contents
================ ====== =========== =========================================
core_clk         N      11.574      every unit and every SRAM
pix_clk          W      23.148      pixel pad registers, pixel FIFO write
rpt_clk          E      23.148      report FIFO read, report pad registers
spi_sclk         S      100.0       SPI shift register and holding registers
================ ====== =========== =========================================

The clocks are asynchronous to each other and none is divided or
multiplexed. Crossings use three structures: the pixel FIFO and the report
FIFO, both with Gray-coded pointers through two-stage synchronizers, and
toggle handshakes with held data between spi_sclk and core_clk. bist_go
passes a two-stage synchronizer. Each crossing is bounded to one core_clk
period (set_max_delay) in the constraints.

7 Modes and test
================

============ ============================================ ========================================
Mode         Pins                                         Clocks
============ ============================================ ========================================
func         test_mode = 0, scan_en = 0                   all four at their periods
shift        test_mode = 1, scan_en = 1                   all four pads in phase at 40 ns
bist         test_mode = 0, scan_en = 0, BIST running     core_clk 11.574 ns, others as in func
============ ============================================ ========================================

Scan uses the kit's mux-D flip-flop sg13g2_sdfrbp_1, stitched by placement
into eight chains whose lengths are within 5% of each other. Chain i enters
on pix_data[i] and leaves on rpt_data[i], which test_mode selects at the
pad. A chain that changes clock domain does so through a lockup latch. Clock
gates are sg13g2_slgcp_1 with test_mode on their scan enable. In test mode
the reset synchronizers are bypassed, so rst_n resets every domain.

In shift mode the tester drives the four clock pads in phase, so the timer
sees the functional crossings between domains as synchronous paths across
clock trees of different insertion (about 2.8 ns for core_clk against about
1 ns for the others). Those paths end on the D pins of scan flip-flops,
which scan_en deselects for the whole mode, so constraints/shift.sdc gives
them the func mode's bound of one core_clk period and no hold check. The
chains' own crossings, from a lockup latch into the next domain, end on SCD
pins and keep every check, as do the tester's ports, rst_n and bist_go
among them. The flow repairs hold under the shift constraints in sessions
of their own after the clock tree and on the routed chip.

The BIST controller runs one March C- on all eleven macros in parallel
through their BIST ports, with address counts taken from the largest macro
(2,048) and smaller macros idle above their depth. The run takes
10 x 2,048 cycles plus entry and exit, about 20,600 cycles. A collar at each
macro expands the data background, drives A_BIST_*, and compares the
captured read data. The kit allows no access in the cycle before or after
A_BIST_EN changes. On entry the controller stops every client, waits for
the address stage to drain, and holds A_MEN and A_BIST_MEN low for one cycle
on each side of every A_BIST_EN edge. An assertion in every SRAM wrapper
checks these quiet cycles. BIST entry clears the pipeline as a soft reset
does.

rst_n resets the controller and the collars asynchronously, so a reset in
mid-March drops A_BIST_EN in the middle of an access and the quiet cycles
are not kept. The interface (section 7.1) allows this: the memories are
undefined after the reset, bist_done and bist_fail are cleared with it, and
BIST must be run again before its result is used. The wrapper assertions
take rst_n and skip every clock edge that has seen rst_n low since the
previous edge, so they check each A_BIST_EN change made by the logic and
none made by the reset.

8 Floorplan
===========

8.1 Sizes
---------

The core is square and starts at 53% utilization. The eleven macros cover
4.069 mm2 and the standard cells 0.70 mm2 after synthesis at eight
correlator columns (runs/synth_columns.rst), so the core needs
(4.069 + 0.70) / 0.53 = 9.0 mm2, about 3.0 mm on a side. The pad ring, bond
pads and seal ring add about 0.3 mm on every side, which gives a die of
about 3.6 mm. The pad pitch needed for 72 pads on that perimeter is far
wider than the kit's pad width, so the die is set by the core, not by the
pads.

8.2 Placement of the memories
-----------------------------

The eight frame banks stand in two columns of four, about 250 um inside the
west and east core edges. Each horizontal channel holds bank k of both
stores face to face: the store 1 bank above it is placed R0 with its pins
down, the store 0 bank below it MX with its pins up. Channel 1 stands above
channel 0 in the west column, and channel 3 above channel 2 in the east
column. Every channel holds its banks' address select, capture and swap
registers and BIST collars, so the store swap stays local and each channel
sends 64 bits to the warp engine and 64 to the correlator.

The middle band between the columns, about 900 um wide, holds the warp
engine, the template buffer and the correlator in the north half, and peak
fit, the fit accumulator, the front end with its line buffer, the BIST
controller, the SPI registers and the match records in the south half. The
strips between the bank columns and the core edges hold the pixel and
report domain logic next to their pads. All SRAM pins lie on the bottom edge
on Metal2, so the macros are placed R0 or MX only.

8.3 Spare cells
---------------

The placement stage adds spare cells for metal-only fixes after the first
legalization and before the clock tree. They stand in clusters of one cell
of each type below, and every spare's name starts with spare\_.

============ ================ =================================================
Type         Cell             Use in a fix
============ ================ =================================================
Inverter     sg13g2_inv_2     inverts a control or changes a polarity
NAND2, NOR2  sg13g2_nand2_1,  gates a signal or adds a term to an enable
             sg13g2_nor2_1
AOI21        sg13g2_a21oi_1   adds an AND term to an OR condition in one cell
2:1 mux      sg13g2_mux2_1    selects a register's new source or holds its value
XOR          sg13g2_xor2_1    inverts a bit under a condition, or mends a compare
Buffers      sg13g2_buf_2,    repair a slow net; the strong one drives a long
             sg13g2_buf_8     rerouted net
Flop         sg13g2_sdfrbp_1  adds a state bit or a pipeline stage, with the
                              asynchronous reset that every register has
============ ================ =================================================

Cluster sites are taken from a 20 um grid of free core sites, clear of the
macros and their halos. A greedy cover puts every logic cell within 135 um
of a cluster centre, and a cluster spreads no more than 15 um from its
centre, so every logic cell lies within 150 um of a spare of every type.
That reach needs 96 clusters on this floorplan, or 864 spare cells, 2.4% of
the 36,366 logic cells. A budget of 1.5% of the logic cells cannot hold the
reach, because the logic fills the two edge strips and the channels of
section 8.2 as well as the middle band.

Every spare input is tied low to one of three tie-low cells in the
cluster, one to each row of the cluster, so that no tie drives more than
the kit's fanout limit of eight. Outputs are left unconnected. The spare
gates and ties are marked dont_touch, so that no repair uses or removes
them. The spare flop is left free, because a dont_touch flop stops the
clock tree builder. Its clock and reset are tied low too, so it has no
clock, sits in reset with a known output, and is kept out of the clock
tree and the scan chains. Note that a flop taken by a later ECO joins no
scan chain, so its faults are not tested by scan. The stitch stage and the
project's clock, scan and floorplan checks pass over a cell by the prefix
spare\_ alone, and scripts/spare_map.py fails when any logic cell lies
beyond 150 um of a spare of some type. Because global_connect passes over
dont_touch cells, the fill stage joins their supply pins with the flag
lifted.

The cover is made before the clock tree, so it does not see the cells that
the tree and the later repairs add in stretches that held no logic at
placement (the core_clk trunk in the north channel, repeaters and hold delay
cells in the channels beside the SRAM columns). A spares stage after the
last ECO change and before fill therefore measures every logic cell against
the spares of every type, covers the cells beyond 150 um with further
clusters of the same mix (cover radius 120 um, which leaves 15 um for
legalization), routes their tie nets as an ECO, and fails if any logic cell
is still out of reach. On the release 1.2 database (flow-1.2b) that stage
met 99 such cells, up to 920 um away, and added 21 clusters. The final
layout holds 117 clusters, or 1,053 spare cells and 351 tie cells (2.5% of
its 42,258 logic cells), and its farthest logic cell lies 147.7 um from the
nearest spare of a type.

9 Power grid
============

Standard cells take Metal1 rails. Metal5 straps cross the SRAMs' Metal4
supply pins (VDD, VDDARRAY and VSS), and TopMetal1 and TopMetal2 straps run
over the whole core into a core ring, which the sixteen core supply pads
feed. The static IR drop must stay within 3% of 1.2 V on every core rail.

Decap cells are placed by the routing stage after global routing and
before detailed routing, first where the grid's static drop is highest
(analyze_power_grid, then insert_decap). Placed into routed Metal1 they
would break rule M1.b. The target is three times the charge that the core
switches in a cycle, P / (V^2 f) = 51.94 mW / (1.44 V^2 x 86.4 MHz) =
0.42 nF, so 1.25 nF. Each cell counts with its small-signal capacitance
from an ngspice run of the kit's transistor netlist at the typical corner
(scripts/decap_capacitance.py).

============== ======== ======== ========
Cell           Typical  Slow     Fast
============== ======== ======== ========
sg13g2_decap_8 35.47 fF 33.77 fF 36.87 fF
sg13g2_decap_4 17.92 fF 17.07 fF 18.62 fF
============== ======== ======== ========

The target takes about a tenth of the row sites. The ECO stages of release
1.1 added 2,904 cells on 24,684 sites, under 1% of the 2,653,051 row
sites, so the sites left free hold many times that. Sites still empty
after the ECO get plain fillers.

The layers Metal1 to TopMetal2 may carry signals, and only the bond pads of
the pad cells use TopMetal2 for them. The flow keeps signal routing on Metal2
to Metal5, because Metal1 belongs to the cell rails and the two top metals to
the supply straps. Over the banks only Metal5 is open. The last detailed
route of the final database (ECO drive session, flow commit 4aaed61) gives the
following wire lengths.

========== ============== ==========
Layer      Wire length    Share
========== ============== ==========
Metal2     1,082,540 um   23.9%
Metal3     1,537,486 um   33.9%
Metal4     1,119,639 um   24.7%
Metal5       794,986 um   17.5%
Total      4,534,652 um   100%
========== ============== ==========

Metal1, TopMetal1 and TopMetal2 carry no routed signal wire.

10 Clock structure
==================

core_clk enters at the centre of the north side, and the farthest bank clock
pin is about 3.5 mm of wire away. Its tree is a designed trunk down the
middle band on wide Metal4 and Metal5 with strong buffers, branching to the
four channels and to the logic. Each bank clock pin hangs on the same leaf
branch as its capture flops. After the tree is built, a register that ends
a tight setup path while the paths it launches have slack to spare is moved
behind up to three buffers of its own, so that its clock arrives later and
the capture gains what its launches give up (useful skew). The score
products, the warp point accumulators and the fit products take most of
these buffers, because the control registers that launch into them sit
deeper in the tree. pix_clk, rpt_clk and spi_sclk have small local
trees next to their pads. In func and bist modes every tree has an
insertion delay of at most 3.5 ns from its pad to every flip-flop and SRAM
clock pin at the slow corner, because the report port's clock-to-out
contains the rpt_clk tree and the receiver times both chips to one figure.

11 Verification
===============

The reference model (model/pipestone_model.py) implements sections 4 and 5
exactly and writes the input frames, configuration, expected records and
expected packets of each case into tests/cases. The chip-level testbench
drives the pads only, checks every report word and record against the
cases, and prints the figures template_cycles, columns and bist_cycles.
Every unit has a unit testbench under tests/unit. The project's own checks
cover the frame-bank read paths, clock insertion, scan chain lengths, a
scan flush and the control outputs through reset, and hold the placed
design to the floorplan. The reset check runs the synthesized or final
netlist in Icarus with four-state cell models and idle inputs. It fails if
irq, rpt_valid, bist_done, bist_fail or spi_miso is unknown while rst_n is
low (after its first four core_clk cycles) or in the 400 core_clk cycles
that start 50 ns after rst_n rises.

12 RTL freeze
=============

The RTL is frozen at commit dff6868, the last change to rtl/, after the
first full pass from placement to a filled GDS and a whole sign-off run
(runs/first_full_pass.rst, runs/signoff_full_pass.rst). That pass called
for no RTL change: setup and hold were closed by the clock tree and ECO
stages, and its open items lie in the layout. Review row R3-1 is settled by
the interface specification, with no RTL change. Any later change to rtl/
names the report, review row or failing test behind it.
