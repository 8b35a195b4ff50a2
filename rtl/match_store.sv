// ============================================================================
// match_store.sv  Match record memory, one write and one read port
// ============================================================================

module match_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        wr_en,
    input  logic [5:0]  wr_addr,
    input  logic [63:0] wr_data,

    input  logic        rd_req,
    input  logic [5:0]  rd_addr,
    output logic        rd_valid,
    output logic [63:0] rd_data,

    input  logic        bist_clear,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic        bist_data,
    output logic        bist_fail
);

    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [5:0]  addr_q;
    logic [63:0] din_q;
    logic        read_wait_q;
    logic [5:0]  read_addr_q;
    logic [1:0]  read_pipe_q;
    logic        read_wanted;

    logic        sram_men;
    logic        sram_bist_en;
    logic        sram_bist_men;
    logic        sram_bist_wen;
    logic        sram_bist_ren;
    logic [5:0]  sram_bist_addr;
    logic [63:0] sram_bist_din;
    logic [63:0] dout_q;

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------
    // A read that meets a write waits one cycle, so the write goes first.
    assign read_wanted = rd_req | read_wait_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q       <= 1'b0;
            wen_q       <= 1'b0;
            ren_q       <= 1'b0;
            addr_q      <= '0;
            read_wait_q <= 1'b0;
            read_addr_q <= '0;
            read_pipe_q <= '0;
        end else begin
            men_q       <= wr_en | read_wanted;
            wen_q       <= wr_en;
            ren_q       <= ~wr_en & read_wanted;
            read_wait_q <= wr_en & read_wanted;
            read_pipe_q <= {read_pipe_q[0], ren_q};
            if (rd_req) begin
                read_addr_q <= rd_addr;
            end
            if (wr_en) begin
                addr_q <= wr_addr;
            end else if (rd_req) begin
                addr_q <= rd_addr;
            end else begin
                addr_q <= read_addr_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        din_q <= wr_data;
    end

    // Data is in the capture register two edges after the request register
    assign rd_valid = read_pipe_q[1];
    assign rd_data  = dout_q;

    // ------------------------------------------------------------------------
    // Memory and BIST collar
    // ------------------------------------------------------------------------
    assign sram_men = men_q & ~sram_bist_en;

    bist_collar #(
        .ADDR_W (6),
        .DATA_W (64),
        .DEPTH  (64)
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
        .sram_dout_q    (dout_q),
        .fail           (bist_fail)
    );

    sram_64x64 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (sram_men),
        .wen       (wen_q),
        .ren       (ren_q),
        .addr      (addr_q),
        .din       (din_q),
        .dout_q    (dout_q),
        .bist_en   (sram_bist_en),
        .bist_men  (sram_bist_men),
        .bist_wen  (sram_bist_wen),
        .bist_ren  (sram_bist_ren),
        .bist_addr (sram_bist_addr),
        .bist_din  (sram_bist_din)
    );

endmodule
