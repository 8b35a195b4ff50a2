// ============================================================================
// template_buffer.sv  Two-port template memory with BIST collar
// ============================================================================

module template_buffer (
    input  logic        clk,
    input  logic        rst_n,

    // Warp engine writes
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [15:0] wr_data,

    // Correlator reads
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [15:0] rd_data,

    // BIST bus
    input  logic        bist_clear,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic        bist_data,
    output logic        bist_fail
);

    logic        sram_bist_en;
    logic        sram_bist_men;
    logic        sram_bist_wen;
    logic        sram_bist_ren;
    logic [7:0]  sram_bist_addr;
    logic [15:0] sram_bist_din;

    bist_collar #(
        .ADDR_W (8),
        .DATA_W (16),
        .DEPTH  (256)
    ) u_bist_collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .sram_bist_en   (sram_bist_en),
        .sram_bist_men  (sram_bist_men),
        .sram_bist_wen  (sram_bist_wen),
        .sram_bist_ren  (sram_bist_ren),
        .sram_bist_addr (sram_bist_addr),
        .sram_bist_din  (sram_bist_din),
        .sram_dout_q    (rd_data),
        .fail           (bist_fail)
    );

    // The warp engine and the correlator register their requests, so the
    // macro pins are driven directly. BIST writes use port A, reads port B.
    sram_2p_256x16 u_sram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (wr_en),
        .a_wen       (wr_en),
        .a_addr      (wr_addr),
        .a_din       (wr_data),
        .b_men       (rd_en),
        .b_ren       (rd_en),
        .b_addr      (rd_addr),
        .b_dout_q    (rd_data),
        .a_bist_en   (sram_bist_en),
        .a_bist_men  (sram_bist_men & sram_bist_wen),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .b_bist_en   (sram_bist_en),
        .b_bist_men  (sram_bist_men & sram_bist_ren),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr)
    );

endmodule
