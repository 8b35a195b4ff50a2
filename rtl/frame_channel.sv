// ============================================================================
// frame_channel.sv  Bank K of both frame stores
// ============================================================================

module frame_channel #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        prev_store,
    input  logic        bist_active,

    // Front-end writes
    input  logic        wr_en,
    input  logic        wr_store,
    input  logic [1:0]  wr_bank,
    input  logic [10:0] wr_addr,
    input  logic [63:0] wr_data,

    // Warp reads (previous store)
    input  logic        warp_rd_en,
    input  logic [10:0] warp_rd_addr,
    output logic [63:0] warp_rd_data,

    // Correlator reads (current store)
    input  logic        corr_rd_en,
    input  logic [10:0] corr_rd_addr,
    output logic [63:0] corr_rd_data,

    // Memory BIST
    input  logic        bist_clear,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic        bist_data,
    output logic        bist_fail_s0,
    output logic        bist_fail_s1
);

    logic        write_here;
    logic        write_s0;
    logic        write_s1;
    logic        read_s0;
    logic        read_s1;
    logic [10:0] read_addr_s0;
    logic [10:0] read_addr_s1;

    logic        men_s0;
    logic        wen_s0;
    logic        ren_s0;
    logic [10:0] addr_s0;
    logic [63:0] dout_q_s0;
    logic        men_s1;
    logic        wen_s1;
    logic        ren_s1;
    logic [10:0] addr_s1;
    logic [63:0] dout_q_s1;

    logic        bist_en_s0;
    logic        bist_men_s0;
    logic        bist_wen_s0;
    logic        bist_ren_s0;
    logic [10:0] bist_addr_s0;
    logic [63:0] bist_din_s0;
    logic        bist_en_s1;
    logic        bist_men_s1;
    logic        bist_wen_s1;
    logic        bist_ren_s1;
    logic [10:0] bist_addr_s1;
    logic [63:0] bist_din_s1;

    logic        read_1_q;
    logic        read_2_q;
    logic        swap_clk;

    // ------------------------------------------------------------------------
    // E1 address select
    // ------------------------------------------------------------------------
    // The previous store serves the warp engine and the current store the correlator
    assign write_here   = wr_en & (wr_bank == BANK);
    assign write_s0     = write_here & ~wr_store;
    assign write_s1     = write_here & wr_store;
    assign read_s0      = prev_store ? corr_rd_en : warp_rd_en;
    assign read_s1      = prev_store ? warp_rd_en : corr_rd_en;
    assign read_addr_s0 = prev_store ? corr_rd_addr : warp_rd_addr;
    assign read_addr_s1 = prev_store ? warp_rd_addr : corr_rd_addr;

    assign men_s0  = ~bist_active & (write_s0 | read_s0);
    assign wen_s0  = write_s0;
    assign ren_s0  = ~write_s0;
    assign addr_s0 = write_s0 ? wr_addr : read_addr_s0;

    assign men_s1  = ~bist_active & (write_s1 | read_s1);
    assign wen_s1  = write_s1;
    assign ren_s1  = ~write_s1;
    assign addr_s1 = write_s1 ? wr_addr : read_addr_s1;

    // ------------------------------------------------------------------------
    // Banks with E2 capture
    // ------------------------------------------------------------------------
    sram_2048x64 u_bank_s0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men_s0),
        .wen       (wen_s0),
        .ren       (ren_s0),
        .addr      (addr_s0),
        .din       (wr_data),
        .dout_q    (dout_q_s0),
        .bist_en   (bist_en_s0),
        .bist_men  (bist_men_s0),
        .bist_wen  (bist_wen_s0),
        .bist_ren  (bist_ren_s0),
        .bist_addr (bist_addr_s0),
        .bist_din  (bist_din_s0)
    );

    sram_2048x64 u_bank_s1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men_s1),
        .wen       (wen_s1),
        .ren       (ren_s1),
        .addr      (addr_s1),
        .din       (wr_data),
        .dout_q    (dout_q_s1),
        .bist_en   (bist_en_s1),
        .bist_men  (bist_men_s1),
        .bist_wen  (bist_wen_s1),
        .bist_ren  (bist_ren_s1),
        .bist_addr (bist_addr_s1),
        .bist_din  (bist_din_s1)
    );

    // ------------------------------------------------------------------------
    // E3 swap registers
    // ------------------------------------------------------------------------
    // Clocked only in the cycle after a read reaches the capture registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_1_q <= 1'b0;
            read_2_q <= 1'b0;
        end else begin
            read_1_q <= warp_rd_en | corr_rd_en;
            read_2_q <= read_1_q;
        end
    end

    clock_gate u_swap_gate (
        .clk       (clk),
        .enable    (read_2_q),
        .test_mode (test_mode),
        .gclk      (swap_clk)
    );

    always_ff @(posedge swap_clk) begin
        warp_rd_data <= prev_store ? dout_q_s1 : dout_q_s0;
        corr_rd_data <= prev_store ? dout_q_s0 : dout_q_s1;
    end

    // ------------------------------------------------------------------------
    // BIST collars
    // ------------------------------------------------------------------------
    bist_collar #(
        .ADDR_W (11),
        .DATA_W (64),
        .DEPTH  (2048)
    ) u_collar_s0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .sram_bist_en   (bist_en_s0),
        .sram_bist_men  (bist_men_s0),
        .sram_bist_wen  (bist_wen_s0),
        .sram_bist_ren  (bist_ren_s0),
        .sram_bist_addr (bist_addr_s0),
        .sram_bist_din  (bist_din_s0),
        .sram_dout_q    (dout_q_s0),
        .fail           (bist_fail_s0)
    );

    bist_collar #(
        .ADDR_W (11),
        .DATA_W (64),
        .DEPTH  (2048)
    ) u_collar_s1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .sram_bist_en   (bist_en_s1),
        .sram_bist_men  (bist_men_s1),
        .sram_bist_wen  (bist_wen_s1),
        .sram_bist_ren  (bist_ren_s1),
        .sram_bist_addr (bist_addr_s1),
        .sram_bist_din  (bist_din_s1),
        .sram_dout_q    (dout_q_s1),
        .fail           (bist_fail_s1)
    );

endmodule
