// ============================================================================
// sram_64x64.sv  64 x 64 single-port SRAM with read capture
// ============================================================================

module sram_64x64 (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         men,
    input  logic         wen,
    input  logic         ren,
    input  logic [5:0]   addr,
    input  logic [63:0]  din,
    output logic [63:0]  dout_q,

    input  logic         bist_en,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [5:0]   bist_addr,
    input  logic [63:0]  bist_din
);

    logic [63:0] dout;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Read capture at the macro pins
    always_ff @(posedge clk) begin
        dout_q <= dout;
    end

    // ------------------------------------------------------------------------
    // Quiet cycles around every A_BIST_EN change
    // ------------------------------------------------------------------------
    logic bist_en_q;
    logic men_q;
    logic bist_men_q;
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
        bist_en_q  <= bist_en;
        men_q      <= men;
        bist_men_q <= bist_men;
        if (rst_n && !reset_seen_q && (bist_en != bist_en_q)) begin
            assert (!men && !bist_men && !men_q && !bist_men_q)
            else $error("sram_64x64: memory enabled next to a BIST_EN change");
        end
    end

endmodule
