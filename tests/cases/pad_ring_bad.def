# ============================================================================
# pad_ring_bad.def  Pad ring with spi_miso missing, irq and rpt_ready swapped
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pipestone ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3764000 3764000 ) ;

COMPONENTS 142 ;
    - IO_BOND_u_pad_bist_done bondpad_70x70 + FIXED ( 957000 70000 ) N ;
    - IO_BOND_u_pad_bist_fail bondpad_70x70 + FIXED ( 1135000 70000 ) N ;
    - IO_BOND_u_pad_bist_go bondpad_70x70 + FIXED ( 779000 70000 ) N ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 1845000 3624000 ) FS ;
    - IO_BOND_u_pad_iovdd_e0 bondpad_70x70 + FIXED ( 3624000 1043000 ) W ;
    - IO_BOND_u_pad_iovdd_e1 bondpad_70x70 + FIXED ( 3624000 2525000 ) W ;
    - IO_BOND_u_pad_iovdd_n0 bondpad_70x70 + FIXED ( 565000 3624000 ) FS ;
    - IO_BOND_u_pad_iovdd_s0 bondpad_70x70 + FIXED ( 1313000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_s1 bondpad_70x70 + FIXED ( 2381000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_w0 bondpad_70x70 + FIXED ( 70000 1685000 ) FW ;
    - IO_BOND_u_pad_iovss_e0 bondpad_70x70 + FIXED ( 3624000 1157000 ) W ;
    - IO_BOND_u_pad_iovss_e1 bondpad_70x70 + FIXED ( 3624000 2639000 ) W ;
    - IO_BOND_u_pad_iovss_n0 bondpad_70x70 + FIXED ( 3125000 3624000 ) FS ;
    - IO_BOND_u_pad_iovss_s0 bondpad_70x70 + FIXED ( 1491000 70000 ) N ;
    - IO_BOND_u_pad_iovss_s1 bondpad_70x70 + FIXED ( 2559000 70000 ) N ;
    - IO_BOND_u_pad_iovss_w0 bondpad_70x70 + FIXED ( 70000 2005000 ) FW ;
    - IO_BOND_u_pad_irq bondpad_70x70 + FIXED ( 3624000 1955000 ) W ;
    - IO_BOND_u_pad_pix_clk bondpad_70x70 + FIXED ( 70000 1845000 ) FW ;
    - IO_BOND_u_pad_pix_data_0 bondpad_70x70 + FIXED ( 70000 725000 ) FW ;
    - IO_BOND_u_pad_pix_data_1 bondpad_70x70 + FIXED ( 70000 885000 ) FW ;
    - IO_BOND_u_pad_pix_data_2 bondpad_70x70 + FIXED ( 70000 1045000 ) FW ;
    - IO_BOND_u_pad_pix_data_3 bondpad_70x70 + FIXED ( 70000 1205000 ) FW ;
    - IO_BOND_u_pad_pix_data_4 bondpad_70x70 + FIXED ( 70000 1365000 ) FW ;
    - IO_BOND_u_pad_pix_data_5 bondpad_70x70 + FIXED ( 70000 2325000 ) FW ;
    - IO_BOND_u_pad_pix_data_6 bondpad_70x70 + FIXED ( 70000 2485000 ) FW ;
    - IO_BOND_u_pad_pix_data_7 bondpad_70x70 + FIXED ( 70000 2645000 ) FW ;
    - IO_BOND_u_pad_pix_data_8 bondpad_70x70 + FIXED ( 70000 2805000 ) FW ;
    - IO_BOND_u_pad_pix_data_9 bondpad_70x70 + FIXED ( 70000 2965000 ) FW ;
    - IO_BOND_u_pad_pix_frame_valid bondpad_70x70 + FIXED ( 70000 2165000 ) FW ;
    - IO_BOND_u_pad_pix_line_valid bondpad_70x70 + FIXED ( 70000 1525000 ) FW ;
    - IO_BOND_u_pad_rpt_clk bondpad_70x70 + FIXED ( 3624000 1841000 ) W ;
    - IO_BOND_u_pad_rpt_data_0 bondpad_70x70 + FIXED ( 3624000 587000 ) W ;
    - IO_BOND_u_pad_rpt_data_1 bondpad_70x70 + FIXED ( 3624000 701000 ) W ;
    - IO_BOND_u_pad_rpt_data_10 bondpad_70x70 + FIXED ( 3624000 2297000 ) W ;
    - IO_BOND_u_pad_rpt_data_11 bondpad_70x70 + FIXED ( 3624000 2411000 ) W ;
    - IO_BOND_u_pad_rpt_data_12 bondpad_70x70 + FIXED ( 3624000 2753000 ) W ;
    - IO_BOND_u_pad_rpt_data_13 bondpad_70x70 + FIXED ( 3624000 2867000 ) W ;
    - IO_BOND_u_pad_rpt_data_14 bondpad_70x70 + FIXED ( 3624000 2981000 ) W ;
    - IO_BOND_u_pad_rpt_data_15 bondpad_70x70 + FIXED ( 3624000 3095000 ) W ;
    - IO_BOND_u_pad_rpt_data_2 bondpad_70x70 + FIXED ( 3624000 815000 ) W ;
    - IO_BOND_u_pad_rpt_data_3 bondpad_70x70 + FIXED ( 3624000 929000 ) W ;
    - IO_BOND_u_pad_rpt_data_4 bondpad_70x70 + FIXED ( 3624000 1271000 ) W ;
    - IO_BOND_u_pad_rpt_data_5 bondpad_70x70 + FIXED ( 3624000 1385000 ) W ;
    - IO_BOND_u_pad_rpt_data_6 bondpad_70x70 + FIXED ( 3624000 1499000 ) W ;
    - IO_BOND_u_pad_rpt_data_7 bondpad_70x70 + FIXED ( 3624000 1613000 ) W ;
    - IO_BOND_u_pad_rpt_data_8 bondpad_70x70 + FIXED ( 3624000 2069000 ) W ;
    - IO_BOND_u_pad_rpt_data_9 bondpad_70x70 + FIXED ( 3624000 2183000 ) W ;
    - IO_BOND_u_pad_rpt_ready bondpad_70x70 + FIXED ( 2165000 3624000 ) FS ;
    - IO_BOND_u_pad_rpt_valid bondpad_70x70 + FIXED ( 3624000 1727000 ) W ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 1525000 3624000 ) FS ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 2737000 70000 ) N ;
    - IO_BOND_u_pad_spi_cs_n bondpad_70x70 + FIXED ( 1669000 70000 ) N ;
    - IO_BOND_u_pad_spi_mosi bondpad_70x70 + FIXED ( 2025000 70000 ) N ;
    - IO_BOND_u_pad_spi_sclk bondpad_70x70 + FIXED ( 1847000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 2915000 70000 ) N ;
    - IO_BOND_u_pad_vdd_e0 bondpad_70x70 + FIXED ( 3624000 473000 ) W ;
    - IO_BOND_u_pad_vdd_e1 bondpad_70x70 + FIXED ( 3624000 3209000 ) W ;
    - IO_BOND_u_pad_vdd_n0 bondpad_70x70 + FIXED ( 885000 3624000 ) FS ;
    - IO_BOND_u_pad_vdd_n1 bondpad_70x70 + FIXED ( 2485000 3624000 ) FS ;
    - IO_BOND_u_pad_vdd_s0 bondpad_70x70 + FIXED ( 601000 70000 ) N ;
    - IO_BOND_u_pad_vdd_s1 bondpad_70x70 + FIXED ( 3093000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w0 bondpad_70x70 + FIXED ( 70000 565000 ) FW ;
    - IO_BOND_u_pad_vdd_w1 bondpad_70x70 + FIXED ( 70000 3125000 ) FW ;
    - IO_BOND_u_pad_vss_e0 bondpad_70x70 + FIXED ( 3624000 359000 ) W ;
    - IO_BOND_u_pad_vss_e1 bondpad_70x70 + FIXED ( 3624000 3323000 ) W ;
    - IO_BOND_u_pad_vss_n0 bondpad_70x70 + FIXED ( 1205000 3624000 ) FS ;
    - IO_BOND_u_pad_vss_n1 bondpad_70x70 + FIXED ( 2805000 3624000 ) FS ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 423000 70000 ) N ;
    - IO_BOND_u_pad_vss_s1 bondpad_70x70 + FIXED ( 3271000 70000 ) N ;
    - IO_BOND_u_pad_vss_w0 bondpad_70x70 + FIXED ( 70000 405000 ) FW ;
    - IO_BOND_u_pad_vss_w1 bondpad_70x70 + FIXED ( 70000 3285000 ) FW ;
    - u_pad_bist_done sg13g2_IOPadOut16mA + FIXED ( 952000 140000 ) N ;
    - u_pad_bist_fail sg13g2_IOPadOut16mA + FIXED ( 1130000 140000 ) N ;
    - u_pad_bist_go sg13g2_IOPadIn + FIXED ( 774000 140000 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1840000 3444000 ) FS ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 3444000 1038000 ) W ;
    - u_pad_iovdd_e1 sg13g2_IOPadIOVdd + FIXED ( 3444000 2520000 ) W ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 560000 3444000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 1308000 140000 ) N ;
    - u_pad_iovdd_s1 sg13g2_IOPadIOVdd + FIXED ( 2376000 140000 ) N ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 1680000 ) FW ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 3444000 1152000 ) W ;
    - u_pad_iovss_e1 sg13g2_IOPadIOVss + FIXED ( 3444000 2634000 ) W ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 3120000 3444000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 1486000 140000 ) N ;
    - u_pad_iovss_s1 sg13g2_IOPadIOVss + FIXED ( 2554000 140000 ) N ;
    - u_pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 2000000 ) FW ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 3444000 1950000 ) W ;
    - u_pad_pix_clk sg13g2_IOPadIn + FIXED ( 140000 1840000 ) FW ;
    - u_pad_pix_data_0 sg13g2_IOPadIn + FIXED ( 140000 720000 ) FW ;
    - u_pad_pix_data_1 sg13g2_IOPadIn + FIXED ( 140000 880000 ) FW ;
    - u_pad_pix_data_2 sg13g2_IOPadIn + FIXED ( 140000 1040000 ) FW ;
    - u_pad_pix_data_3 sg13g2_IOPadIn + FIXED ( 140000 1200000 ) FW ;
    - u_pad_pix_data_4 sg13g2_IOPadIn + FIXED ( 140000 1360000 ) FW ;
    - u_pad_pix_data_5 sg13g2_IOPadIn + FIXED ( 140000 2320000 ) FW ;
    - u_pad_pix_data_6 sg13g2_IOPadIn + FIXED ( 140000 2480000 ) FW ;
    - u_pad_pix_data_7 sg13g2_IOPadIn + FIXED ( 140000 2640000 ) FW ;
    - u_pad_pix_data_8 sg13g2_IOPadIn + FIXED ( 140000 2800000 ) FW ;
    - u_pad_pix_data_9 sg13g2_IOPadIn + FIXED ( 140000 2960000 ) FW ;
    - u_pad_pix_frame_valid sg13g2_IOPadIn + FIXED ( 140000 2160000 ) FW ;
    - u_pad_pix_line_valid sg13g2_IOPadIn + FIXED ( 140000 1520000 ) FW ;
    - u_pad_rpt_clk sg13g2_IOPadIn + FIXED ( 3444000 1836000 ) W ;
    - u_pad_rpt_data_0 sg13g2_IOPadOut16mA + FIXED ( 3444000 582000 ) W ;
    - u_pad_rpt_data_1 sg13g2_IOPadOut16mA + FIXED ( 3444000 696000 ) W ;
    - u_pad_rpt_data_10 sg13g2_IOPadOut16mA + FIXED ( 3444000 2292000 ) W ;
    - u_pad_rpt_data_11 sg13g2_IOPadOut16mA + FIXED ( 3444000 2406000 ) W ;
    - u_pad_rpt_data_12 sg13g2_IOPadOut16mA + FIXED ( 3444000 2748000 ) W ;
    - u_pad_rpt_data_13 sg13g2_IOPadOut16mA + FIXED ( 3444000 2862000 ) W ;
    - u_pad_rpt_data_14 sg13g2_IOPadOut16mA + FIXED ( 3444000 2976000 ) W ;
    - u_pad_rpt_data_15 sg13g2_IOPadOut16mA + FIXED ( 3444000 3090000 ) W ;
    - u_pad_rpt_data_2 sg13g2_IOPadOut16mA + FIXED ( 3444000 810000 ) W ;
    - u_pad_rpt_data_3 sg13g2_IOPadOut16mA + FIXED ( 3444000 924000 ) W ;
    - u_pad_rpt_data_4 sg13g2_IOPadOut16mA + FIXED ( 3444000 1266000 ) W ;
    - u_pad_rpt_data_5 sg13g2_IOPadOut16mA + FIXED ( 3444000 1380000 ) W ;
    - u_pad_rpt_data_6 sg13g2_IOPadOut16mA + FIXED ( 3444000 1494000 ) W ;
    - u_pad_rpt_data_7 sg13g2_IOPadOut16mA + FIXED ( 3444000 1608000 ) W ;
    - u_pad_rpt_data_8 sg13g2_IOPadOut16mA + FIXED ( 3444000 2064000 ) W ;
    - u_pad_rpt_data_9 sg13g2_IOPadOut16mA + FIXED ( 3444000 2178000 ) W ;
    - u_pad_rpt_ready sg13g2_IOPadIn + FIXED ( 2160000 3444000 ) FS ;
    - u_pad_rpt_valid sg13g2_IOPadOut16mA + FIXED ( 3444000 1722000 ) W ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1520000 3444000 ) FS ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 2732000 140000 ) N ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 1664000 140000 ) N ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 2020000 140000 ) N ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 1842000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 2910000 140000 ) N ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 3444000 468000 ) W ;
    - u_pad_vdd_e1 sg13g2_IOPadVdd + FIXED ( 3444000 3204000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 880000 3444000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 2480000 3444000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 596000 140000 ) N ;
    - u_pad_vdd_s1 sg13g2_IOPadVdd + FIXED ( 3088000 140000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 560000 ) FW ;
    - u_pad_vdd_w1 sg13g2_IOPadVdd + FIXED ( 140000 3120000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 3444000 354000 ) W ;
    - u_pad_vss_e1 sg13g2_IOPadVss + FIXED ( 3444000 3318000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 1200000 3444000 ) FS ;
    - u_pad_vss_n1 sg13g2_IOPadVss + FIXED ( 2800000 3444000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 418000 140000 ) N ;
    - u_pad_vss_s1 sg13g2_IOPadVss + FIXED ( 3266000 140000 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 400000 ) FW ;
    - u_pad_vss_w1 sg13g2_IOPadVss + FIXED ( 140000 3280000 ) FW ;
