.. ============================================================================
.. integration.rst  Pad list, board use and hand-off views
.. ============================================================================

========================================
Pipestone-DVP integration notes
========================================

1 Package and bonding
=====================

The die is 3,764 um square with a seal ring, and sits in a 72-lead ceramic
quad flat pack. Every pad cell has its own 70 um bond pad outside it, and
each bond pad is bonded to the package pin of the same number. Pins are
numbered counter-clockwise from the north end of the west side, seen from
above: the west side runs north to south, the south side west to east, the
east side south to north and the north side east to west. core_clk lies at
the centre of the north side.

The table below gives every pin with its bond pad centre in the final
database. It is written by ``make pad-table`` (``scripts/pad_table.py``)
from ``build/flow/final/pipestone.def`` and must not be edited by hand. The
script first checks that the ring holds exactly 72 pads, that every signal
pin of the interface specification and every supply pad is present once,
that each signal pad lies on the side the interface specification gives it
and each pad on the side and in the order of ``flow/settings.tcl``, and that
every side carries at least two core supply pairs. It writes nothing and
exits with an error if any of these fails.

.. pad-table begin

=== =============== ==== =================== =========== =========== =========== =====================
Pin Pad             Side Cell                Use         Bond x (um) Bond y (um) Instance
=== =============== ==== =================== =========== =========== =========== =====================
1   vss             W    sg13g2_IOPadVss     core ground 105.0       3320.0      u_pad_vss_w1
2   vdd             W    sg13g2_IOPadVdd     core supply 105.0       3160.0      u_pad_vdd_w1
3   pix_data[9]     W    sg13g2_IOPadIn      signal in   105.0       3000.0      u_pad_pix_data_9
4   pix_data[8]     W    sg13g2_IOPadIn      signal in   105.0       2840.0      u_pad_pix_data_8
5   pix_data[7]     W    sg13g2_IOPadIn      signal in   105.0       2680.0      u_pad_pix_data_7
6   pix_data[6]     W    sg13g2_IOPadIn      signal in   105.0       2520.0      u_pad_pix_data_6
7   pix_data[5]     W    sg13g2_IOPadIn      signal in   105.0       2360.0      u_pad_pix_data_5
8   pix_frame_valid W    sg13g2_IOPadIn      signal in   105.0       2200.0      u_pad_pix_frame_valid
9   iovss           W    sg13g2_IOPadIOVss   I/O ground  105.0       2040.0      u_pad_iovss_w0
10  pix_clk         W    sg13g2_IOPadIn      signal in   105.0       1880.0      u_pad_pix_clk
11  iovdd           W    sg13g2_IOPadIOVdd   I/O supply  105.0       1720.0      u_pad_iovdd_w0
12  pix_line_valid  W    sg13g2_IOPadIn      signal in   105.0       1560.0      u_pad_pix_line_valid
13  pix_data[4]     W    sg13g2_IOPadIn      signal in   105.0       1400.0      u_pad_pix_data_4
14  pix_data[3]     W    sg13g2_IOPadIn      signal in   105.0       1240.0      u_pad_pix_data_3
15  pix_data[2]     W    sg13g2_IOPadIn      signal in   105.0       1080.0      u_pad_pix_data_2
16  pix_data[1]     W    sg13g2_IOPadIn      signal in   105.0       920.0       u_pad_pix_data_1
17  pix_data[0]     W    sg13g2_IOPadIn      signal in   105.0       760.0       u_pad_pix_data_0
18  vdd             W    sg13g2_IOPadVdd     core supply 105.0       600.0       u_pad_vdd_w0
19  vss             W    sg13g2_IOPadVss     core ground 105.0       440.0       u_pad_vss_w0
20  vss             S    sg13g2_IOPadVss     core ground 458.0       105.0       u_pad_vss_s0
21  vdd             S    sg13g2_IOPadVdd     core supply 636.0       105.0       u_pad_vdd_s0
22  bist_go         S    sg13g2_IOPadIn      signal in   814.0       105.0       u_pad_bist_go
23  bist_done       S    sg13g2_IOPadOut16mA signal out  992.0       105.0       u_pad_bist_done
24  bist_fail       S    sg13g2_IOPadOut16mA signal out  1170.0      105.0       u_pad_bist_fail
25  iovdd           S    sg13g2_IOPadIOVdd   I/O supply  1348.0      105.0       u_pad_iovdd_s0
26  iovss           S    sg13g2_IOPadIOVss   I/O ground  1526.0      105.0       u_pad_iovss_s0
27  spi_cs_n        S    sg13g2_IOPadIn      signal in   1704.0      105.0       u_pad_spi_cs_n
28  spi_sclk        S    sg13g2_IOPadIn      signal in   1882.0      105.0       u_pad_spi_sclk
29  spi_mosi        S    sg13g2_IOPadIn      signal in   2060.0      105.0       u_pad_spi_mosi
30  spi_miso        S    sg13g2_IOPadOut16mA signal out  2238.0      105.0       u_pad_spi_miso
31  iovdd           S    sg13g2_IOPadIOVdd   I/O supply  2416.0      105.0       u_pad_iovdd_s1
32  iovss           S    sg13g2_IOPadIOVss   I/O ground  2594.0      105.0       u_pad_iovss_s1
33  scan_en         S    sg13g2_IOPadIn      signal in   2772.0      105.0       u_pad_scan_en
34  test_mode       S    sg13g2_IOPadIn      signal in   2950.0      105.0       u_pad_test_mode
35  vdd             S    sg13g2_IOPadVdd     core supply 3128.0      105.0       u_pad_vdd_s1
36  vss             S    sg13g2_IOPadVss     core ground 3306.0      105.0       u_pad_vss_s1
37  vss             E    sg13g2_IOPadVss     core ground 3659.0      394.0       u_pad_vss_e0
38  vdd             E    sg13g2_IOPadVdd     core supply 3659.0      508.0       u_pad_vdd_e0
39  rpt_data[0]     E    sg13g2_IOPadOut16mA signal out  3659.0      622.0       u_pad_rpt_data_0
40  rpt_data[1]     E    sg13g2_IOPadOut16mA signal out  3659.0      736.0       u_pad_rpt_data_1
41  rpt_data[2]     E    sg13g2_IOPadOut16mA signal out  3659.0      850.0       u_pad_rpt_data_2
42  rpt_data[3]     E    sg13g2_IOPadOut16mA signal out  3659.0      964.0       u_pad_rpt_data_3
43  iovdd           E    sg13g2_IOPadIOVdd   I/O supply  3659.0      1078.0      u_pad_iovdd_e0
44  iovss           E    sg13g2_IOPadIOVss   I/O ground  3659.0      1192.0      u_pad_iovss_e0
45  rpt_data[4]     E    sg13g2_IOPadOut16mA signal out  3659.0      1306.0      u_pad_rpt_data_4
46  rpt_data[5]     E    sg13g2_IOPadOut16mA signal out  3659.0      1420.0      u_pad_rpt_data_5
47  rpt_data[6]     E    sg13g2_IOPadOut16mA signal out  3659.0      1534.0      u_pad_rpt_data_6
48  rpt_data[7]     E    sg13g2_IOPadOut16mA signal out  3659.0      1648.0      u_pad_rpt_data_7
49  rpt_valid       E    sg13g2_IOPadOut16mA signal out  3659.0      1762.0      u_pad_rpt_valid
50  rpt_clk         E    sg13g2_IOPadIn      signal in   3659.0      1876.0      u_pad_rpt_clk
51  rpt_ready       E    sg13g2_IOPadIn      signal in   3659.0      1990.0      u_pad_rpt_ready
52  rpt_data[8]     E    sg13g2_IOPadOut16mA signal out  3659.0      2104.0      u_pad_rpt_data_8
53  rpt_data[9]     E    sg13g2_IOPadOut16mA signal out  3659.0      2218.0      u_pad_rpt_data_9
54  rpt_data[10]    E    sg13g2_IOPadOut16mA signal out  3659.0      2332.0      u_pad_rpt_data_10
55  rpt_data[11]    E    sg13g2_IOPadOut16mA signal out  3659.0      2446.0      u_pad_rpt_data_11
56  iovdd           E    sg13g2_IOPadIOVdd   I/O supply  3659.0      2560.0      u_pad_iovdd_e1
57  iovss           E    sg13g2_IOPadIOVss   I/O ground  3659.0      2674.0      u_pad_iovss_e1
58  rpt_data[12]    E    sg13g2_IOPadOut16mA signal out  3659.0      2788.0      u_pad_rpt_data_12
59  rpt_data[13]    E    sg13g2_IOPadOut16mA signal out  3659.0      2902.0      u_pad_rpt_data_13
60  rpt_data[14]    E    sg13g2_IOPadOut16mA signal out  3659.0      3016.0      u_pad_rpt_data_14
61  rpt_data[15]    E    sg13g2_IOPadOut16mA signal out  3659.0      3130.0      u_pad_rpt_data_15
62  vdd             E    sg13g2_IOPadVdd     core supply 3659.0      3244.0      u_pad_vdd_e1
63  vss             E    sg13g2_IOPadVss     core ground 3659.0      3358.0      u_pad_vss_e1
64  iovss           N    sg13g2_IOPadIOVss   I/O ground  3160.0      3659.0      u_pad_iovss_n0
65  vss             N    sg13g2_IOPadVss     core ground 2840.0      3659.0      u_pad_vss_n1
66  vdd             N    sg13g2_IOPadVdd     core supply 2520.0      3659.0      u_pad_vdd_n1
67  irq             N    sg13g2_IOPadOut16mA signal out  2200.0      3659.0      u_pad_irq
68  core_clk        N    sg13g2_IOPadIn      signal in   1880.0      3659.0      u_pad_core_clk
69  rst_n           N    sg13g2_IOPadIn      signal in   1560.0      3659.0      u_pad_rst_n
70  vss             N    sg13g2_IOPadVss     core ground 1240.0      3659.0      u_pad_vss_n0
71  vdd             N    sg13g2_IOPadVdd     core supply 920.0       3659.0      u_pad_vdd_n0
72  iovdd           N    sg13g2_IOPadIOVdd   I/O supply  600.0       3659.0      u_pad_iovdd_n0
=== =============== ==== =================== =========== =========== =========== =====================

