// ============================================================================
// front_end_tb.sv  Front end: binning, frame writes, capture control
// ============================================================================

`timescale 1ns/1ps

module front_end_tb;

    int passed = 0;
    int failed = 0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear = 1'b0;
    logic        fifo_rd_en;
    logic [11:0] fifo_rd_data;
    logic        fifo_empty;
    logic [1:0]  binning = 2'd0;
    logic        capture_enable = 1'b1;
    logic        capture_allow;
    logic        capture_busy;
    logic        busy_base = 1'b0;
    logic        allow_block = 1'b0;
    logic        pair_busy = 1'b0;
    logic        pair_model = 1'b0;
    logic        capture_store = 1'b0;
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
    logic        bist_clear = 1'b0;
    logic        bist_en = 1'b0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    logic [10:0] bist_addr = '0;
    logic        bist_data = 1'b0;
    logic        bist_fail;

    always #5.787 clk = ~clk;

    // Sequencer stand-in: a pair starts with the register that frame_done sets, as in the sequencer
    assign capture_busy  = busy_base | pair_busy;
    assign capture_allow = capture_enable & ~capture_busy & ~clear & ~allow_block;

    always_ff @(posedge clk) begin
        if (pair_model && frame_done) begin
            pair_busy <= 1'b1;
        end
    end

    front_end u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .fifo_rd_en     (fifo_rd_en),
        .fifo_rd_data   (fifo_rd_data),
        .fifo_empty     (fifo_empty),
        .binning        (binning),
        .capture_enable (capture_enable),
        .capture_allow  (capture_allow),
        .capture_busy   (capture_busy),
        .capture_store  (capture_store),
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
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_fail      (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Pixel FIFO model: word i becomes readable gap[i] cycles after word i-1
    // ------------------------------------------------------------------------
    localparam int STREAM = 1 << 17;

    logic [11:0] stream [STREAM];
    int          gap    [STREAM];
    int          stream_length = 0;
    int          available = 0;
    int          read_pointer = 0;
    int          wait_cycles = 0;

    always_ff @(posedge clk) begin
        if (available < stream_length) begin
            if (wait_cycles + 1 >= gap[available]) begin
                available   <= available + 1;
                wait_cycles <= 0;
            end else begin
                wait_cycles <= wait_cycles + 1;
            end
        end
        if (fifo_rd_en) begin
            read_pointer <= read_pointer + 1;
        end
    end

    assign fifo_empty   = (read_pointer >= available);
    assign fifo_rd_data = stream[read_pointer % STREAM];

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    int          starts = 0;
    int          drops = 0;
    int          dones = 0;
    int          last_rows = -1;
    int          writes = 0;
    int          overflow = 0;
    logic [63:0] written [2][4][2048];
    logic        touched [2][4][2048];
    int          max_depth = 0;

    always_ff @(posedge clk) begin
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
            writes <= writes + 1;
            if (touched[wr_store][wr_bank][wr_addr]) begin
                overflow <= overflow + 1;
            end
            touched[wr_store][wr_bank][wr_addr] <= 1'b1;
            written[wr_store][wr_bank][wr_addr] <= wr_data;
        end
        if (available - read_pointer > max_depth) begin
            max_depth <= available - read_pointer;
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

    task automatic clear_log();
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < 4; k++) begin
                for (int a = 0; a < 2048; a++) begin
                    touched[s][k][a] = 1'b0;
                end
            end
        end
        writes   = 0;
        overflow = 0;
    endtask

    // ------------------------------------------------------------------------
    // Frame generation and the binning reference
    // ------------------------------------------------------------------------
    logic [9:0] image [1024][1024];

    task automatic push(input logic [1:0] kind, input logic [9:0] pixel, input int delay);
        stream[stream_length % STREAM] = {kind, pixel};
        gap[stream_length % STREAM]    = delay;
        stream_length++;
    endtask

    // Lines of width pixels; every pixel one to three cycles after the last, blanking between lines
    task automatic send_lines(input int lines, input int width, input int seed_pixels, input bit burst = 1'b0);
        for (int i = 0; i < lines; i++) begin
            for (int j = 0; j < width; j++) begin
                int delay;
                image[i % 1024][j % 1024] = 10'($urandom());
                if (seed_pixels == 1) begin
                    image[i % 1024][j % 1024] = 10'h3FF;
                end
                delay = (j == 0) ? 6 : $urandom_range(1, 3);
                if (burst) begin
                    delay = 1;
                end
                push((j == 0) ? 2'd1 : 2'd0, image[i % 1024][j % 1024], delay);
            end
        end
    endtask

    // A frame start word without a pixel, the lines, then the frame end
    task automatic send_frame(input int lines, input int width, input int seed_pixels, input bit burst = 1'b0);
        push(2'd2, 10'd0, 4);
        send_lines(lines, width, seed_pixels, burst);
        push(2'd3, 10'd0, 4);
    endtask

    // Full lines, then a line of cut pixels that the frame end stops
    task automatic send_cut_frame(input int lines, input int width, input int cut);
        push(2'd2, 10'd0, 4);
        send_lines(lines, width, 0);
        for (int j = 0; j < cut; j++) begin
            image[lines][j] = 10'($urandom());
            push((j == 0) ? 2'd1 : 2'd0, image[lines][j], (j == 0) ? 6 : 1);
        end
        push(2'd3, 10'd0, 4);
    endtask

    function automatic logic [63:0] expected_word(input int b, input int row, input int word);
        logic [63:0] value;
        for (int x = 0; x < 8; x++) begin
            int sum;
            int column;
            column = word * 8 + x;
            sum = 0;
            for (int di = 0; di < b; di++) begin
                for (int dj = 0; dj < b; dj++) begin
                    sum += int'(image[row * b + di][column * b + dj]);
                end
            end
            value[8*x +: 8] = 8'(sum >> ((b == 1) ? 2 : ((b == 2) ? 4 : 6)));
        end
        return value;
    endfunction

    // Every word of rows 0 to rows-1, and the first extra words of row rows, written once with the
    // reference value, nothing else
    task automatic check_frame(input int b, input int rows, input logic store, input string name,
                               input int extra = 0);
        int errors;
        int count;
        errors = 0;
        count  = 0;
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < 4; k++) begin
                for (int a = 0; a < 2048; a++) begin
                    if (touched[s][k][a]) begin
                        count++;
                    end
                end
            end
        end
        for (int r = 0; r <= rows; r++) begin
            for (int w = 0; w < ((r < rows) ? 32 : extra); w++) begin
                int bank;
                int addr;
                bank = 2 * (r % 2) + (w % 2);
                addr = (r / 2) * 16 + w / 2;
                if (!touched[store][bank][addr] || written[store][bank][addr] !== expected_word(b, r, w)) begin
                    errors++;
                    if (errors < 4) begin
                        $display("  row %0d word %0d: got %h expected %h", r, w, written[store][bank][addr],
                                 expected_word(b, r, w));
                    end
                end
            end
        end
        check(errors == 0, {name, ": every written word matches the reference"});
        check(count == rows * 32 + extra && overflow == 0 && writes == rows * 32 + extra,
              {name, (extra == 0) ? ": exactly the completed rows written"
                                  : ": exactly the completed rows and the first words of the cut row written"});
    endtask

    task automatic run_until_drained();
        int limit;
        limit = 0;
        while ((read_pointer < stream_length || capturing) && limit < 2000000) begin
            @(negedge clk);
            limit++;
        end
        repeat (20) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // BIST bus, one operation per cycle
    // ------------------------------------------------------------------------
    task automatic bist_op(input logic men, input logic wen, input logic ren, input logic [10:0] addr,
                           input logic data);
        @(negedge clk);
        bist_men  <= men;
        bist_wen  <= wen;
        bist_ren  <= ren;
        bist_addr <= addr;
        bist_data <= data;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int frame_begin;
    int starts_before;
    int drops_before;
    int dones_before;

    task automatic mark();
        starts_before = starts;
        drops_before  = drops;
        dones_before  = dones;
    endtask

    task automatic wait_read();
        while (read_pointer < stream_length) begin
            @(negedge clk);
        end
        repeat (2) @(negedge clk);
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Binning 1, full frame with extra pixels and lines
        clear_log();
        binning       = 2'd0;
        capture_store = 1'b1;
        send_frame(258, 257, 0);
        run_until_drained();
        check(starts == 1 && drops == 0 && dones == 1, "binning 1: one start, no drop, one done");
        check(last_rows == 256, "binning 1: 256 rows written");
        check_frame(1, 256, 1'b1, "binning 1");

        // Binning 2, four rows, extra pixels in each line
        clear_log();
        binning       = 2'd1;
        capture_store = 1'b0;
        send_frame(8, 515, 0);
        run_until_drained();
        check(starts == 2 && dones == 2 && last_rows == 4, "binning 2: done with 4 rows");
        check_frame(2, 4, 1'b0, "binning 2");

        // Binning 4, short frame ending inside the third bin
        clear_log();
        binning       = 2'd2;
        capture_store = 1'b1;
        send_frame(9, 1024, 0);
        while (!capturing) begin
            @(negedge clk);
        end
        binning = 2'd0;
        run_until_drained();
        check(starts == 3 && dones == 3 && last_rows == 2, "binning 4 short frame: done with 2 rows");
        check_frame(4, 2, 1'b1, "binning 4 short frame");

        // Binning 4 (code 3), full-scale pixels
        clear_log();
        binning = 2'd3;
        send_frame(8, 1024, 1);
        run_until_drained();
        check(dones == 4 && last_rows == 2, "binning code 3: done with 2 rows");
        check_frame(4, 2, 1'b1, "binning code 3 at full scale");

        // Capture busy: dropped, nothing written
        clear_log();
        busy_base = 1'b1;
        binning   = 2'd0;
        send_frame(4, 256, 0);
        run_until_drained();
        check(starts == 5 && drops == 1 && dones == 4 && writes == 0, "capture busy: start, drop, no writes");

        // Capture disabled: no drop either
        capture_enable = 1'b0;
        send_frame(2, 256, 0);
        run_until_drained();
        check(starts == 6 && drops == 1 && dones == 4 && writes == 0, "capture disabled: start only");
        capture_enable = 1'b1;
        busy_base      = 1'b0;

        // Clear in the middle of a frame aborts it; the next frame is whole
        binning = 2'd1;
        frame_begin = stream_length;
        send_frame(8, 512, 0);
        while (read_pointer < (frame_begin + stream_length) / 2) begin
            @(negedge clk);
        end
        check(capturing == 1'b1, "capturing during the frame");
        clear <= 1'b1;
        repeat (4) @(negedge clk);
        clear <= 1'b0;
        run_until_drained();
        check(starts == 7 && dones == 4 && !capturing, "clear: frame aborted without done");
        clear_log();
        send_frame(6, 512, 0);
        run_until_drained();
        check(starts == 8 && dones == 5 && last_rows == 3, "frame after clear: done with 3 rows");
        check_frame(2, 3, 1'b1, "frame after clear");
        check(max_depth < 8, "FIFO depth stays below eight words");

        // One word per cycle, which the pixel clock never delivers, still bins correctly
        clear_log();
        binning = 2'd1;
        send_frame(6, 512, 0, 1'b1);
        run_until_drained();
        check(dones == 6 && last_rows == 3, "binning 2 at one word per cycle: done with 3 rows");
        check_frame(2, 3, 1'b1, "binning 2 at one word per cycle");
        clear_log();
        binning       = 2'd2;
        capture_store = 1'b0;
        send_frame(8, 1024, 0, 1'b1);
        run_until_drained();
        check(dones == 7 && last_rows == 2, "binning 4 at one word per cycle: done with 2 rows");
        check_frame(4, 2, 1'b0, "binning 4 at one word per cycle");

        // A frame that follows a captured frame at once is judged after the pair has started
        clear_log();
        pair_model = 1'b1;
        binning    = 2'd0;
        send_frame(2, 256, 0, 1'b1);
        send_frame(2, 256, 0, 1'b1);
        run_until_drained();
        check(starts == 12 && dones == 8 && drops == 2 && pair_busy, "back-to-back frames: second dropped by the pair");
        check(writes == 64, "back-to-back frames: only the first written");
        pair_model = 1'b0;
        pair_busy  = 1'b0;

        // Frame start in the clear stretch of a soft reset: neither captured nor dropped
        clear_log();
        mark();
        clear = 1'b1;
        push(2'd2, 10'd0, 4);
        wait_read();
        clear = 1'b0;
        send_lines(2, 256, 0);
        push(2'd3, 10'd0, 4);
        run_until_drained();
        check(starts == starts_before + 1 && drops == drops_before && dones == dones_before && writes == 0,
              "frame start in a clear stretch: neither captured nor dropped");

        // Capture not allowed without busy: neither captured nor dropped
        clear_log();
        mark();
        allow_block = 1'b1;
        push(2'd2, 10'd0, 4);
        wait_read();
        allow_block = 1'b0;
        send_lines(2, 256, 0);
        push(2'd3, 10'd0, 4);
        run_until_drained();
        check(starts == starts_before + 1 && drops == drops_before && dones == dones_before && writes == 0,
              "frame start with capture not allowed and not busy: neither captured nor dropped");

        // Frame start while busy, first line long after the busy end: dropped
        clear_log();
        mark();
        busy_base = 1'b1;
        push(2'd2, 10'd0, 4);
        wait_read();
        busy_base = 1'b0;
        repeat (200) @(negedge clk);
        send_lines(2, 256, 0);
        push(2'd3, 10'd0, 4);
        run_until_drained();
        check(starts == starts_before + 1 && drops == drops_before + 1 && dones == dones_before && writes == 0,
              "frame start while busy, lines after the busy end: dropped, nothing written");

        // Frame without lines: done with no rows
        clear_log();
        mark();
        push(2'd2, 10'd0, 4);
        push(2'd3, 10'd0, 4);
        run_until_drained();
        check(starts == starts_before + 1 && drops == drops_before && dones == dones_before + 1
              && last_rows == 0 && writes == 0, "frame without lines: done with 0 rows");

        // Lines cut by the frame end complete no row
        clear_log();
        binning = 2'd0;
        send_cut_frame(30, 256, 100);
        run_until_drained();
        check(last_rows == 30, "binning 1, last line cut at 100 pixels: 30 rows");
        check_frame(1, 30, 1'b0, "binning 1, last line cut at 100 pixels", 12);
        clear_log();
        send_cut_frame(5, 256, 255);
        run_until_drained();
        check(last_rows == 5, "binning 1, last line cut at 255 pixels: 5 rows");
        check_frame(1, 5, 1'b0, "binning 1, last line cut at 255 pixels", 31);
        clear_log();
        send_cut_frame(3, 256, 1);
        run_until_drained();
        check(last_rows == 3, "binning 1, last line cut at 1 pixel: 3 rows");
        check_frame(1, 3, 1'b0, "binning 1, last line cut at 1 pixel");

        clear_log();
        binning = 2'd1;
        send_cut_frame(5, 512, 300);
        run_until_drained();
        check(last_rows == 2, "binning 2, second line of a bin cut: 2 rows");
        check_frame(2, 2, 1'b0, "binning 2, second line of a bin cut", 18);
        clear_log();
        send_cut_frame(4, 512, 300);
        run_until_drained();
        check(last_rows == 2, "binning 2, first line of a bin cut: 2 rows");
        check_frame(2, 2, 1'b0, "binning 2, first line of a bin cut");

        clear_log();
        binning = 2'd2;
        send_cut_frame(7, 1024, 600);
        run_until_drained();
        check(last_rows == 1, "binning 4, last line of a bin cut: 1 row");
        check_frame(4, 1, 1'b0, "binning 4, last line of a bin cut", 18);
        clear_log();
        send_cut_frame(6, 1024, 600);
        run_until_drained();
        check(last_rows == 1, "binning 4, third line of a bin cut: 1 row");
        check_frame(4, 1, 1'b0, "binning 4, third line of a bin cut");
        binning = 2'd0;

        // Frame whose start rides on its first line start word
        clear_log();
        mark();
        send_lines(3, 256, 0);
        push(2'd3, 10'd0, 4);
        run_until_drained();
        check(starts == starts_before + 1 && drops == drops_before && dones == dones_before + 1 && last_rows == 3,
              "frame start carried by the first line start word: done with 3 rows");
        check_frame(1, 3, 1'b0, "frame start carried by the first line start word");

        // Line buffer BIST: ones written and read back, then a wrong background
        @(negedge clk);
        bist_clear <= 1'b1;
        @(negedge clk);
        bist_clear <= 1'b0;
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        @(negedge clk);
        bist_en <= 1'b1;
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        for (int a = 254; a < 258; a++) begin
            bist_op(1'b1, 1'b1, 1'b0, 11'(a), 1'b1);
        end
        for (int a = 254; a < 258; a++) begin
            bist_op(1'b1, 1'b0, 1'b1, 11'(a), 1'b1);
        end
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        repeat (4) @(negedge clk);
        check(bist_fail == 1'b0, "line buffer BIST reads pass, addresses beyond 255 skipped");
        bist_op(1'b1, 1'b0, 1'b1, 11'd255, 1'b0);
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        repeat (4) @(negedge clk);
        check(bist_fail == 1'b1, "line buffer BIST read with the wrong background fails");
        @(negedge clk);
        bist_en <= 1'b0;
        repeat (2) @(negedge clk);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #40ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
