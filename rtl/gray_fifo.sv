// ============================================================================
// gray_fifo.sv  Asynchronous FIFO with Gray-coded pointers
// ============================================================================

module gray_fifo #(
    parameter int WIDTH      = 12,
    parameter int DEPTH_LOG2 = 3
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // The writer must not write while wr_full is high, nor the reader read while rd_empty is high.

    logic [WIDTH-1:0]    mem_q [DEPTH];

    logic [DEPTH_LOG2:0] wr_bin_q;
    logic [DEPTH_LOG2:0] wr_bin_next;
    logic [DEPTH_LOG2:0] wr_gray_q;
    logic [DEPTH_LOG2:0] rd_gray_at_wr;

    logic [DEPTH_LOG2:0] rd_bin_q;
    logic [DEPTH_LOG2:0] rd_bin_next;
    logic [DEPTH_LOG2:0] rd_gray_q;
    logic [DEPTH_LOG2:0] wr_gray_at_rd;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    assign wr_bin_next = wr_bin_q + {{DEPTH_LOG2{1'b0}}, wr_en};

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin_q  <= '0;
            wr_gray_q <= '0;
        end else begin
            wr_bin_q  <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_en) begin
            mem_q[wr_bin_q[DEPTH_LOG2-1:0]] <= wr_data;
        end
    end

    sync_2ff #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray_q),
        .q     (rd_gray_at_wr)
    );

    // Full when the pointers differ in the wrap bit and the next bit only
    assign wr_full = (wr_gray_q == {~rd_gray_at_wr[DEPTH_LOG2 -: 2], rd_gray_at_wr[DEPTH_LOG2-2:0]});

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    assign rd_bin_next = rd_bin_q + {{DEPTH_LOG2{1'b0}}, rd_en};

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin_q  <= '0;
            rd_gray_q <= '0;
        end else begin
            rd_bin_q  <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray_q),
        .q     (wr_gray_at_rd)
    );

    assign rd_empty = (rd_gray_q == wr_gray_at_rd);

    // First word fall-through
    assign rd_data = mem_q[rd_bin_q[DEPTH_LOG2-1:0]];

endmodule