.. pad-table end

Pin numbers follow the bond pad positions. The west side holds 19 pads,
the south side 17, the east side 27 and the north side 9.

The package is the project's proposed 72-lead CQFP, with as many leads on
each side as the pad ring has pads there. Every wire therefore goes out on
its own side to a bond finger in front of its pad. The package figures and
the assembly limits of the bonding check are kept in
``flow/package.toml``. They are the project's proposed package and assembly
rules, and must be confirmed against the package maker's drawing (section
8). The package is given in the following table.

============ ================================================================
Item         Proposed value
============ ================================================================
Leads        west 19, south 17, east 27, north 9, at 0.50 mm pitch, 0.20 mm
             wide and 1.00 mm long, centred on each side
Body         15.0 mm square, ceramic, end leads at least 0.75 mm from the
             corners
Cavity       5.6 mm square, cavity up
Bond shelf   8.0 mm square, round the cavity
Bond fingers one for each lead on the same side, in pad order, 0.10 by 0.50
             mm at 0.20 mm pitch, centred on each side with their centre
             line 1.50 mm from the die edge
Traces       one in the ceramic from each finger to its lead
============ ================================================================

The east side sets both the body and the finger rows. Its 27 leads span
13.0 mm between the end lead centres, and 1.0 mm from each end lead centre
to the corner gives the 15.0 mm body, 0.9 mm clear of the lead edges. Its 27
fingers span 5.2 mm against 2.96 mm of bond pads, so each end finger lies
about 1.12 mm along the side from its pad. At 1.50 mm from the die edge, and
so 1.6 mm out from the bond pad centres, the end wires leave their pads at
about 35 degrees and are under 2 mm long. Moving the rows in steepens these
wires, and moving them out lengthens every wire.

