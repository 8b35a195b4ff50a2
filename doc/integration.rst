.. ============================================================================
.. integration.rst  Pad list, bonding and hand-off views
.. ============================================================================

========================================
Pipestone-DVP integration notes
========================================

1 Package and bonding
=====================

The die is 3,764 um square with a seal ring, and sits in a 72-pad ceramic
quad flat pack. Every pad cell has its own 70 um bond pad outside it, and
each bond pad is bonded to the package pin of the same number. Pins are
numbered counter-clockwise from the north end of the west side, seen from
above: the west side runs north to south, the south side west to east, the
east side south to north and the north side east to west. core_clk lies at
the centre of the north side.

The bonding list below gives every pin. The pad order follows
``flow/settings.tcl``, which places the ring.

=== ==== =============== ================= =================== =====================
Pin Side Signal          Function          Cell                Instance
=== ==== =============== ================= =================== =====================
1   W    vss             core ground       sg13g2_IOPadVss     u_pad_vss_w1
2   W    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_w1
3   W    pix_data[9]     input             sg13g2_IOPadIn      u_pad_pix_data_9
4   W    pix_data[8]     input             sg13g2_IOPadIn      u_pad_pix_data_8
5   W    pix_data[7]     input             sg13g2_IOPadIn      u_pad_pix_data_7
6   W    pix_data[6]     input             sg13g2_IOPadIn      u_pad_pix_data_6
7   W    pix_data[5]     input             sg13g2_IOPadIn      u_pad_pix_data_5
8   W    pix_frame_valid input             sg13g2_IOPadIn      u_pad_pix_frame_valid
9   W    iovss           I/O ground        sg13g2_IOPadIOVss   u_pad_iovss_w0
10  W    pix_clk         input             sg13g2_IOPadIn      u_pad_pix_clk
11  W    iovdd           I/O supply 3.3 V  sg13g2_IOPadIOVdd   u_pad_iovdd_w0
12  W    pix_line_valid  input             sg13g2_IOPadIn      u_pad_pix_line_valid
13  W    pix_data[4]     input             sg13g2_IOPadIn      u_pad_pix_data_4
14  W    pix_data[3]     input             sg13g2_IOPadIn      u_pad_pix_data_3
15  W    pix_data[2]     input             sg13g2_IOPadIn      u_pad_pix_data_2
16  W    pix_data[1]     input             sg13g2_IOPadIn      u_pad_pix_data_1
17  W    pix_data[0]     input             sg13g2_IOPadIn      u_pad_pix_data_0
18  W    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_w0
19  W    vss             core ground       sg13g2_IOPadVss     u_pad_vss_w0
20  S    vss             core ground       sg13g2_IOPadVss     u_pad_vss_s0
21  S    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_s0
22  S    bist_go         input             sg13g2_IOPadIn      u_pad_bist_go
23  S    bist_done       output            sg13g2_IOPadOut16mA u_pad_bist_done
24  S    bist_fail       output            sg13g2_IOPadOut16mA u_pad_bist_fail
25  S    iovdd           I/O supply 3.3 V  sg13g2_IOPadIOVdd   u_pad_iovdd_s0
26  S    iovss           I/O ground        sg13g2_IOPadIOVss   u_pad_iovss_s0
27  S    spi_cs_n        input             sg13g2_IOPadIn      u_pad_spi_cs_n
28  S    spi_sclk        input             sg13g2_IOPadIn      u_pad_spi_sclk
29  S    spi_mosi        input             sg13g2_IOPadIn      u_pad_spi_mosi
30  S    spi_miso        output            sg13g2_IOPadOut16mA u_pad_spi_miso
31  S    iovdd           I/O supply 3.3 V  sg13g2_IOPadIOVdd   u_pad_iovdd_s1
32  S    iovss           I/O ground        sg13g2_IOPadIOVss   u_pad_iovss_s1
33  S    scan_en         input             sg13g2_IOPadIn      u_pad_scan_en
34  S    test_mode       input             sg13g2_IOPadIn      u_pad_test_mode
35  S    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_s1
36  S    vss             core ground       sg13g2_IOPadVss     u_pad_vss_s1
37  E    vss             core ground       sg13g2_IOPadVss     u_pad_vss_e0
38  E    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_e0
39  E    rpt_data[0]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_0
40  E    rpt_data[1]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_1
41  E    rpt_data[2]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_2
42  E    rpt_data[3]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_3
43  E    iovdd           I/O supply 3.3 V  sg13g2_IOPadIOVdd   u_pad_iovdd_e0
44  E    iovss           I/O ground        sg13g2_IOPadIOVss   u_pad_iovss_e0
45  E    rpt_data[4]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_4
46  E    rpt_data[5]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_5
47  E    rpt_data[6]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_6
48  E    rpt_data[7]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_7
49  E    rpt_valid       output            sg13g2_IOPadOut16mA u_pad_rpt_valid
50  E    rpt_clk         input             sg13g2_IOPadIn      u_pad_rpt_clk
51  E    rpt_ready       input             sg13g2_IOPadIn      u_pad_rpt_ready
52  E    rpt_data[8]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_8
53  E    rpt_data[9]     output            sg13g2_IOPadOut16mA u_pad_rpt_data_9
54  E    rpt_data[10]    output            sg13g2_IOPadOut16mA u_pad_rpt_data_10
55  E    rpt_data[11]    output            sg13g2_IOPadOut16mA u_pad_rpt_data_11
56  E    iovdd           I/O supply 3.3 V  sg13g2_IOPadIOVdd   u_pad_iovdd_e1
57  E    iovss           I/O ground        sg13g2_IOPadIOVss   u_pad_iovss_e1
58  E    rpt_data[12]    output            sg13g2_IOPadOut16mA u_pad_rpt_data_12
59  E    rpt_data[13]    output            sg13g2_IOPadOut16mA u_pad_rpt_data_13
60  E    rpt_data[14]    output            sg13g2_IOPadOut16mA u_pad_rpt_data_14
61  E    rpt_data[15]    output            sg13g2_IOPadOut16mA u_pad_rpt_data_15
62  E    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_e1
63  E    vss             core ground       sg13g2_IOPadVss     u_pad_vss_e1
64  N    iovss           I/O ground        sg13g2_IOPadIOVss   u_pad_iovss_n0
65  N    vss             core ground       sg13g2_IOPadVss     u_pad_vss_n1
66  N    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_n1
67  N    irq             output            sg13g2_IOPadOut16mA u_pad_irq
68  N    core_clk        input             sg13g2_IOPadIn      u_pad_core_clk
69  N    rst_n           input             sg13g2_IOPadIn      u_pad_rst_n
70  N    vss             core ground       sg13g2_IOPadVss     u_pad_vss_n0
71  N    vdd             core supply 1.2 V sg13g2_IOPadVdd     u_pad_vdd_n0
72  N    iovdd           I/O supply 3.3 V  sg13g2_IOPadIOVdd   u_pad_iovdd_n0
=== ==== =============== ================= =================== =====================

Every side carries two core supply pairs and one or two I/O supply pairs,
so each side's I/O cells are fed from their own side. The scan chains use
pix_data[7:0] as inputs and rpt_data[7:0] as outputs while test_mode is
high.

2 Board use
===========

The report port and the SPI port are timed at the pads against their own
clock pads, as the interface specification gives. The report outputs drive
the 10 pF board load within 12 ns of the rpt_clk pad edge, and the clock
insertion delay of every tree is held within 3.5 ns so that the receiver
can time both chips of a redundant pair to one figure. test_mode and
scan_en must be tied low on the flight board, and bist_go may be tied low
where the host does not start BIST.

3 Hand-off views
================

``make views`` writes the hand-off views of the routed chip under
``build/flow/views``: the GDS with seal ring and fill, a LEF abstract, a
Liberty model for each corner, the final netlist, SPEF for each corner and
the SDC of each mode. None of them is committed, because every one is
rebuilt from the repository.

The register map and the protocols are in the interface specification.