END COMPONENTS

SPECIALNETS 47 ;
    - IOVDD ( PIN IOVDD ) ( IO_BOND_u_pad_iovdd_w0 pad ) ( IO_BOND_u_pad_iovdd_s1 pad ) ( IO_BOND_u_pad_iovdd_s0 pad ) ( IO_BOND_u_pad_iovdd_n0 pad ) ( IO_BOND_u_pad_iovdd_e1 pad ) ( IO_BOND_u_pad_iovdd_e0 pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( IO_BOND_u_pad_iovss_w0 pad ) ( IO_BOND_u_pad_iovss_s1 pad ) ( IO_BOND_u_pad_iovss_s0 pad ) ( IO_BOND_u_pad_iovss_n0 pad ) ( IO_BOND_u_pad_iovss_e1 pad ) ( IO_BOND_u_pad_iovss_e0 pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( IO_BOND_u_pad_vdd_w1 pad ) ( IO_BOND_u_pad_vdd_w0 pad ) ( IO_BOND_u_pad_vdd_s1 pad ) ( IO_BOND_u_pad_vdd_s0 pad ) ( IO_BOND_u_pad_vdd_n1 pad ) ( IO_BOND_u_pad_vdd_n0 pad ) ( IO_BOND_u_pad_vdd_e1 pad ) ( IO_BOND_u_pad_vdd_e0 pad ) + USE POWER ;
    - VSS ( PIN VSS ) ( IO_BOND_u_pad_vss_w1 pad ) ( IO_BOND_u_pad_vss_w0 pad ) ( IO_BOND_u_pad_vss_s1 pad ) ( IO_BOND_u_pad_vss_s0 pad ) ( IO_BOND_u_pad_vss_n1 pad ) ( IO_BOND_u_pad_vss_n0 pad ) ( IO_BOND_u_pad_vss_e1 pad ) ( IO_BOND_u_pad_vss_e0 pad ) + USE GROUND ;
    - bist_done ( PIN bist_done ) ( IO_BOND_u_pad_bist_done pad ) ( u_pad_bist_done pad ) + USE SIGNAL ;
    - bist_fail ( PIN bist_fail ) ( IO_BOND_u_pad_bist_fail pad ) ( u_pad_bist_fail pad ) + USE SIGNAL ;
    - bist_go ( PIN bist_go ) ( IO_BOND_u_pad_bist_go pad ) ( u_pad_bist_go pad ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( IO_BOND_u_pad_core_clk pad ) ( u_pad_core_clk pad ) + USE SIGNAL ;
    - irq ( PIN irq ) ( IO_BOND_u_pad_irq pad ) ( u_pad_irq pad ) + USE SIGNAL ;
    - pix_clk ( PIN pix_clk ) ( IO_BOND_u_pad_pix_clk pad ) ( u_pad_pix_clk pad ) + USE SIGNAL ;
    - pix_data[0] ( PIN pix_data[0] ) ( IO_BOND_u_pad_pix_data_0 pad ) ( u_pad_pix_data_0 pad ) + USE SIGNAL ;
    - pix_data[1] ( PIN pix_data[1] ) ( IO_BOND_u_pad_pix_data_1 pad ) ( u_pad_pix_data_1 pad ) + USE SIGNAL ;
    - pix_data[2] ( PIN pix_data[2] ) ( IO_BOND_u_pad_pix_data_2 pad ) ( u_pad_pix_data_2 pad ) + USE SIGNAL ;
    - pix_data[3] ( PIN pix_data[3] ) ( IO_BOND_u_pad_pix_data_3 pad ) ( u_pad_pix_data_3 pad ) + USE SIGNAL ;
    - pix_data[4] ( PIN pix_data[4] ) ( IO_BOND_u_pad_pix_data_4 pad ) ( u_pad_pix_data_4 pad ) + USE SIGNAL ;
    - pix_data[5] ( PIN pix_data[5] ) ( IO_BOND_u_pad_pix_data_5 pad ) ( u_pad_pix_data_5 pad ) + USE SIGNAL ;
    - pix_data[6] ( PIN pix_data[6] ) ( IO_BOND_u_pad_pix_data_6 pad ) ( u_pad_pix_data_6 pad ) + USE SIGNAL ;
    - pix_data[7] ( PIN pix_data[7] ) ( IO_BOND_u_pad_pix_data_7 pad ) ( u_pad_pix_data_7 pad ) + USE SIGNAL ;
    - pix_data[8] ( PIN pix_data[8] ) ( IO_BOND_u_pad_pix_data_8 pad ) ( u_pad_pix_data_8 pad ) + USE SIGNAL ;
    - pix_data[9] ( PIN pix_data[9] ) ( IO_BOND_u_pad_pix_data_9 pad ) ( u_pad_pix_data_9 pad ) + USE SIGNAL ;
    - pix_frame_valid ( PIN pix_frame_valid ) ( IO_BOND_u_pad_pix_frame_valid pad ) ( u_pad_pix_frame_valid pad ) + USE SIGNAL ;
    - pix_line_valid ( PIN pix_line_valid ) ( IO_BOND_u_pad_pix_line_valid pad ) ( u_pad_pix_line_valid pad ) + USE SIGNAL ;
    - rpt_clk ( PIN rpt_clk ) ( IO_BOND_u_pad_rpt_clk pad ) ( u_pad_rpt_clk pad ) + USE SIGNAL ;
    - rpt_data[0] ( PIN rpt_data[0] ) ( IO_BOND_u_pad_rpt_data_0 pad ) ( u_pad_rpt_data_0 pad ) + USE SIGNAL ;
    - rpt_data[10] ( PIN rpt_data[10] ) ( IO_BOND_u_pad_rpt_data_10 pad ) ( u_pad_rpt_data_10 pad ) + USE SIGNAL ;
    - rpt_data[11] ( PIN rpt_data[11] ) ( IO_BOND_u_pad_rpt_data_11 pad ) ( u_pad_rpt_data_11 pad ) + USE SIGNAL ;
    - rpt_data[12] ( PIN rpt_data[12] ) ( IO_BOND_u_pad_rpt_data_12 pad ) ( u_pad_rpt_data_12 pad ) + USE SIGNAL ;
    - rpt_data[13] ( PIN rpt_data[13] ) ( IO_BOND_u_pad_rpt_data_13 pad ) ( u_pad_rpt_data_13 pad ) + USE SIGNAL ;
    - rpt_data[14] ( PIN rpt_data[14] ) ( IO_BOND_u_pad_rpt_data_14 pad ) ( u_pad_rpt_data_14 pad ) + USE SIGNAL ;
    - rpt_data[15] ( PIN rpt_data[15] ) ( IO_BOND_u_pad_rpt_data_15 pad ) ( u_pad_rpt_data_15 pad ) + USE SIGNAL ;
    - rpt_data[1] ( PIN rpt_data[1] ) ( IO_BOND_u_pad_rpt_data_1 pad ) ( u_pad_rpt_data_1 pad ) + USE SIGNAL ;
    - rpt_data[2] ( PIN rpt_data[2] ) ( IO_BOND_u_pad_rpt_data_2 pad ) ( u_pad_rpt_data_2 pad ) + USE SIGNAL ;
    - rpt_data[3] ( PIN rpt_data[3] ) ( IO_BOND_u_pad_rpt_data_3 pad ) ( u_pad_rpt_data_3 pad ) + USE SIGNAL ;
    - rpt_data[4] ( PIN rpt_data[4] ) ( IO_BOND_u_pad_rpt_data_4 pad ) ( u_pad_rpt_data_4 pad ) + USE SIGNAL ;
    - rpt_data[5] ( PIN rpt_data[5] ) ( IO_BOND_u_pad_rpt_data_5 pad ) ( u_pad_rpt_data_5 pad ) + USE SIGNAL ;
    - rpt_data[6] ( PIN rpt_data[6] ) ( IO_BOND_u_pad_rpt_data_6 pad ) ( u_pad_rpt_data_6 pad ) + USE SIGNAL ;
    - rpt_data[7] ( PIN rpt_data[7] ) ( IO_BOND_u_pad_rpt_data_7 pad ) ( u_pad_rpt_data_7 pad ) + USE SIGNAL ;
    - rpt_data[8] ( PIN rpt_data[8] ) ( IO_BOND_u_pad_rpt_data_8 pad ) ( u_pad_rpt_data_8 pad ) + USE SIGNAL ;
    - rpt_data[9] ( PIN rpt_data[9] ) ( IO_BOND_u_pad_rpt_data_9 pad ) ( u_pad_rpt_data_9 pad ) + USE SIGNAL ;
    - rpt_ready ( PIN rpt_ready ) ( IO_BOND_u_pad_rpt_ready pad ) ( u_pad_rpt_ready pad ) + USE SIGNAL ;
    - rpt_valid ( PIN rpt_valid ) ( IO_BOND_u_pad_rpt_valid pad ) ( u_pad_rpt_valid pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( IO_BOND_u_pad_rst_n pad ) ( u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( IO_BOND_u_pad_scan_en pad ) ( u_pad_scan_en pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( IO_BOND_u_pad_spi_cs_n pad ) ( u_pad_spi_cs_n pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( IO_BOND_u_pad_spi_mosi pad ) ( u_pad_spi_mosi pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( IO_BOND_u_pad_spi_sclk pad ) ( u_pad_spi_sclk pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( IO_BOND_u_pad_test_mode pad ) ( u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS

END DESIGN