``make bonding-diagram`` (``scripts/bonding_diagram.py``) reads the final
DEF and ``flow/package.toml``, runs the pad check of ``make pad-table`` and
then the bonding check. It draws the diagram and writes the wire table only
when both pass. The rules of the bonding check are given in the following
table.

============== ===============================================================
Rule           Fails when
============== ===============================================================
lead_counts    a side has not exactly as many leads as the pad ring has pads
               on it
package_fit    the die does not fit the cavity, a finger is off the shelf or
               an end lead is nearer the body corner than its clearance
finger_pitch   the finger pitch is below 0.15 mm, or the fingers touch
finger_corners fingers of two sides meet at a corner closer than the 0.05 mm
               that the smallest pitch leaves between neighbours
wire_sides     a wire goes to a finger of another side
finger_order   two wires cross, as fingers out of pad order make them
wire_length    a wire is longer than the limit
wire_angle     a wire leaves its pad further from the outward normal than the
               limit
============== ===============================================================

The diagram below is drawn to scale from the same pads and package file.

.. image:: bonding.png
   :width: 100%

The same target writes the wire table below.

.. bond-wires begin

The bonding check allows a wire of at most 3.00 mm, leaving its bond pad at
most 45 degrees from the pad's outward normal, both taken from the bond pad
centre to the finger centre in the plan view. All 72 wires go to a finger on
their own side and run 1.60 to 1.96 mm, at most 35.0 degrees from the
normal. The table gives every wire.

