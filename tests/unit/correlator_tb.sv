// ============================================================================
// correlator_tb.sv  Correlator scores against the reference model
// ============================================================================

`timescale 1ns/1ps

module correlator_tb;

    localparam int SETS = 6;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [SETS-1:0] finished;
    int   passed [SETS];
    int   failed [SETS];

    always #5.787 clk = ~clk;

    correlator_check #(.COLUMNS(16)) u_check_16 (.clk, .rst_n, .finished(finished[0]), .passed(passed[0]), .failed(failed[0]));
    correlator_check #(.COLUMNS(12)) u_check_12 (.clk, .rst_n, .finished(finished[1]), .passed(passed[1]), .failed(failed[1]));
    correlator_check #(.COLUMNS(15)) u_check_15 (.clk, .rst_n, .finished(finished[2]), .passed(passed[2]), .failed(failed[2]));
    correlator_check #(.COLUMNS(13)) u_check_13 (.clk, .rst_n, .finished(finished[3]), .passed(passed[3]), .failed(failed[3]));
    correlator_check #(.COLUMNS(10)) u_check_10 (.clk, .rst_n, .finished(finished[4]), .passed(passed[4]), .failed(failed[4]));
    correlator_check #(.COLUMNS(8))  u_check_8  (.clk, .rst_n, .finished(finished[5]), .passed(passed[5]), .failed(failed[5]));

    initial begin
        int total_passed;
        int total_failed;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        fork
            wait (&finished);
            repeat (200000) @(posedge clk);
        join_any
        total_passed = 0;
        total_failed = (&finished) ? 0 : 1;
        if (!(&finished)) begin
            $display("watchdog: not every column count finished");
        end
        for (int i = 0; i < SETS; i++) begin
            total_passed += passed[i];
            total_failed += failed[i];
        end
        $display("%0d passed, %0d failed", total_passed, total_failed);
        $finish;
    end

endmodule

// ============================================================================
// One correlator with its frame store, template buffer and peak fit models
// ============================================================================

module correlator_check #(
    parameter int COLUMNS = 16
) (
    input  logic clk,
    input  logic rst_n,
    output logic finished,
    output int   passed,
    output int   failed
);

    localparam int SITES  = 8;
    localparam int PASSES = (256 + COLUMNS - 1) / COLUMNS;
    localparam int BUDGET = 256 * PASSES + 200;
    localparam string CASE = "tests/cases/correlator/";

    // pf_busy stays high this long after pf_end of each site
    localparam int TAIL [SITES] = '{20, 150, 600, 0, 90, 1, 40, 10};

    logic [7:0]  frame     [65536];
    logic [31:0] site_word [SITES];
    logic [7:0]  template_pixel [SITES*256];
    logic [32:0] den_t     [SITES];
    logic [24:0] score     [SITES*256];

    initial begin
        $readmemh({CASE, "frame.hex"}, frame);
        $readmemh({CASE, "sites.hex"}, site_word);
        $readmemh({CASE, "templates.hex"}, template_pixel);
        $readmemh({CASE, "den_t.hex"}, den_t);
        $readmemh({CASE, "scores.hex"}, score);
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic               start;
    logic [5:0]         site;
    logic [7:0]         corner_x;
    logic [7:0]         corner_y;
    logic               half;
    logic [2:0]         status_in;
    logic [15:0]        template_sum;
    logic [23:0]        template_sqsum;
    logic               busy;
    logic               done;
    logic [3:0]         rd_en;
    logic [3:0][10:0]   rd_addr;
    logic [3:0][63:0]   rd_data;
    logic               tb_wr_en;
    logic [7:0]         tb_wr_addr;
    logic [15:0]        tb_wr_data;
    logic               tb_rd_en;
    logic [7:0]         tb_rd_addr;
    logic [15:0]        tb_rd_data;
    logic               pf_start;
    logic [5:0]         pf_site;
    logic [7:0]         pf_corner_x;
    logic [7:0]         pf_corner_y;
    logic [2:0]         pf_status;
    logic [32:0]        pf_den_t;
    logic               pf_score_valid;
    logic [7:0]         pf_score_index;
    logic signed [24:0] pf_score;
    logic               pf_end;
    logic               pf_busy;
    logic               bist_fail;
    logic               clear;
    logic               bist_clear;
    logic               bist_en;
    logic               bist_men;
    logic               bist_wen;
    logic               bist_ren;
    logic [10:0]        bist_addr;
    logic               bist_data;

    correlator #(
        .CORR_COLUMNS (COLUMNS)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .test_mode      (1'b0),
        .start          (start),
        .site           (site),
        .corner_x       (corner_x),
        .corner_y       (corner_y),
        .half           (half),
        .status_in      (status_in),
        .template_sum   (template_sum),
        .template_sqsum (template_sqsum),
        .busy           (busy),
        .done           (done),
        .rd_en          (rd_en),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data),
        .tb_rd_en       (tb_rd_en),
        .tb_rd_addr     (tb_rd_addr),
        .tb_rd_data     (tb_rd_data),
        .pf_start       (pf_start),
        .pf_site        (pf_site),
        .pf_corner_x    (pf_corner_x),
        .pf_corner_y    (pf_corner_y),
        .pf_status      (pf_status),
        .pf_den_t       (pf_den_t),
        .pf_score_valid (pf_score_valid),
        .pf_score_index (pf_score_index),
        .pf_score       (pf_score),
        .pf_end         (pf_end),
        .pf_busy        (pf_busy)
    );

    template_buffer u_template_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_en      (tb_wr_en),
        .wr_addr    (tb_wr_addr),
        .wr_data    (tb_wr_data),
        .rd_en      (tb_rd_en),
        .rd_addr    (tb_rd_addr),
        .rd_data    (tb_rd_data),
        .bist_clear (bist_clear),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Frame store: E1 macro, E2 capture, E3 swap register
    // ------------------------------------------------------------------------
    logic [3:0][63:0] macro_dout;
    logic [3:0][63:0] capture_q;
    logic [3:0][63:0] swap_q;

    function automatic logic [63:0] bank_word(int bank, logic [10:0] address);
        int row;
        int word;
        logic [63:0] data;
        row  = {address[10:4], 1'(bank >> 1)};
        word = {address[3:0], 1'(bank & 1)};
        for (int i = 0; i < 8; i++) begin
            data[8*i +: 8] = frame[row * 256 + word * 8 + i];
        end
        return data;
    endfunction

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (rd_en[k]) begin
                macro_dout[k] <= bank_word(k, rd_addr[k]);
            end
        end
        capture_q <= macro_dout;
        swap_q    <= capture_q;
    end

    assign rd_data = swap_q;

    // ------------------------------------------------------------------------
    // Peak fit: busy from pf_start until TAIL cycles after pf_end
    // ------------------------------------------------------------------------
    int  site_index;
    int  score_count;
    int  tail_count;
    int  start_cycle;
    int  end_cycle;
    int  done_cycle;
    int  first_cycle;
    int  cycle;
    logic score_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pf_busy    <= 1'b0;
            tail_count <= 0;
            cycle      <= 0;
        end else begin
            cycle <= cycle + 1;
            if (clear) begin
                pf_busy    <= 1'b0;
                tail_count <= 0;
            end else if (pf_start) begin
                pf_busy <= 1'b1;
            end else if (pf_end) begin
                tail_count <= TAIL[site_index];
                pf_busy    <= (TAIL[site_index] != 0);
            end else if (tail_count > 1) begin
                tail_count <= tail_count - 1;
            end else begin
                tail_count <= 0;
                if (tail_count == 1) begin
                    pf_busy <= 1'b0;
                end
            end
        end
    end

    // Score stream, judged once the reset has acted
    always @(posedge clk) begin
        if (!rst_n) begin
            score_count = 0;
            score_error = 1'b0;
        end else if (pf_start) begin
            score_count = 0;
            score_error = 1'b0;
            start_cycle = cycle;
        end
        if (pf_score_valid && rst_n) begin
            if (pf_score_index != 8'(score_count) ||
                    pf_score != $signed(score[site_index * 256 + score_count])) begin
                if (!score_error) begin
                    $display("C=%0d site %0d: score %0d index %0d is %0d, expected %0d", COLUMNS,
                             site_index, score_count, pf_score_index, pf_score,
                             $signed(score[site_index * 256 + score_count]));
                end
                score_error = 1'b1;
            end
            score_count++;
        end
        if (pf_end) begin
            end_cycle = cycle;
        end
        if (start) begin
            done_cycle = 0;
        end else if (done) begin
            done_cycle = cycle;
        end
    end

    // Reads only while a site runs, and nothing from a cleared site
    logic stray_read;
    logic quiet;
    logic stray_output;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stray_read   <= 1'b0;
            stray_output <= 1'b0;
        end else begin
            if (!busy && (rd_en != 4'd0 || tb_rd_en)) begin
                stray_read <= 1'b1;
            end
            if (quiet && (busy || done || pf_start || pf_score_valid || pf_end || rd_en != 4'd0 || tb_rd_en)) begin
                stray_output <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sites
    // ------------------------------------------------------------------------
    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("C=%0d site %0d: %s failed", COLUMNS, site_index, what);
        end
    endtask

    task automatic write_template(input int index);
        int word_half;
        word_half = site_word[index][16];
        for (int w = 0; w < 128; w++) begin
            @(posedge clk);
            tb_wr_en   <= 1'b1;
            tb_wr_addr <= 8'(128 * word_half + w);
            tb_wr_data <= {template_pixel[index * 256 + 2 * w + 1], template_pixel[index * 256 + 2 * w]};
        end
        @(posedge clk);
        tb_wr_en <= 1'b0;
    endtask

    // One BIST operation per cycle; men stays low next to bist_en edges
    task automatic bist_op(input bit enable, input bit men, input bit write, input int address, input bit data);
        @(posedge clk);
        bist_en   <= enable;
        bist_men  <= men;
        bist_wen  <= write;
        bist_ren  <= men && !write;
        bist_addr <= 11'(address);
        bist_data <= data;
    endtask

    task automatic start_site(input int index);
        int sum;
        int sqsum;
        sum   = 0;
        sqsum = 0;
        for (int p = 0; p < 256; p++) begin
            sum   += template_pixel[index * 256 + p];
            sqsum += template_pixel[index * 256 + p] * template_pixel[index * 256 + p];
        end
        @(posedge clk);
        site_index     <= index;
        start          <= 1'b1;
        site           <= 6'(index + 40);
        corner_x       <= site_word[index][7:0];
        corner_y       <= site_word[index][15:8];
        half           <= site_word[index][16];
        status_in      <= site_word[index][26:24];
        template_sum   <= 16'(sum);
        template_sqsum <= 24'(sqsum);
        first_cycle    = cycle;
        @(posedge clk);
        start          <= 1'b0;
        corner_x       <= 8'hxx;
        corner_y       <= 8'hxx;
        template_sum   <= 16'hxxxx;
        @(posedge clk);
        check(busy, "busy after start");
    endtask

    task automatic finish_site(input int index, input bit check_budget);
        int k_cycles;
        logic [2:0] status;
        status = site_word[index][26:24];
        wait (done_cycle != 0);
        k_cycles = done_cycle - first_cycle;
        @(posedge clk);
        check(!busy, "busy low after done");
        check(pf_site == 6'(index + 40) && pf_corner_x == site_word[index][7:0] &&
              pf_corner_y == site_word[index][15:8] && pf_status == status, "site fields");
        check(pf_den_t == den_t[index], "denT");
        if (status == 3'd0) begin
            check(score_count == 256 && !score_error, "256 scores");
            check(end_cycle > start_cycle, "pf_end after the scores");
            if (check_budget) begin
                check(k_cycles <= BUDGET, "cycle budget");
            end
            $display("C=%0d site %0d: K = %0d cycles (budget %0d)", COLUMNS, index, k_cycles, BUDGET);
        end else begin
            check(score_count == 0, "no scores");
            check(end_cycle == start_cycle + 1, "pf_end right after pf_start");
        end
    endtask

    initial begin
        passed     = 0;
        failed     = 0;
        finished   = 1'b0;
        site_index = 0;
        start      = 1'b0;
        clear      = 1'b0;
        quiet      = 1'b0;
        bist_clear = 1'b0;
        bist_en    = 1'b0;
        bist_men   = 1'b0;
        bist_wen   = 1'b0;
        bist_ren   = 1'b0;
        bist_addr  = '0;
        bist_data  = 1'b0;
        tb_wr_en   = 1'b0;
        tb_wr_addr = '0;
        tb_wr_data = '0;
        site       = '0;
        corner_x   = '0;
        corner_y   = '0;
        half       = 1'b0;
        status_in  = '0;
        template_sum   = '0;
        template_sqsum = '0;

        wait (rst_n);
        write_template(0);

        for (int s = 0; s < SITES; s++) begin
            start_site(s);

            // The next template goes into the other half while this one runs
            if (s + 1 < SITES) begin
                write_template(s + 1);
            end
            finish_site(s, TAIL[(s + SITES - 1) % SITES] < 100);
        end

        // A clear in the middle of a site returns to idle, and the next
        // site runs as usual
        start_site(7);
        repeat (1500) @(posedge clk);
        clear <= 1'b1;
        repeat (4) @(posedge clk);
        clear <= 1'b0;
        @(posedge clk);
        quiet <= 1'b1;
        repeat (300) @(posedge clk);
        quiet <= 1'b0;
        check(!stray_output, "idle after clear");
        start_site(6);
        finish_site(6, 1'b1);

        check(!stray_read, "no reads between sites");

        // BIST writes through port A and reads through port B; an address
        // beyond the depth is skipped and a wrong expected bit is caught
        check(!bist_fail, "BIST fail low before the run");
        bist_op(1'b0, 1'b0, 1'b0, 0, 1'b0);
        bist_op(1'b1, 1'b0, 1'b0, 0, 1'b0);
        bist_op(1'b1, 1'b1, 1'b1, 9, 1'b1);
        bist_op(1'b1, 1'b1, 1'b1, 265, 1'b0);
        bist_op(1'b1, 1'b1, 1'b0, 9, 1'b1);
        bist_op(1'b1, 1'b0, 1'b0, 0, 1'b0);
        repeat (4) @(posedge clk);
        check(!bist_fail, "BIST read of the written word");
        bist_op(1'b1, 1'b1, 1'b0, 9, 1'b0);
        bist_op(1'b1, 1'b0, 1'b0, 0, 1'b0);
        bist_op(1'b0, 1'b0, 1'b0, 0, 1'b0);
        repeat (4) @(posedge clk);
        check(bist_fail, "BIST mismatch caught");
        bist_clear <= 1'b1;
        @(posedge clk);
        bist_clear <= 1'b0;
        @(posedge clk);
        check(!bist_fail, "BIST fail cleared");
        finished = 1'b1;
    end

endmodule
