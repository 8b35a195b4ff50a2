// ============================================================================
// sram_2p_256x16.sv  256 x 16 two-port SRAM with read capture
// ============================================================================

module sram_2p_256x16 (
    input  logic        clk,
    input  logic        rst_n,

    // Port A writes
    input  logic        a_men,
    input  logic        a_wen,
    input  logic [7:0]  a_addr,
    input  logic [15:0] a_din,

    // Port B reads
    input  logic        b_men,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    output logic [15:0] b_dout_q,

    // BIST writes on port A, reads on port B
    input  logic        a_bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic [7:0]  a_bist_addr,
    input  logic [15:0] a_bist_din,
    input  logic        b_bist_en,
    input  logic        b_bist_men,
    input  logic        b_bist_ren,
    input  logic [7:0]  b_bist_addr
);

    logic [15:0] b_dout;

    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        /* verilator lint_off PINCONNECTEMPTY */
        .A_DOUT      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (a_bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   ({16{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (16'h0000),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (b_bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (16'h0000),
        .B_BIST_BM   ({16{1'b1}})
    );

    // Read capture at the macro pins
    always_ff @(posedge clk) begin
        b_dout_q <= b_dout;
    end

    // ------------------------------------------------------------------------
    // Quiet cycles around every BIST_EN change
    // ------------------------------------------------------------------------
    logic a_bist_en_q;
    logic a_men_q;
    logic a_bist_men_q;
    logic b_bist_en_q;
    logic b_men_q;
    logic b_bist_men_q;
    logic reset_seen_q;

    // rst_n clears the collar register that drives BIST_EN at once, which the
    // interface allows. An edge with rst_n low, or whose previous sample lies
    // in or across a reset, is not checked, so only the changes made by the
    // logic are.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen_q <= 1'b1;
        end else begin
            reset_seen_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        a_bist_en_q  <= a_bist_en;
        a_men_q      <= a_men;
        a_bist_men_q <= a_bist_men;
        b_bist_en_q  <= b_bist_en;
        b_men_q      <= b_men;
        b_bist_men_q <= b_bist_men;
        if (rst_n && !reset_seen_q && (a_bist_en != a_bist_en_q)) begin
            assert (!a_men && !a_bist_men && !a_men_q && !a_bist_men_q)
            else $error("sram_2p_256x16: port A enabled next to a BIST_EN change");
        end
        if (rst_n && !reset_seen_q && (b_bist_en != b_bist_en_q)) begin
            assert (!b_men && !b_bist_men && !b_men_q && !b_bist_men_q)
            else $error("sram_2p_256x16: port B enabled next to a BIST_EN change");
        end
    end

endmodule