=== =============== ===== =========== ===========
Pin Pad             Side  Length (mm) Angle (deg)
=== =============== ===== =========== ===========
1   vss             west  1.65        12.7
2   vdd             west  1.64        11.3
3   pix_data[9]     west  1.63        10.0
4   pix_data[8]     west  1.62        8.6
5   pix_data[7]     west  1.62        7.2
6   pix_data[6]     west  1.61        5.8
7   pix_data[5]     west  1.61        4.3
8   pix_frame_valid west  1.61        2.9
9   iovss           west  1.61        1.5
10  pix_clk         west  1.61        0.1
11  iovdd           west  1.61        1.4
12  pix_line_valid  west  1.61        2.8
13  pix_data[4]     west  1.61        4.2
14  pix_data[3]     west  1.61        5.6
15  pix_data[2]     west  1.62        7.0
16  pix_data[1]     west  1.62        8.4
17  pix_data[0]     west  1.63        9.8
18  vdd             west  1.64        11.2
19  vss             west  1.64        12.6
20  vss             south 1.61        6.3
21  vdd             south 1.61        5.5
22  bist_go         south 1.61        4.7
23  bist_done       south 1.61        3.9
24  bist_fail       south 1.61        3.1
25  iovdd           south 1.61        2.4
26  iovss           south 1.61        1.6
27  spi_cs_n        south 1.61        0.8
28  spi_sclk        south 1.60        0.0
29  spi_mosi        south 1.61        0.8
30  spi_miso        south 1.61        1.6
31  iovdd           south 1.61        2.4
32  iovss           south 1.61        3.1
33  scan_en         south 1.61        3.9
34  test_mode       south 1.61        4.7
35  vdd             south 1.61        5.5
36  vss             south 1.61        6.3
37  vss             east  1.95        34.7
38  vdd             east  1.90        32.6
39  rpt_data[0]     east  1.86        30.4
40  rpt_data[1]     east  1.82        28.0
41  rpt_data[2]     east  1.78        25.6
42  rpt_data[3]     east  1.74        23.0
43  iovdd           east  1.71        20.4
44  iovss           east  1.68        17.6
45  rpt_data[4]     east  1.66        14.8
46  rpt_data[5]     east  1.64        11.9
47  rpt_data[6]     east  1.62        8.9
48  rpt_data[7]     east  1.61        5.9
49  rpt_valid       east  1.61        2.9
50  rpt_clk         east  1.61        0.2
51  rpt_ready       east  1.61        3.3
52  rpt_data[8]     east  1.61        6.3
53  rpt_data[9]     east  1.63        9.3
54  rpt_data[10]    east  1.64        12.3
55  rpt_data[11]    east  1.66        15.2
56  iovdd           east  1.69        18.0
57  iovss           east  1.72        20.7
58  rpt_data[12]    east  1.75        23.4
59  rpt_data[13]    east  1.78        25.9
60  rpt_data[14]    east  1.82        28.3
61  rpt_data[15]    east  1.87        30.7
62  vdd             east  1.91        32.9
63  vss             east  1.96        35.0
64  iovss           north 1.67        16.6
65  vss             north 1.64        12.6
66  vdd             north 1.62        8.4
67  irq             north 1.61        4.2
68  core_clk        north 1.61        0.1
69  rst_n           north 1.61        4.3
70  vss             north 1.62        8.6
71  vdd             north 1.65        12.7
72  iovdd           north 1.68        16.7
=== =============== ===== =========== ===========

