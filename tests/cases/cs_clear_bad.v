// ============================================================================
// cs_clear_bad.v  spi_cs_n clear paths into held registers
// ============================================================================

module cs_clear_case (
    input  spi_sclk,
    input  spi_cs_n,
    input  spi_mosi,
    input  rst_n,
    output wdata,
    output toggle
);

    wire transfer_rst_n, count, count_n, shift, wdata_next, toggle_next;
    wire [2:0] delayed;

    // Transfer clear, bit counter and shift register
    sg13g2_nor2b_1 u_transfer_clear (.A (spi_cs_n), .B_N (rst_n), .Y (transfer_rst_n));
    sg13g2_dfrbp_1 u_count (.CLK (spi_sclk), .D (count_n), .RESET_B (transfer_rst_n),
                            .Q (count), .Q_N (count_n));
    sg13g2_dfrbp_1 u_shift (.CLK (spi_sclk), .D (spi_mosi), .RESET_B (transfer_rst_n),
                            .Q (shift));

    // Held registers clocked behind three delay cells, far later than the
    // clear reaches their data pins
    sg13g2_dlygate4sd3_1 u_clock_delay_0 (.A (spi_sclk), .X (delayed[0]));
    sg13g2_dlygate4sd3_1 u_clock_delay_1 (.A (delayed[0]), .X (delayed[1]));
    sg13g2_dlygate4sd3_1 u_clock_delay_2 (.A (delayed[1]), .X (delayed[2]));

    sg13g2_mux2_1  u_wdata_mux (.A0 (wdata), .A1 (shift), .S (count), .X (wdata_next));
    sg13g2_dfrbp_1 u_wdata (.CLK (delayed[2]), .D (wdata_next), .RESET_B (rst_n), .Q (wdata));
    sg13g2_xor2_1  u_toggle_xor (.A (toggle), .B (count), .X (toggle_next));
    sg13g2_dfrbp_1 u_toggle (.CLK (delayed[2]), .D (toggle_next), .RESET_B (rst_n), .Q (toggle));

endmodule

module cs_clear_control_case (
    input  spi_sclk,
    input  spi_cs_n,
    input  spi_mosi,
    input  rst_n,
    output wdata,
    output toggle
);

    wire transfer_rst_n, count, count_n, shift, wdata_next, toggle_next;

    // Transfer clear, bit counter and shift register
    sg13g2_nor2b_1 u_transfer_clear (.A (spi_cs_n), .B_N (rst_n), .Y (transfer_rst_n));
    sg13g2_dfrbp_1 u_count (.CLK (spi_sclk), .D (count_n), .RESET_B (transfer_rst_n),
                            .Q (count), .Q_N (count_n));
    sg13g2_dfrbp_1 u_shift (.CLK (spi_sclk), .D (spi_mosi), .RESET_B (transfer_rst_n),
                            .Q (shift));

    // Held registers on the same clock net
    sg13g2_mux2_1  u_wdata_mux (.A0 (wdata), .A1 (shift), .S (count), .X (wdata_next));
    sg13g2_dfrbp_1 u_wdata (.CLK (spi_sclk), .D (wdata_next), .RESET_B (rst_n), .Q (wdata));
    sg13g2_xor2_1  u_toggle_xor (.A (toggle), .B (count), .X (toggle_next));
    sg13g2_dfrbp_1 u_toggle (.CLK (spi_sclk), .D (toggle_next), .RESET_B (rst_n), .Q (toggle));

endmodule

module cs_clear_unreached_case (
    input  spi_sclk,
    input  spi_cs_n,
    input  spi_mosi,
    input  rst_n,
    output count,
    output wdata
);

    wire transfer_rst_n, count_n;

    // The cleared counter drives only a port
    sg13g2_nor2b_1 u_transfer_clear (.A (spi_cs_n), .B_N (rst_n), .Y (transfer_rst_n));
    sg13g2_dfrbp_1 u_count (.CLK (spi_sclk), .D (count_n), .RESET_B (transfer_rst_n),
                            .Q (count), .Q_N (count_n));

    sg13g2_dfrbp_1 u_wdata (.CLK (spi_sclk), .D (spi_mosi), .RESET_B (rst_n), .Q (wdata));

endmodule
