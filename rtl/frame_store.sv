// ============================================================================
// frame_store.sv  Two frame stores of four banks
// ============================================================================

module frame_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             prev_store,
    input  logic             bist_active,

    // Front-end writes
    input  logic             wr_en,
    input  logic             wr_store,
    input  logic [1:0]       wr_bank,
    input  logic [10:0]      wr_addr,
    input  logic [63:0]      wr_data,

    // Warp reads (previous store)
    input  logic [3:0]       warp_rd_en,
    input  logic [3:0][10:0] warp_rd_addr,
    output logic [3:0][63:0] warp_rd_data,

    // Correlator reads (current store)
    input  logic [3:0]       corr_rd_en,
    input  logic [3:0][10:0] corr_rd_addr,
    output logic [3:0][63:0] corr_rd_data,

    // Memory BIST
    input  logic             bist_clear,
    input  logic             bist_en,
    input  logic             bist_men,
    input  logic             bist_wen,
    input  logic             bist_ren,
    input  logic [10:0]      bist_addr,
    input  logic             bist_data,
    output logic [7:0]       bist_fail
);

    frame_channel #(
        .BANK (2'd0)
    ) u_channel_0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .prev_store   (prev_store),
        .bist_active  (bist_active),
        .wr_en        (wr_en),
        .wr_store     (wr_store),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .warp_rd_en   (warp_rd_en[0]),
        .warp_rd_addr (warp_rd_addr[0]),
        .warp_rd_data (warp_rd_data[0]),
        .corr_rd_en   (corr_rd_en[0]),
        .corr_rd_addr (corr_rd_addr[0]),
        .corr_rd_data (corr_rd_data[0]),
        .bist_clear   (bist_clear),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_fail_s0 (bist_fail[0]),
        .bist_fail_s1 (bist_fail[4])
    );

    frame_channel #(
        .BANK (2'd1)
    ) u_channel_1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .prev_store   (prev_store),
        .bist_active  (bist_active),
        .wr_en        (wr_en),
        .wr_store     (wr_store),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .warp_rd_en   (warp_rd_en[1]),
        .warp_rd_addr (warp_rd_addr[1]),
        .warp_rd_data (warp_rd_data[1]),
        .corr_rd_en   (corr_rd_en[1]),
        .corr_rd_addr (corr_rd_addr[1]),
        .corr_rd_data (corr_rd_data[1]),
        .bist_clear   (bist_clear),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_fail_s0 (bist_fail[1]),
        .bist_fail_s1 (bist_fail[5])
    );

    frame_channel #(
        .BANK (2'd2)
    ) u_channel_2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .prev_store   (prev_store),
        .bist_active  (bist_active),
        .wr_en        (wr_en),
        .wr_store     (wr_store),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .warp_rd_en   (warp_rd_en[2]),
        .warp_rd_addr (warp_rd_addr[2]),
        .warp_rd_data (warp_rd_data[2]),
        .corr_rd_en   (corr_rd_en[2]),
        .corr_rd_addr (corr_rd_addr[2]),
        .corr_rd_data (corr_rd_data[2]),
        .bist_clear   (bist_clear),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_fail_s0 (bist_fail[2]),
        .bist_fail_s1 (bist_fail[6])
    );

    frame_channel #(
        .BANK (2'd3)
    ) u_channel_3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .prev_store   (prev_store),
        .bist_active  (bist_active),
        .wr_en        (wr_en),
        .wr_store     (wr_store),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .warp_rd_en   (warp_rd_en[3]),
        .warp_rd_addr (warp_rd_addr[3]),
        .warp_rd_data (warp_rd_data[3]),
        .corr_rd_en   (corr_rd_en[3]),
        .corr_rd_addr (corr_rd_addr[3]),
        .corr_rd_data (corr_rd_data[3]),
        .bist_clear   (bist_clear),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_fail_s0 (bist_fail[3]),
        .bist_fail_s1 (bist_fail[7])
    );

endmodule