.. bond-wires end

2 Supplies
==========

The core runs at 1.2 V and the I/O cells at 3.3 V, each with its own ground.
The supply pads are given in the following table.

======== ============= ======= ============================================
Supply   Voltage       Pads    Sides
======== ============= ======= ============================================
vdd      1.2 V         8       two on every side
vss      0 V, core     8       two on every side
iovdd    3.3 V         6       one on north and west, two on east and south
iovss    0 V, I/O      6       one on north and west, two on east and south
======== ============= ======= ============================================

Each side's I/O cells are fed from their own side. The sixteen core supply
pads feed the core ring, from which TopMetal1 and TopMetal2 straps cross the
core. Every supply pad must be bonded, because the IR drop figures of
section 6 assume the current enters at all eight pads of each core rail.

3 Power-up and reset
====================

The design sets no order between the 1.2 V and 3.3 V supplies. rst_n must be
held low while the supplies come up and until the three clocks run. The
resets and their minimum lengths are given in the following table.

============== ====================================== ===================================
Reset          Minimum length                         Effect
============== ====================================== ===================================
rst_n          200 ns, with core_clk, pix_clk and     every register of every domain
               rpt_clk running
soft reset     self-timed, 4 core_clk cycles          processing pipeline, stores
                                                      invalid
spi_cs_n high  one spi_sclk period                    SPI bit counter and shift register
============== ====================================== ===================================

The soft reset is COMMAND[1], written over SPI.

The board must meet the following conditions when rst_n rises.

1. test_mode and scan_en are low. On the flight board both are tied low.
2. spi_sclk is low and spi_cs_n is high.
3. core_clk, pix_clk and rpt_clk have run for the whole rst_n pulse.
4. bist_go is low. A high level there starts a BIST run.

Each of core_clk, pix_clk and rpt_clk leaves reset on its own second rising
edge after rst_n rises. A frame whose pix_frame_valid is first sampled high
at the first or second rising pix_clk edge after rst_n rises, or earlier, is
ignored up to its end, so the camera may run through reset. While the report
domain is in reset rpt_valid is low. The host then writes CONTROL over SPI
to enable capture.

4 Board timing
==============

4.1 Method
----------

The figures of this section are taken from the final database of run
signoff-drive (flow of 4aaed61 rebuilt at 09f139c). An OpenROAD session read
``build/flow/final/pipestone.odb`` with its SPEF
``build/flow/final/pipestone.spef``, the kit Liberty of the cells, SRAMs and
I/O cells at the slow (1.08 V, 3.0 V, 125 C) and fast (1.32 V, 3.6 V, -40 C)
corners of ``flow/settings.tcl`` (the same I/O Liberty files as the
``extra_lib`` of ``signoff/pipestone.toml``), and ``constraints/func.sdc``
with propagated clocks. The SPEF is extracted once, at the kit's nominal
rules, and serves both corners.

Every figure is at the package pin side of the bond pad and against the
edge of the clock at its own pad. It includes the clock tree, the pad cell,
the 5% on-chip derate and the clock uncertainty of the constraints (0.694 ns
for setup on pix_clk and rpt_clk, 3.0 ns on spi_sclk, 0.05 ns for hold).
Inputs are driven through sg13g2_buf_8 and outputs drive 10 pF. A setup
figure is the time before the capturing edge from which the input must be
stable, and a hold figure the time after that edge for which it must stay.
A negative hold figure means that the input may change before the edge.
Each figure is the worst over every pin of the group, both edges and both
corners, with the pin and corner that set it.

4.2 Inputs
----------

The following table gives the input window that the chip needs, against
the window in which the interface specification lets the board change each
input. The pixel group is pix_data[9:0], pix_line_valid and
pix_frame_valid, and the SPI group is spi_mosi and spi_cs_n.

