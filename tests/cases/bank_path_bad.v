// ============================================================================
// bank_path_bad.v  Frame-bank read paths that break the capture rules
// ============================================================================

module bank_path_case (
    input  clk,
    input  rst_n,
    input  sel,
    output [3:0] q
);

    wire [63:0] dout;
    wire        gated;
    wire        buffered;
    wire        inverted;
    wire        through_one;
    wire        through_two;

    RM_IHPSG13_1P_2048x64_c2_bm_bist \u_core.u_frame_store.u_channel_0.u_bank_s0.u_macro  (
        .A_CLK (clk),
        .A_DOUT (dout)
    );

    // Bit 0: a NAND gate between the pin and the capture flop
    sg13g2_nand2_1 u_gate (.A (dout[0]), .B (sel), .Y (gated));
    sg13g2_sdfrbp_1 u_capture_0 (.CLK (clk), .D (gated), .RESET_B (rst_n), .Q (q[0]));

    // Bit 1: one buffer, as the rule allows
    sg13g2_buf_2 u_buffer (.A (dout[1]), .X (buffered));
    sg13g2_sdfrbp_1 u_capture_1 (.CLK (clk), .D (buffered), .RESET_B (rst_n), .Q (q[1]));

    // Bit 2: a single inverter
    sg13g2_inv_1 u_inverter (.A (dout[2]), .Y (inverted));
    sg13g2_sdfrbp_1 u_capture_2 (.CLK (clk), .D (inverted), .RESET_B (rst_n), .Q (q[2]));

    // Bit 3: an inverter pair, which is not a buffer either
    sg13g2_inv_1 u_pair_0 (.A (dout[3]), .Y (through_one));
    sg13g2_inv_1 u_pair_1 (.A (through_one), .Y (through_two));
    sg13g2_sdfrbp_1 u_capture_3 (.CLK (clk), .D (through_two), .RESET_B (rst_n), .Q (q[3]));

endmodule
