// ============================================================================
// xreset_bad.v  Chip pins with the bist_fail flop left without reset
// ============================================================================

module pipestone(core_clk, rst_n, irq, pix_clk, pix_data, pix_line_valid, pix_frame_valid, rpt_clk, rpt_data, rpt_valid, rpt_ready, spi_sclk, spi_cs_n, spi_mosi, spi_miso, scan_en, test_mode, bist_go, bist_done, bist_fail);
  input core_clk;
  input rst_n;
  output irq;
  input pix_clk;
  input [9:0] pix_data;
  input pix_line_valid;
  input pix_frame_valid;
  input rpt_clk;
  output [15:0] rpt_data;
  output rpt_valid;
  input rpt_ready;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input scan_en;
  input test_mode;
  input bist_go;
  output bist_done;
  output bist_fail;
  wire high;
  wire low;

  sg13g2_tiehi tie_high (
    .L_HI(high)
  );
  sg13g2_tielo tie_low (
    .L_LO(low)
  );

  sg13g2_dfrbp_1 irq_reg (
    .CLK(core_clk),
    .D(low),
    .Q(irq),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbp_1 bist_done_reg (
    .CLK(core_clk),
    .D(low),
    .Q(bist_done),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbp_1 bist_fail_reg (
    .CLK(core_clk),
    .D(bist_fail),
    .Q(bist_fail),
    .RESET_B(high)
  );
  sg13g2_dfrbp_1 rpt_valid_reg (
    .CLK(rpt_clk),
    .D(low),
    .Q(rpt_valid),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbp_1 spi_miso_reg (
    .CLK(spi_sclk),
    .D(low),
    .Q(spi_miso),
    .RESET_B(rst_n)
  );

  assign rpt_data = {16{low}};
endmodule
