// ============================================================================
// pipestone.sv  Chip top: pad ring and core
// ============================================================================

module pipestone (
    input         core_clk,
    input         rst_n,
    output        irq,
    input         pix_clk,
    input [9:0]   pix_data,
    input         pix_line_valid,
    input         pix_frame_valid,
    input         rpt_clk,
    output [15:0] rpt_data,
    output        rpt_valid,
    input         rpt_ready,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    input         scan_en,
    input         test_mode,
    input         bist_go,
    output        bist_done,
    output        bist_fail
);

    // Core-side pad nets
    logic         core_clk_core;
    logic         rst_n_core;
    logic         irq_core;
    logic         pix_clk_core;
    logic [9:0]   pix_data_core;
    logic         pix_line_valid_core;
    logic         pix_frame_valid_core;
    logic         rpt_clk_core;
    logic [15:0]  rpt_data_core;
    logic         rpt_valid_core;
    logic         rpt_ready_core;
    logic         spi_sclk_core;
    logic         spi_cs_n_core;
    logic         spi_mosi_core;
    logic         spi_miso_core;
    logic         scan_en_core;
    logic         test_mode_core;
    logic         bist_go_core;
    logic         bist_done_core;
    logic         bist_fail_core;

    // North: core clock, reset, interrupt
    sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

    // West: pixel port
    sg13g2_IOPadIn u_pad_pix_clk (.pad(pix_clk), .p2c(pix_clk_core));
    sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pix_data[0]), .p2c(pix_data_core[0]));
    sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pix_data[1]), .p2c(pix_data_core[1]));
    sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pix_data[2]), .p2c(pix_data_core[2]));
    sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pix_data[3]), .p2c(pix_data_core[3]));
    sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pix_data[4]), .p2c(pix_data_core[4]));
    sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pix_data[5]), .p2c(pix_data_core[5]));
    sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pix_data[6]), .p2c(pix_data_core[6]));
    sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pix_data[7]), .p2c(pix_data_core[7]));
    sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pix_data[8]), .p2c(pix_data_core[8]));
    sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pix_data[9]), .p2c(pix_data_core[9]));
    sg13g2_IOPadIn u_pad_pix_line_valid (.pad(pix_line_valid), .p2c(pix_line_valid_core));
    sg13g2_IOPadIn u_pad_pix_frame_valid (.pad(pix_frame_valid), .p2c(pix_frame_valid_core));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

    // East: report port
    sg13g2_IOPadIn u_pad_rpt_clk (.pad(rpt_clk), .p2c(rpt_clk_core));
    sg13g2_IOPadOut16mA u_pad_rpt_data_0 (.pad(rpt_data[0]), .c2p(rpt_data_core[0]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_1 (.pad(rpt_data[1]), .c2p(rpt_data_core[1]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_2 (.pad(rpt_data[2]), .c2p(rpt_data_core[2]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_3 (.pad(rpt_data[3]), .c2p(rpt_data_core[3]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_4 (.pad(rpt_data[4]), .c2p(rpt_data_core[4]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_5 (.pad(rpt_data[5]), .c2p(rpt_data_core[5]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_6 (.pad(rpt_data[6]), .c2p(rpt_data_core[6]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_7 (.pad(rpt_data[7]), .c2p(rpt_data_core[7]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_8 (.pad(rpt_data[8]), .c2p(rpt_data_core[8]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_9 (.pad(rpt_data[9]), .c2p(rpt_data_core[9]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_10 (.pad(rpt_data[10]), .c2p(rpt_data_core[10]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_11 (.pad(rpt_data[11]), .c2p(rpt_data_core[11]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_12 (.pad(rpt_data[12]), .c2p(rpt_data_core[12]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_13 (.pad(rpt_data[13]), .c2p(rpt_data_core[13]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_14 (.pad(rpt_data[14]), .c2p(rpt_data_core[14]));
    sg13g2_IOPadOut16mA u_pad_rpt_data_15 (.pad(rpt_data[15]), .c2p(rpt_data_core[15]));
    sg13g2_IOPadOut16mA u_pad_rpt_valid (.pad(rpt_valid), .c2p(rpt_valid_core));
    sg13g2_IOPadIn u_pad_rpt_ready (.pad(rpt_ready), .p2c(rpt_ready_core));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

    // South: SPI and test
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadIn u_pad_bist_go (.pad(bist_go), .p2c(bist_go_core));
    sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
    sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

    // Core
    pipestone_core u_core (
        .core_clk          (core_clk_core),
        .rst_n             (rst_n_core),
        .irq               (irq_core),
        .pix_clk           (pix_clk_core),
        .pix_data          (pix_data_core),
        .pix_line_valid    (pix_line_valid_core),
        .pix_frame_valid   (pix_frame_valid_core),
        .rpt_clk           (rpt_clk_core),
        .rpt_data          (rpt_data_core),
        .rpt_valid         (rpt_valid_core),
        .rpt_ready         (rpt_ready_core),
        .spi_sclk          (spi_sclk_core),
        .spi_cs_n          (spi_cs_n_core),
        .spi_mosi          (spi_mosi_core),
        .spi_miso          (spi_miso_core),
        .scan_en           (scan_en_core),
        .test_mode         (test_mode_core),
        .bist_go           (bist_go_core),
        .bist_done         (bist_done_core),
        .bist_fail         (bist_fail_core)
    );

endmodule