========= ========= ==================== ======================= =====================
Inputs    Clock     Setup (ns)           Hold (ns)               Board changes input
========= ========= ==================== ======================= =====================
pixel     pix_clk   2.95 (slow,          -0.06 (fast,            0 to 10.4 ns after
                    pix_data[5])         pix_data[7])            the edge
rpt_ready rpt_clk   4.23 (slow)          -0.30 (fast)            2 to 12 ns after the
                                                                 edge
SPI       spi_sclk  4.92 (slow,          -0.18 (fast,            0 to 40 ns after the
                    spi_cs_n)            spi_cs_n)               rising edge
spi_cs_n  spi_sclk  \-                   -0.07 (fast, through    0 ns or later after
rising                                   the transfer clear)     edge 40
========= ========= ==================== ======================= =====================

With the 23.148 ns period the pixel inputs are stable for 12.75 ns before
the next edge, against 2.95 ns needed. The hold margin of the pixel port is
0.06 ns at the fast corner. Its worst path runs from pix_data[7] to the scan
data pin of a pixel FIFO flip-flop, which the functional mode does not
select. Paths into the functional capture registers come close to it
(pix_data[5], -0.09 ns), so the margin is small either way. For rpt_ready
the constraints take 2 ns to 12 ns after the rpt_clk edge as the window in
which the receiver may change it. The spi_cs_n figures of the SPI row are the
recovery and removal of the asynchronous clear that spi_cs_n applies to
the SPI bit counter and shift register.

spi_cs_n rising after edge 40 also reaches the held registers through that
clear: the clear-to-Q arcs of the counter and shift register feed the data
pins that edge 40 captures. The timer leaves these arcs out, so the row
spi_cs_n rising is measured by ``make check-cs-clear`` with them enabled,
on the final database of flow-1.3 and each corner's own extraction. Its
worst hold slack is +0.069 ns at the fast corner (the scan data pin of the
acknowledge synchronizer, through shift[12]) and +0.109 ns on a functional
data pin (spi_req_wdata[12], through shift[11]); typ and slow give +0.152
and +0.314 ns. spi_cs_n may therefore rise 0 ns after the pad edge of edge
40 without losing the write.

4.3 Outputs
-----------

The following table gives the clock-to-out window at the pads into 10 pF,
the minimum at the fast corner and the maximum at the slow corner. The
report group is rpt_data[15:0] and rpt_valid, and spi_miso is launched by
the rising spi_sclk edge.

========= ========= ==================== ======================= =====================
Outputs   Clock     Minimum (ns)         Maximum (ns)            Specified
========= ========= ==================== ======================= =====================
report    rpt_clk   2.01 (fast,          6.99 (slow,             valid 12 ns after the
                    rpt_valid)           rpt_data[13])           edge
spi_miso  spi_sclk  2.06 (fast)          6.27 (slow)             valid 50 ns after the
                                                                 rising edge
========= ========= ==================== ======================= =====================

The report outputs are valid 5.0 ns ahead of the specified 12 ns and hold
their old value for 2.01 ns after the edge, which the receiver's hold time
must not exceed. irq, bist_done and bist_fail are levels that the host reads
without a clock, and are not timed to a board edge.

5 Test
======

5.1 Memory BIST
---------------

BIST runs one March C- on all eleven SRAMs at once and takes 20,503 core_clk
cycles, about 237 us at 86.4 MHz (run signoff-closure, 274134f, on the RTL and
on the synthesized and final netlists). It is run on the board as follows.

1. With rst_n high and core_clk running, raise bist_go. The rising edge
   starts the run. A capture or a pair in process is stopped and both frame
   stores become invalid.
2. Wait for bist_done to rise, or for irq when CONTROL[10] is set
   (IRQ_STATUS[2]). bist_go is ignored while the run lasts.
3. Read bist_fail, which is valid while bist_done is high, or read
   BIST_RESULT (address 0x09) over SPI.

An rst_n pulse during the run stops it, clears bist_done and bist_fail,
and leaves the contents of every SRAM undefined, because the reset breaks
the kit's quiet cycles around A_BIST_EN (review row R3-1). The board must
then start a new run before it relies on the result. While BIST runs, a
record read returns 0xFFFFFFFF. After a passing run every record
reads 0 until the next pair. The BIST_RESULT fields are given in the
following table.

