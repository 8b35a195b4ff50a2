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
    logic        clear = 1'b0;
    logic        busy = 1'b0;
    logic        capture_allow;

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

    // Sequencer stand-in: no capture while busy or in a clear stretch. With pair_model set, the
    // second frame done since stores_clear starts a pair, which stays busy until stores_clear.
    logic        pair_model = 1'b0;
    logic        stores_clear = 1'b0;
    logic        store_valid = 1'b0;
    logic        pair_busy = 1'b0;
    logic        capture_busy;

    assign capture_busy  = busy | pair_busy;
    assign capture_allow = ~capture_busy & ~clear;

    always_ff @(posedge core_clk) begin
        if (stores_clear) begin
            store_valid <= 1'b0;
            pair_busy   <= 1'b0;
        end else if (pair_model && frame_done) begin
            store_valid <= 1'b1;
            pair_busy   <= store_valid;
        end
    end

    front_end u_front_end (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .clear          (clear),
        .fifo_rd_en     (fifo_rd_en),
        .fifo_rd_data   (fifo_rd_data),
        .fifo_empty     (fifo_empty),
        .binning        (binning),
        .capture_enable (1'b1),
        .capture_allow  (capture_allow),
        .capture_busy   (capture_busy),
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
    int          lost_words = 0;
    int          starts = 0;
    int          drops = 0;
    int          dones = 0;
    int          last_rows = 0;
    int          writes = 0;
    int          mismatches = 0;
    int          frame_b = 2;

    always_ff @(posedge pix_clk) begin
        if (pix_rst_n && fifo_full) begin
            full_cycles <= full_cycles + 1;
        end
        if (u_pix_capture.word_valid_q && fifo_full) begin
            lost_words <= lost_words + 1;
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
        if (frame_start) begin
            starts <= starts + 1;
        end
        if (frame_dropped) begin
            drops <= drops + 1;
        end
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

    // Full lines, then a line that frame valid cuts after cut pixels, line valid falling with it
    // or staying high two more edges
    task automatic cut_frame(input int b, input int lines, input int cut, input bit line_stays);
        for (int i = 0; i <= lines; i++) begin
            for (int j = 0; j < ((i < lines) ? 256 * b : cut); j++) begin
                image[i][j] = 10'($urandom());
                drive(1'b1, 1'b1, image[i][j]);
            end
            if (i < lines) begin
                drive(1'b1, 1'b0, 10'd0);
            end
        end
        if (line_stays) begin
            repeat (2) drive(1'b0, 1'b1, 10'h3FF);
        end
        repeat (2) drive(1'b0, 1'b0, 10'd0);
    endtask

    string kind;

    // Counts before a case and the checks after it
    int starts_before;
    int drops_before;
    int dones_before;
    int writes_before;
    int mismatches_before;

    task automatic mark();
        starts_before     = starts;
        drops_before      = drops;
        dones_before      = dones;
        writes_before     = writes;
        mismatches_before = mismatches;
    endtask

    task automatic settle();
        repeat (40) drive(1'b0, 1'b0, 10'd0);
    endtask

    task automatic check_cut(input int b, input int lines, input int cut, input bit line_stays, input int rows,
                             input int extra, input string name);
        binning = (b == 1) ? 2'd0 : ((b == 2) ? 2'd1 : 2'd2);
        frame_b = b;
        mark();
        cut_frame(b, lines, cut, line_stays);
        settle();
        check(dones == dones_before + 1 && last_rows == rows,
              $sformatf("%s: %0d row%s", name, rows, (rows == 1) ? "" : "s"));
        check(writes == writes_before + 32 * rows + extra && mismatches == mismatches_before,
              {name, ": completed rows and the first words of the cut row written"});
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

        check(dones == 6 && last_rows == 2, "six frames done, last with two rows");
        check(writes == 6 * 5 * 32 / 2 && mismatches == 0, "every frame word written with the reference value");

        // Frames without lines
        mark();
        drive(1'b1, 1'b0, 10'd0);
        settle();
        check(starts == starts_before + 1 && dones == dones_before + 1 && last_rows == 0,
              "frame of one cycle without lines: start, done with 0 rows");
        mark();
        repeat (20) drive(1'b1, 1'b0, 10'd0);
        settle();
        check(starts == starts_before + 1 && dones == dones_before + 1 && last_rows == 0,
              "frame of 20 cycles without lines: start, done with 0 rows");

        // Frame that starts while busy and brings its first line after the busy end: dropped
        binning = 2'd0;
        frame_b = 1;
        mark();
        busy = 1'b1;
        repeat (30) drive(1'b1, 1'b0, 10'd0);
        busy = 1'b0;
        repeat (70) drive(1'b1, 1'b0, 10'd0);
        frame(1, 2);
        settle();
        check(starts == starts_before + 1 && drops == drops_before + 1 && dones == dones_before
              && writes == writes_before, "frame start while busy, first line after the busy end: dropped");

        // Frame start in a clear stretch: neither captured nor dropped
        mark();
        clear = 1'b1;
        repeat (10) drive(1'b1, 1'b0, 10'd0);
        clear = 1'b0;
        repeat (10) drive(1'b1, 1'b0, 10'd0);
        frame(1, 2);
        settle();
        check(starts == starts_before + 1 && drops == drops_before && dones == dones_before
              && writes == writes_before, "frame start in a clear stretch: neither captured nor dropped");

        // Binning taken at the frame start, not at the first line
        binning = 2'd1;
        frame_b = 2;
        mark();
        repeat (20) drive(1'b1, 1'b0, 10'd0);
        binning = 2'd0;
        frame(2, 4);
        settle();
        check(dones == dones_before + 1 && last_rows == 2 && writes == writes_before + 64
              && mismatches == mismatches_before,
              "binning taken at the frame start: 2 rows binned by 2");

        // Lines cut by the frame end complete no row
        check_cut(1, 30, 100, 1'b0, 30, 12, "binning 1, last line cut at 100 pixels");
        check_cut(1, 30, 255, 1'b1, 30, 31, "binning 1, last line cut at 255 pixels, line valid staying high");
        check_cut(1, 2, 1, 1'b1, 2, 0, "binning 1, last line cut at 1 pixel, line valid staying high");
        check_cut(2, 5, 300, 1'b0, 2, 18, "binning 2, second line of a bin cut");
        check_cut(2, 5, 300, 1'b1, 2, 18, "binning 2, second line of a bin cut, line valid staying high");
        check_cut(2, 4, 300, 1'b0, 2, 0, "binning 2, first line of a bin cut");
        check_cut(4, 7, 600, 1'b0, 1, 18, "binning 4, last line of a bin cut");
        check_cut(4, 6, 600, 1'b1, 1, 0, "binning 4, third line of a bin cut");

        // A frame of one line and one edge of frame blanking, then a frame with a pixel at its rise
        for (int b = 1; b <= 4; b *= 2) begin
            binning = (b == 1) ? 2'd0 : ((b == 2) ? 2'd1 : 2'd2);
            frame_b = b;
            mark();
            for (int j = 0; j < 256 * b; j++) begin
                image[0][j] = 10'($urandom());
                drive(1'b1, 1'b1, image[0][j]);
            end
            drive(1'b0, 1'b0, 10'd0);
            for (int i = 0; i < 2 * b; i++) begin
                for (int j = 0; j < 256 * b; j++) begin
                    image[i][j] = 10'($urandom());
                    drive(1'b1, 1'b1, image[i][j]);
                end
                drive(1'b1, 1'b0, 10'd0);
            end
            drive(1'b0, 1'b0, 10'd0);
            settle();
            check(starts == starts_before + 2 && dones == dones_before + 2 && last_rows == 2,
                  $sformatf("binning %0d, one edge of frame blanking: second frame done with 2 rows", b));
            check(writes == writes_before + 32 * (2 + ((b == 1) ? 1 : 0)) && mismatches == mismatches_before,
                  $sformatf("binning %0d, one edge of frame blanking: every row written", b));
        end

        // Frames a few edges long, one edge apart: the first two captured, the pair drops the rest
        pair_model = 1'b1;
        for (int b = 1; b <= 4; b *= 2) begin
            for (int pixels = 0; pixels <= 1; pixels++) begin
                binning = (b == 1) ? 2'd0 : ((b == 2) ? 2'd1 : 2'd2);
                frame_b = b;
                stores_clear = 1'b1;
                settle();
                stores_clear = 1'b0;
                mark();
                for (int k = 0; k < 29; k++) begin
                    repeat (1 + k % 3) drive(1'b1, 1'(pixels), 10'(k));
                    drive(1'b0, 1'b0, 10'd0);
                end
                settle();
                kind = (pixels == 1) ? "with pixels" : "without pixels";
                check(starts == starts_before + 29 && dones == dones_before + 2 && drops == drops_before + 27,
                      $sformatf("binning %0d, 29 frames of 1 to 3 edges %s one edge apart: 2 done, 27 dropped", b,
                                kind));
            end
        end
        pair_model = 1'b0;
        stores_clear = 1'b1;
        settle();
        stores_clear = 1'b0;

        check(full_cycles == 0, "pixel FIFO never full at the pixel rate");
        check(lost_words == 0, "no pixel FIFO word lost");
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
