// ============================================================================
// gray_fifo_tb.sv  Gray FIFO: random traffic across unrelated clocks
// ============================================================================

`timescale 1ns/1ps

module gray_fifo_tb;

    int passed = 0;
    int failed = 0;

    logic rst_n = 1'b0;

    // ------------------------------------------------------------------------
    // Pixel FIFO shape, slow writer
    // ------------------------------------------------------------------------
    logic        a_wr_clk = 1'b0;
    logic        a_rd_clk = 1'b0;
    logic        a_wr_en;
    logic [11:0] a_wr_data;
    logic        a_wr_full;
    logic        a_rd_en;
    logic [11:0] a_rd_data;
    logic        a_rd_empty;

    always #11.574 a_wr_clk = ~a_wr_clk;
    always #5.787  a_rd_clk = ~a_rd_clk;

    gray_fifo #(
        .WIDTH      (12),
        .DEPTH_LOG2 (3)
    ) u_fifo_a (
        .wr_clk   (a_wr_clk),
        .wr_rst_n (rst_n),
        .wr_en    (a_wr_en),
        .wr_data  (a_wr_data),
        .wr_full  (a_wr_full),
        .rd_clk   (a_rd_clk),
        .rd_rst_n (rst_n),
        .rd_en    (a_rd_en),
        .rd_data  (a_rd_data),
        .rd_empty (a_rd_empty)
    );

    // ------------------------------------------------------------------------
    // Report FIFO shape, fast writer
    // ------------------------------------------------------------------------
    logic        b_wr_clk = 1'b0;
    logic        b_rd_clk = 1'b0;
    logic        b_wr_en;
    logic [15:0] b_wr_data;
    logic        b_wr_full;
    logic        b_rd_en;
    logic [15:0] b_rd_data;
    logic        b_rd_empty;

    always #3.1  b_wr_clk = ~b_wr_clk;
    always #11.7 b_rd_clk = ~b_rd_clk;

    gray_fifo #(
        .WIDTH      (16),
        .DEPTH_LOG2 (4)
    ) u_fifo_b (
        .wr_clk   (b_wr_clk),
        .wr_rst_n (rst_n),
        .wr_en    (b_wr_en),
        .wr_data  (b_wr_data),
        .wr_full  (b_wr_full),
        .rd_clk   (b_rd_clk),
        .rd_rst_n (rst_n),
        .rd_en    (b_rd_en),
        .rd_data  (b_rd_data),
        .rd_empty (b_rd_empty)
    );

    // ------------------------------------------------------------------------
    // Stimulus and checks
    // ------------------------------------------------------------------------
    localparam int WORDS = 3000;

    int a_sent      = 0;
    int a_received  = 0;
    int a_errors    = 0;
    int a_burst     = 0;
    int b_sent      = 0;
    int b_received  = 0;
    int b_errors    = 0;
    int b_full_seen = 0;

    // Writer A sends a counting pattern in random bursts
    always_ff @(posedge a_wr_clk) begin
        if (rst_n && a_wr_en) begin
            a_sent <= a_sent + 1;
        end
    end

    always_comb begin
        a_wr_en   = rst_n && !a_wr_full && (a_sent < WORDS) && (a_burst != 0);
        a_wr_data = 12'(a_sent * 7 + 3);
    end

    always @(posedge a_wr_clk) begin
        a_burst <= ($urandom_range(0, 3) != 0) ? 1 : 0;
    end

    // Reader A pauses at random
    logic a_rd_ready = 1'b0;

    always_comb begin
        a_rd_en = rst_n && !a_rd_empty && a_rd_ready;
    end

    always @(posedge a_rd_clk) begin
        a_rd_ready <= ($urandom_range(0, 4) != 0);
        if (rst_n && a_rd_en) begin
            if (a_rd_data != 12'(a_received * 7 + 3)) begin
                a_errors <= a_errors + 1;
            end
            a_received <= a_received + 1;
        end
    end

    // Writer B fills the FIFO, reader B is slow
    logic b_wr_want  = 1'b0;
    logic b_rd_ready = 1'b0;

    always_comb begin
        b_wr_en   = rst_n && !b_wr_full && (b_sent < WORDS) && b_wr_want;
        b_wr_data = 16'(b_sent * 40503 + 11);
    end

    always @(posedge b_wr_clk) begin
        b_wr_want <= ($urandom_range(0, 7) != 0);
        if (rst_n && b_wr_en) begin
            b_sent <= b_sent + 1;
        end
        if (rst_n && b_wr_full) begin
            b_full_seen <= b_full_seen + 1;
        end
    end

    always_comb begin
        b_rd_en = rst_n && !b_rd_empty && b_rd_ready;
    end

    always @(posedge b_rd_clk) begin
        b_rd_ready <= ($urandom_range(0, 2) != 0);
        if (rst_n && b_rd_en) begin
            if (b_rd_data != 16'(b_received * 40503 + 11)) begin
                b_errors <= b_errors + 1;
            end
            b_received <= b_received + 1;
        end
    end

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    initial begin
        #100;
        rst_n = 1'b1;
        fork
            wait (a_received == WORDS && b_received == WORDS);
            #200000;
        join_any
        #200;
        check(a_received == WORDS, "pixel-shaped FIFO delivered every word");
        check(a_errors == 0, "pixel-shaped FIFO kept order and data");
        check(b_received == WORDS, "report-shaped FIFO delivered every word");
        check(b_errors == 0, "report-shaped FIFO kept order and data");
        check(b_full_seen > 0, "report-shaped FIFO reached full");
        check(a_rd_empty && b_rd_empty, "both FIFOs empty at the end");
        check(!a_wr_full && !b_wr_full, "no FIFO full at the end");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