======= ===================================================
Bits    Content
======= ===================================================
[3:0]   fail, frame banks of store 0, bank 0 to 3
[7:4]   fail, frame banks of store 1, bank 0 to 3
[8]     fail, line buffer
[9]     fail, template buffer
[10]    fail, match records
[16]    done
[17]    fail, the OR of bits [10:0]
======= ===================================================

5.2 Scan
--------

The chip has eight scan chains of 995 to 996 flip-flops (check-scan,
09f139c). The tester uses the pins in the following table. In shift mode all
four clock pads (core_clk, pix_clk, rpt_clk and spi_sclk) are driven in
phase at 40 ns (25 MHz). A full flush takes 1,060 shift cycles (scan-flush,
09f139c).

=============== ====================================================
Pin             Use in test
=============== ====================================================
test_mode       high for the whole test; selects the chain outputs
                at the pads and bypasses the reset synchronizers
scan_en         high to shift, low to capture
pix_data[7:0]   chain inputs, chain i on pix_data[i]
rpt_data[7:0]   chain outputs, chain i on rpt_data[i]
rst_n           resets every domain directly in test mode
=============== ====================================================

6 Power and IR drop
===================

The measured figures are given in the following table.

=============================== ================= ===================================
Figure                          Value             Source
=============================== ================= ===================================
Power, func workload, typical   51.75 mW          run signoff-closure, 274134f
Static IR drop, VDD             0.40% of 1.2 V    run signoff-closure, 274134f
Static IR drop, VSS             0.36% of 1.2 V    run signoff-closure, 274134f
=============================== ================= ===================================

The IR drop limit is 3% on every core rail.

7 Hand-off views
================

``make views`` writes the hand-off views of the routed chip under
``build/flow/views`` from the final database, and ``make check-views`` reads
every one of them back in OpenROAD. The small views are committed under
``views/`` by ``make views-commit``, and sign-off compares them with the
built ones. The following table lists the committed views.

======================== ========== ===========================================
File                     Bytes      Content
======================== ========== ===========================================
pipestone.lef            34,618     LEF abstract, pins and blockages
pipestone_slow.lib       34,246     Liberty model, slow corner, slow SPEF
pipestone_typ.lib        34,243     Liberty model, typical corner
pipestone_fast.lib       34,246     Liberty model, fast corner, fast SPEF
pipestone_func.sdc       14,926     constraints of the func mode
pipestone_shift.sdc      2,241,959  constraints of the shift mode
pipestone_bist.sdc       14,926     constraints of the bist mode
======================== ========== ===========================================

The large views are built and not committed. The following table gives
their sizes in the build that the run signoff-release judged. A clean
checkout of the release commit a029f7f (release 1.0) builds the same bytes
but for the dates in the GDS and SPEF.

==================================== =========== ===============================================
File                                 Bytes       Content
==================================== =========== ===============================================
build/flow/final/pipestone.gds       190,680,334 GDS with seal ring and fill (``make gds``)
build/flow/views/pipestone.v         8,081,428   final netlist
build/flow/views/pipestone_pg.v      9,640,153   final netlist with supply pins
build/flow/views/pipestone_slow.spef 59,909,381  parasitics, slow RC corner
build/flow/views/pipestone_fast.spef 59,947,883  parasitics, fast RC corner
==================================== =========== ===============================================

The GDS and SPEF files carry the date of their writing, so their bytes
differ from build to build in those fields alone. The register map and the protocols are in the
interface specification.

8 Open items
============

The chip is not signed off. Release 1.0 ends in SIGNOFF FAIL under the
release bars on one check, the comparison with the RTL, which fails only
inside a whole run of the sign-off command and is listed as its fault. The
sign-off status and its open items are kept in the README. The following
items concern integration.

1. The package of section 1 is the project's proposal. The package maker
   must confirm it against its own drawing (lead pitch, body, cavity, bond
   shelf and finger positions), and the assembly house must confirm the
   wire limits, before the package is ordered. Any change is made in
   ``flow/package.toml`` and checked again with ``make bonding-diagram``.
2. The hold figure of the pixel port (-0.06 ns) leaves 0.06 ns against the
   0 ns at which the camera may change its outputs. The board must not add
   skew between pix_clk and the pixel data.
