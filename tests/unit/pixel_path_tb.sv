// ============================================================================
// pixel_path_tb.sv  Pixel port to frame writes across the pixel FIFO
// ============================================================================

`timescale 1ns/1ps

module pixel_path_tb;

    int passed = 0;
    int failed = 0;

    logic        core_clk = 1'b0;
    logic        pix_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        core_rst_n;
    logic        pix_rst_n;
    logic [9:0]  pix_data = '0;
    logic        pix_line_valid = 1'b0;
    logic        pix_frame_valid = 1'b0;
    logic [1:0]  binning = 2'd1;

    logic        fifo_wr_en;
    logic [11:0] fifo_wr_data;
    logic        fifo_full;
    logic        fifo_rd_en;
    logic [11:0] fifo_rd_data;
    logic        fifo_empty;
    logic        capturing;
    logic        frame_start;
    logic        frame_dropped;
    logic        frame_done;
    logic [8:0]  rows_written;
    logic        wr_en;
    logic        wr_store;
    logic [1:0]  wr_bank;
    logic [10:0] wr_addr;
    logic [63:0] wr_data;
    logic        bist_fail;

    // Pixel clock slightly faster than half the core clock
    always #5.787  core_clk = ~core_clk;
    always #11.550 pix_clk  = ~pix_clk;

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_pix_reset (
        .clk        (pix_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (pix_rst_n)
    );

    pix_capture u_pix_capture (
        .pix_clk         (pix_clk),
        .pix_rst_n       (pix_rst_n),
        .pix_data        (pix_data),
        .pix_line_valid  (pix_line_valid),
        .pix_frame_valid (pix_frame_valid),
        .fifo_wr_en      (fifo_wr_en),
        .fifo_wr_data    (fifo_wr_data),
        .fifo_full       (fifo_full)
    );

    gray_fifo #(
        .WIDTH      (12),
        .DEPTH_LOG2 (3)
    ) u_pix_fifo (
        .wr_clk   (pix_clk),
        .wr_rst_n (pix_rst_n),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .wr_full  (fifo_full),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_rd_data),
        .rd_empty (fifo_empty)
    );

    front_end u_front_end (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .clear          (1'b0),
        .fifo_rd_en     (fifo_rd_en),
        .fifo_rd_data   (fifo_rd_data),
        .fifo_empty     (fifo_empty),
        .binning        (binning),
        .capture_enable (1'b1),
        .capture_allow  (1'b1),
        .capture_store  (1'b0),
        .capturing      (capturing),
        .frame_start    (frame_start),
        .frame_dropped  (frame_dropped),
        .frame_done     (frame_done),
        .rows_written   (rows_written),
        .wr_en          (wr_en),
        .wr_store       (wr_store),
        .wr_bank        (wr_bank),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .bist_clear     (1'b0),
        .bist_en        (1'b0),
        .bist_men       (1'b0),
        .bist_wen       (1'b0),
        .bist_ren       (1'b0),
        .bist_addr      (11'd0),
        .bist_data      (1'b0),
        .bist_fail      (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    logic [9:0]  image [1024][1024];
    int          full_cycles = 0;
    int          dones = 0;
    int          last_rows = 0;
    int          writes = 0;
    int          mismatches = 0;
    int          frame_b = 2;

    always_ff @(posedge pix_clk) begin
        if (pix_rst_n && fifo_full) begin
            full_cycles <= full_cycles + 1;
        end
    end

    function automatic logic [63:0] expected_word(input int b, input int row, input int word);
        logic [63:0] value;
        for (int x = 0; x < 8; x++) begin
            int sum;
            sum = 0;
            for (int di = 0; di < b; di++) begin
                for (int dj = 0; dj < b; dj++) begin
                    sum += int'(image[row * b + di][(word * 8 + x) * b + dj]);
                end
            end
            value[8*x +: 8] = 8'(sum >> ((b == 1) ? 2 : ((b == 2) ? 4 : 6)));
        end
        return value;
    endfunction

    always_ff @(posedge core_clk) begin
        if (frame_done) begin
            dones     <= dones + 1;
            last_rows <= int'(rows_written);
        end
        if (wr_en) begin
            int row;
            int word;
            row  = 2 * int'(wr_addr[10:4]) + int'(wr_bank[1]);
            word = 2 * int'(wr_addr[3:0]) + int'(wr_bank[0]);
            writes <= writes + 1;
            if (wr_data !== expected_word(frame_b, row, word)) begin
                mismatches <= mismatches + 1;
            end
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

    // ------------------------------------------------------------------------
    // Pixel port: one pix_clk of line blanking, two of frame blanking
    // ------------------------------------------------------------------------
    task automatic drive(input logic frame_valid, input logic line_valid, input logic [9:0] data);
        @(negedge pix_clk);
        pix_frame_valid = frame_valid;
        pix_line_valid  = line_valid;
        pix_data        = data;
    endtask

    task automatic frame(input int b, input int lines);
        for (int i = 0; i < lines; i++) begin
            for (int j = 0; j < 256 * b; j++) begin
                image[i][j] = 10'($urandom());
                drive(1'b1, 1'b1, image[i][j]);
            end
            drive(1'b1, 1'b0, 10'd0);
        end
        repeat (2) drive(1'b0, 1'b0, 10'd0);
    endtask

    initial begin
        repeat (4) drive(1'b0, 1'b0, 10'd0);
        rst_n = 1'b1;
        repeat (4) drive(1'b0, 1'b0, 10'd0);

        for (int b = 1; b <= 4; b *= 2) begin
            binning = (b == 1) ? 2'd0 : ((b == 2) ? 2'd1 : 2'd2);
            frame_b = b;
            frame(b, 3 * b);
            frame(b, 2 * b);
            repeat (40) drive(1'b0, 1'b0, 10'd0);
        end

        check(full_cycles == 0, "pixel FIFO never full at the pixel rate");
        check(dones == 6 && last_rows == 2, "six frames done, last with two rows");
        check(writes == 6 * 5 * 32 / 2 && mismatches == 0, "every frame word written with the reference value");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
