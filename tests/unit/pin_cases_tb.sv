// ============================================================================
// pin_cases_tb.sv  Chip cases at the pins: frame edges and resets
// ============================================================================

`timescale 1ns/1ps

module pin_cases_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CORE_HALF_NS  = 5.787;
    localparam real PIX_HALF_NS   = 11.574;
    localparam real PIX_PERIOD_NS = 23.148;
    localparam real PIX_DRIVE_NS  = 12.0;
    localparam real RPT_HALF_NS   = 11.574;
    localparam real SPI_HALF_NS   = 50.0;
    localparam real EDGE_40_NS    = 3950.0;

    localparam int          PACKET_WORDS  = 34;
    localparam logic [15:0] PACKET_HEADER = 16'h5AC3;
    localparam int          LINE_BLANK    = 8;
    localparam int          FRAME_PORCH   = 6;

    localparam logic [6:0] ADDR_CONTROL       = 7'h01;
    localparam logic [6:0] ADDR_COMMAND       = 7'h02;
    localparam logic [6:0] ADDR_STATUS        = 7'h03;
    localparam logic [6:0] ADDR_IRQ_STATUS    = 7'h04;
    localparam logic [6:0] ADDR_FRAME_NUMBERS = 7'h05;
    localparam logic [6:0] ADDR_PAIR_COUNT    = 7'h06;
    localparam logic [6:0] ADDR_DROP_COUNT    = 7'h07;
    localparam logic [6:0] ADDR_SITE_COUNTS   = 7'h08;
    localparam logic [6:0] ADDR_BIST_RESULT   = 7'h09;
    localparam logic [6:0] ADDR_RECORD_HIGH   = 7'h0A;
    localparam logic [6:0] ADDR_H0            = 7'h10;
    localparam logic [6:0] ADDR_SITE_GRID     = 7'h1A;
    localparam logic [6:0] ADDR_ENABLE_LOW    = 7'h1B;
    localparam logic [6:0] ADDR_ENABLE_HIGH   = 7'h1C;
    localparam logic [6:0] ADDR_THRESHOLD     = 7'h1D;
    localparam logic [6:0] ADDR_RECORD        = 7'h40;

    localparam logic [31:0] COMMAND_COMMIT = 32'h1;
    localparam logic [31:0] COMMAND_SOFT   = 32'h2;
    localparam logic [2:0]  STATUS_ROWS    = 3'd6;

    // ========================================================================
    // Pins and design
    // ========================================================================

    logic        core_clk        = 1'b0;
    logic        rst_n           = 1'b0;
    wire         irq;
    logic        pix_clk         = 1'b0;
    logic [9:0]  pix_data        = 10'd0;
    logic        pix_line_valid  = 1'b0;
    logic        pix_frame_valid = 1'b0;
    logic        rpt_clk         = 1'b0;
    wire  [15:0] rpt_data;
    wire         rpt_valid;
    logic        rpt_ready       = 1'b1;
    logic        spi_sclk        = 1'b0;
    logic        spi_cs_n        = 1'b1;
    logic        spi_mosi        = 1'b0;
    wire         spi_miso;
    logic        bist_go         = 1'b0;
    wire         bist_done;
    wire         bist_fail;

    pipestone dut (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .irq             (irq),
        .pix_clk         (pix_clk),
        .pix_data        (pix_data),
        .pix_line_valid  (pix_line_valid),
        .pix_frame_valid (pix_frame_valid),
        .rpt_clk         (rpt_clk),
        .rpt_data        (rpt_data),
        .rpt_valid       (rpt_valid),
        .rpt_ready       (rpt_ready),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .bist_go         (bist_go),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // pix_clk is exactly twice the core period, so their phase stays fixed
    initial begin
        #1.3;
        forever #(CORE_HALF_NS) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever #(PIX_HALF_NS) pix_clk = ~pix_clk;
    end

    initial begin
        #7.9;
        forever #(RPT_HALF_NS) rpt_clk = ~rpt_clk;
    end

    // ========================================================================
    // Results
    // ========================================================================

    string case_name     = "";
    string selected_case = "";
    int    case_passed   = 0;
    int    case_failed   = 0;
    int    total_passed  = 0;
    int    total_failed  = 0;

    function automatic void check(input bit condition, input string what);
        if (condition) begin
            case_passed++;
        end else begin
            case_failed++;
            $display("FAIL %s: %s (%0.3f ns)", case_name, what, $realtime);
        end
    endfunction

    function automatic void check_value(input string what, input logic [31:0] got, input logic [31:0] expected);
        check(got === expected, $sformatf("%s: got 0x%08h, expected 0x%08h", what, got, expected));
    endfunction

    function automatic void note(input string message);
        $display("  %s: %s", case_name, message);
    endfunction

    function automatic bit case_wanted(input string name);
        return selected_case == "" || selected_case == name;
    endfunction

    function automatic void begin_case(input string name);
        case_name = name;
        case_passed = 0;
        case_failed = 0;
        $display("case %s", name);
    endfunction

    // A case without a single check counts as failed
    function automatic void end_case();
        if (case_passed + case_failed == 0)
            check(1'b0, "no check ran");
        $display("case %s: %0d passed, %0d failed", case_name, case_passed, case_failed);
        total_passed += case_passed;
        total_failed += case_failed;
    endfunction

    initial begin
        #50ms;
        $display("FAIL %s: watchdog expired", case_name);
        $display("%0d passed, %0d failed", total_passed + case_passed, total_failed + case_failed + 1);
        $display("BENCH FAIL");
        $finish;
    end

    // ========================================================================
    // SPI host
    // ========================================================================

    // MOSI changes 20 ns after each rising edge, and MISO is sampled just
    // before the edge. Edge 40 comes EDGE_40_NS after the task starts.
    task automatic spi_transfer(input logic [47:0] bits, input int edges, output logic [31:0] miso_word);
        miso_word = '0;
        spi_cs_n = 1'b0;
        spi_mosi = bits[47];
        #(SPI_HALF_NS);
        for (int e = 1; e <= edges; e++) begin
            if (e >= 17)
                miso_word[48 - e] = spi_miso;
            spi_sclk = 1'b1;
            if (e < edges) begin
                #20.0;
                spi_mosi = bits[47 - e];
                #(SPI_HALF_NS - 20.0);
                spi_sclk = 1'b0;
                #(SPI_HALF_NS);
            end else begin
                #(SPI_HALF_NS);
                spi_sclk = 1'b0;
                #10.0;
                spi_cs_n = 1'b1;
            end
        end
        spi_mosi = 1'b0;
        #(2.0 * SPI_HALF_NS);
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] unused;
        spi_transfer({1'b0, address, data, 8'd0}, 40, unused);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        spi_transfer({1'b1, address, 8'd0, 32'd0}, 48, data);
    endtask

    task automatic reg_expect(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        reg_read(address, value);
        check_value(what, value & mask, expected & mask);
    endtask

    task automatic read_record(input int site, output logic [63:0] record);
        logic [31:0] low;
        logic [31:0] high;
        reg_read(ADDR_RECORD + 7'(site), low);
        reg_read(ADDR_RECORD_HIGH, high);
        record = {high, low};
    endtask

    function automatic logic [63:0] flagged_record(input logic [2:0] status, input int pair, input int site);
        return {status, 8'(pair), 9'd0, 9'd0, 25'd0, 6'(site), 4'd0};
    endfunction

    task automatic expect_record(input int site, input logic [63:0] expected, input string what);
        logic [63:0] record;
        read_record(site, record);
        check(record === expected, $sformatf("%s: record %0d is 0x%016h, expected 0x%016h", what, site,
                                             record, expected));
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    function automatic logic [31:0] grid(input int x0, input int y0, input int step_x, input int step_y);
        return {8'(step_y), 8'(step_x), 8'(y0), 8'(x0)};
    endfunction

    // Homography coefficients first, then the grid and enables, then commit
    task automatic configure(input logic [31:0] h [9], input logic [31:0] site_grid, input logic [63:0] enables,
                             input logic [31:0] control);
        for (int i = 0; i < 9; i++)
            if (h[i] != 32'd0)
                reg_write(ADDR_H0 + 7'(i), h[i]);
        reg_write(ADDR_SITE_GRID, site_grid);
        reg_write(ADDR_ENABLE_LOW, enables[31:0]);
        reg_write(ADDR_ENABLE_HIGH, enables[63:32]);
        reg_write(ADDR_COMMAND, COMMAND_COMMIT);
        reg_write(ADDR_CONTROL, control);
    endtask

    // ========================================================================
    // Report receiver
    // ========================================================================

    logic [15:0] report_words [$];
    realtime     last_word_time = 0.0;

    always @(posedge rpt_clk) begin
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            report_words.push_back(rpt_data);
            last_word_time = $realtime;
        end
    end

    task automatic wait_words(input int count, input real timeout_us, output bit arrived);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (report_words.size() < count && $realtime < limit)
            @(posedge rpt_clk);
        arrived = (report_words.size() >= count);
    endtask

    // Header fields and check word, and where every enabled site is flagged
    // also the sites word and zero sums
    task automatic expect_packet(input int pair, input int prev_frame, input int cur_frame,
                                 input logic [15:0] sites_word, input bit flagged, input real timeout_us,
                                 input string what);
        bit          arrived;
        logic [15:0] word [PACKET_WORDS];
        logic [15:0] parity;
        wait_words(PACKET_WORDS, timeout_us, arrived);
        check(arrived, $sformatf("%s: packet within %0.0f us (%0d words)", what, timeout_us, report_words.size()));
        if (!arrived)
            return;
        parity = 16'd0;
        for (int i = 0; i < PACKET_WORDS; i++) begin
            word[i] = report_words.pop_front();
            if (i < PACKET_WORDS - 1)
                parity ^= word[i];
        end
        check_value({what, ": packet header"}, 32'(word[0]), 32'(PACKET_HEADER));
        check_value({what, ": packet pair count"}, 32'(word[1]), 32'(pair));
        check_value({what, ": packet previous frame"}, 32'(word[2]), 32'(prev_frame));
        check_value({what, ": packet current frame"}, 32'(word[3]), 32'(cur_frame));
        if (flagged)
            for (int i = 4; i < PACKET_WORDS - 1; i++)
                check_value($sformatf("%s: packet word %0d", what, i), 32'(word[i]),
                            (i == 4) ? 32'(sites_word) : 32'd0);
        check_value({what, ": packet check word"}, 32'(word[PACKET_WORDS - 1]), 32'(parity));
    endtask

    // ========================================================================
    // Pixel port
    // ========================================================================

    realtime last_line_time = 0.0;
    event    last_line_event;
    int      texture_offset = 0;

    // Fixed texture, the same in every frame, so an unflagged site matches
    // at zero displacement
    function automatic logic [9:0] texture(input int line, input int column);
        logic [31:0] hash;
        hash = 32'(line) * 32'h9E37_79B1 ^ 32'(column) * 32'h85EB_CA77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B_3C6D;
        hash = hash ^ (hash >> 12);
        return hash[9:0];
    endfunction

    // The tasks set the drive values at a pix_clk edge, and the pins take
    // them PIX_DRIVE_NS later, to be sampled at the next edge. The clock
    // reaches the flops through its pad, so a nonblocking assignment to the
    // pins at the edge can be taken by that same edge. Every task below
    // starts and ends at an edge.
    logic [9:0] data_drive        = 10'd0;
    logic       line_valid_drive  = 1'b0;
    logic       frame_valid_drive = 1'b0;

    always @(posedge pix_clk) begin
        #(PIX_DRIVE_NS);
        pix_data        = data_drive;
        pix_line_valid  = line_valid_drive;
        pix_frame_valid = frame_valid_drive;
    end

    task automatic frame_open(input int porch);
        @(posedge pix_clk);
        frame_valid_drive = 1'b1;
        repeat (porch) @(posedge pix_clk);
    endtask

    task automatic frame_close();
        frame_valid_drive = 1'b0;
        line_valid_drive = 1'b0;
        @(posedge pix_clk);
        repeat (FRAME_PORCH) @(posedge pix_clk);
    endtask

    task automatic drive_line(input int line, input int count);
        for (int column = 0; column < count; column++) begin
            line_valid_drive = 1'b1;
            data_drive = texture(line + texture_offset, column);
            @(posedge pix_clk);
        end
    endtask

    // The start of the last line is marked, so that a case can place an
    // event after the frame end
    task automatic frame_lines(input int lines, input int pixels);
        for (int line = 0; line < lines; line++) begin
            if (line == lines - 1) begin
                last_line_time = $realtime;
                -> last_line_event;
            end
            drive_line(line, pixels);
            line_valid_drive = 1'b0;
            repeat (LINE_BLANK) @(posedge pix_clk);
        end
    endtask

    task automatic send_frame(input int lines, input int pixels);
        frame_open(FRAME_PORCH);
        frame_lines(lines, pixels);
        frame_close();
    endtask

    // Line number lines brings count pixels, and pix_frame_valid falls at the
    // next edge. pix_line_valid falls with it or tail edges later.
    task automatic send_cut_frame(input int lines, input int pixels, input int count, input int tail);
        frame_open(FRAME_PORCH);
        frame_lines(lines, pixels);
        drive_line(lines, count);
        frame_valid_drive = 1'b0;
        for (int i = 0; i < tail; i++) begin
            data_drive = texture(lines, count + i);
            @(posedge pix_clk);
        end
        frame_close();
    endtask

    // Time of the last pix_clk edge that samples pix_frame_valid high, from
    // the mark at the start of the last line
    function automatic realtime frame_last_edge(input int pixels);
        return last_line_time + real'(pixels + LINE_BLANK) * PIX_PERIOD_NS;
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================

    // SPI idle and the pixel pins low when rst_n rises
    task automatic chip_reset();
        rst_n = 1'b0;
        bist_go = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        frame_valid_drive = 1'b0;
        line_valid_drive = 1'b0;
        #200.0;
        rst_n = 1'b1;
        #300.0;
        report_words.delete();
    endtask

    // ========================================================================
    // BIST pins
    // ========================================================================

    task automatic pulse_bist_go();
        bist_go = 1'b1;
        #100.0;
        bist_go = 1'b0;
    endtask

    task automatic wait_bist_done(input real timeout_us, output bit done);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (bist_done !== 1'b1 && $realtime < limit)
            @(posedge core_clk);
        done = (bist_done === 1'b1);
    endtask

    // ========================================================================
    // Case 1A: frame without lines
    // ========================================================================

    int empty_widths [3] = '{1, 3, 20};

    task automatic case_frame_without_lines();
        logic [31:0] h [9] = '{default: 32'd0};
        string       what;
        begin_case("frame_without_lines");
        foreach (empty_widths[i]) begin
            what = $sformatf("frame valid for %0d edges", empty_widths[i]);
            chip_reset();
            configure(h, grid(8, 8, 30, 30), 64'hFFFF_FFFF_FFFF_FFFF, 32'h1);
            send_frame(40, 256);

            frame_open(empty_widths[i]);
            frame_close();

            expect_packet(1, 0, 1, 16'h0040, 1'b1, 100.0, what);
            reg_expect(ADDR_FRAME_NUMBERS, 32'hFFFF_FFFF, 32'h0001_0001, {what, ": FRAME_NUMBERS"});
            reg_expect(ADDR_STATUS, 32'h0000_03FF, 32'h0000_0218, {what, ": STATUS"});
            reg_expect(ADDR_PAIR_COUNT, 32'hFFFF_FFFF, 32'd1, {what, ": PAIR_COUNT"});
            reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": DROP_COUNT"});
            reg_expect(ADDR_SITE_COUNTS, 32'hFFFF_FFFF, 32'h0040_0000, {what, ": SITE_COUNTS"});
            expect_record(0, flagged_record(STATUS_ROWS, 1, 0), what);
            expect_record(63, flagged_record(STATUS_ROWS, 1, 63), what);
        end
        end_case();
    endtask

    // ========================================================================
    // Case 1B: frame start during a pair or BIST
    // ========================================================================

    task automatic case_frame_start_busy();
        logic [31:0] h [9] = '{default: 32'd0};
        logic [31:0] value;
        bit          done;
        realtime     go_time;
        begin_case("frame_start_busy");

        // Pair: site 0 alone is warped and correlated, which keeps the pair busy
        chip_reset();
        h[0] = 32'd1;
        h[4] = 32'd1;
        h[8] = 32'd1;
        configure(h, grid(8, 8, 16, 40), 64'h1, 32'h1);
        send_frame(40, 256);
        send_frame(40, 256);
        reg_read(ADDR_STATUS, value);
        check(value[1] === 1'b1, $sformatf("pair 1 in process before frame 2 (STATUS 0x%08h)", value));
        frame_open(0);
        expect_packet(1, 0, 1, 16'h0000, 1'b0, 1000.0, "pair 1 while frame 2 is open");
        #(last_word_time + 3000.0 - $realtime);
        @(posedge pix_clk);
        frame_lines(60, 256);
        frame_close();
        reg_expect(ADDR_STATUS, 32'h0000_03FF, 32'h0000_0218, "STATUS after frame 2");
        reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'd1, "DROP_COUNT after frame 2");
        reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS frame dropped");
        reg_expect(ADDR_PAIR_COUNT, 32'hFFFF_FFFF, 32'd1, "PAIR_COUNT after frame 2");
        reg_expect(ADDR_FRAME_NUMBERS, 32'hFFFF_FFFF, 32'h0002_0001, "FRAME_NUMBERS after frame 2");
        #20us;
        check_value("report words after pair 1", report_words.size(), 0);

        // BIST: the frame opens 5 us into the run, and its lines follow the end
        chip_reset();
        reg_write(ADDR_CONTROL, 32'h1);
        go_time = $realtime;
        fork
            pulse_bist_go();
            begin
                #(go_time + 5000.0 - $realtime);
                frame_open(0);
            end
        join
        wait_bist_done(1000.0, done);
        check(done, "bist_done rose");
        #3us;
        @(posedge pix_clk);
        frame_lines(8, 256);
        frame_close();
        reg_expect(ADDR_STATUS, 32'h0000_03FF, 32'h0000_0040, "STATUS after the frame over BIST");
        reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'd1, "DROP_COUNT after the frame over BIST");
        reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS frame dropped over BIST");
        reg_expect(ADDR_FRAME_NUMBERS, 32'hFFFF_FFFF, 32'h0, "FRAME_NUMBERS after the frame over BIST");
        end_case();
    endtask

    // ========================================================================
    // Case 2: line cut by the frame end
    // ========================================================================

    typedef struct {
        int binning;
        int corner_x;
        int corner_y;
        int shift;
        bit cut_previous;
        int count;
        int tail;
    } cut_t;

    cut_t cuts [6] = '{
        '{1, 20,  10,  0,  1'b0, 1,   0},
        '{1, 100, 12,  7,  1'b0, 200, 2},
        '{1, 60,  10,  15, 1'b0, 255, 0},
        '{1, 200, 150, 11, 1'b0, 64,  2},
        '{1, 30,  10,  5,  1'b1, 100, 2},
        '{2, 40,  10,  3,  1'b0, 300, 0}
    };

    // Site 0 alone with an identity homography (H2 shifts by a sixteenth).
    // The frame that is not cut holds 8 rows beyond every row the site reads.
    task automatic case_line_cut();
        logic [31:0] h [9];
        cut_t        cut;
        int          width;
        int          rows;
        string       what;
        string       which;
        begin_case("line_cut");
        foreach (cuts[i]) begin
            cut = cuts[i];
            width = 256 * cut.binning;
            which = "current";
            if (cut.cut_previous)
                which = "previous";
            what = $sformatf("b %0d, corner (%0d, %0d), H2 %0d, %s frame cut after %0d pixels, tail %0d",
                             cut.binning, cut.corner_x, cut.corner_y, cut.shift, which, cut.count, cut.tail);
            h = '{default: 32'd0};
            h[0] = 32'd16;
            h[2] = 32'(cut.shift);
            h[4] = 32'd16;
            h[8] = 32'd16;
            chip_reset();
            reg_write(ADDR_THRESHOLD, 32'd0);
            configure(h, grid(cut.corner_x, cut.corner_y, 16, 16), 64'h1,
                      32'h1 | (cut.binning == 2 ? 32'h2 : 32'h0));
            if (cut.cut_previous) begin
                rows = cut.corner_y + 16;
                send_cut_frame(rows * cut.binning, width, cut.count, cut.tail);
                send_frame((cut.corner_y + 30) * cut.binning, width);
            end else begin
                rows = cut.corner_y + 22;
                send_frame((cut.corner_y + 24) * cut.binning, width);
                send_cut_frame(rows * cut.binning + cut.binning - 1, width, cut.count, cut.tail);
            end
            expect_packet(1, 0, 1, 16'h0001, 1'b1, 400.0, what);
            expect_record(0, flagged_record(STATUS_ROWS, 1, 0), what);
            reg_expect(ADDR_SITE_COUNTS, 32'hFFFF_FFFF, 32'h0001_0000, {what, ": SITE_COUNTS"});
        end
        end_case();
    endtask

    // ========================================================================
    // Case 3: frame start against a soft reset
    // ========================================================================

    // The frame opens with its only line at a pix_clk edge, offset ns after
    // edge 40 of the soft reset write
    task automatic case_soft_reset_frame_start();
        logic [31:0] value;
        realtime     rise_time;
        realtime     write_time;
        string       captured;
        begin_case("soft_reset_frame_start");
        captured = "";
        for (int offset = -140; offset <= 16; offset += 4) begin
            chip_reset();
            reg_write(ADDR_CONTROL, 32'h1);
            @(posedge pix_clk);
            rise_time = $realtime + 200.0 * PIX_PERIOD_NS;
            write_time = rise_time - real'(offset) - EDGE_40_NS;
            fork
                begin
                    #(write_time - $realtime);
                    reg_write(ADDR_COMMAND, COMMAND_SOFT);
                end
                begin
                    repeat (199) @(posedge pix_clk);
                    frame_valid_drive = 1'b1;
                    frame_lines(1, 256);
                    frame_close();
                end
            join
            #2us;
            reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'd0,
                       $sformatf("DROP_COUNT, frame %0d ns from edge 40", offset));
            reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'h0,
                       $sformatf("IRQ_STATUS[1], frame %0d ns from edge 40", offset));
            reg_read(ADDR_STATUS, value);
            captured = {captured, value[3] ? "c" : "-"};
        end
        note($sformatf("frame captured (c) per offset from -140 ns: %s", captured));
        end_case();
    endtask

    // ========================================================================
    // Case 4: soft reset or bist_go just after a frame end
    // ========================================================================

    // One stored frame, a committed staging set, then a 32-line frame with
    // the event placed delay ns after its last edge with pix_frame_valid high
    task automatic frame_end_race(input bit use_bist, input int delay);
        logic [31:0] h [9] = '{default: 32'd0};
        logic [31:0] status;
        logic [31:0] pairs_before;
        logic [31:0] pairs_after;
        bit          done;
        string       what;
        what = $sformatf("soft reset %0d ns after the last frame edge", delay);
        if (use_bist)
            what = $sformatf("bist_go %0d ns after the last frame edge", delay);
        chip_reset();
        configure(h, grid(8, 8, 30, 30), 64'hFFFF_FFFF_FFFF_FFFF, 32'h1);
        send_frame(2, 256);
        reg_write(ADDR_SITE_GRID, grid(10, 10, 30, 30));
        reg_write(ADDR_COMMAND, COMMAND_COMMIT);
        reg_read(ADDR_STATUS, status);
        check(status[0] === 1'b1 && status[3] === 1'b1,
              $sformatf("%s: commit pending with store 0 valid (STATUS 0x%08h)", what, status));
        reg_read(ADDR_PAIR_COUNT, pairs_before);
        fork
            send_frame(32, 256);
            begin
                @(last_line_event);
                if (use_bist) begin
                    #(frame_last_edge(256) + real'(delay) - $realtime);
                    pulse_bist_go();
                end else begin
                    #(frame_last_edge(256) + real'(delay) - EDGE_40_NS - $realtime);
                    reg_write(ADDR_COMMAND, COMMAND_SOFT);
                end
            end
        join
        if (use_bist) begin
            wait_bist_done(1000.0, done);
            check(done, {what, ": bist_done rose"});
        end
        #2us;
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_PAIR_COUNT, pairs_after);
        check((status[0] === 1'b0 && pairs_after === pairs_before + 1) ||
              (status[0] === 1'b1 && pairs_after === pairs_before),
              $sformatf("%s: STATUS[0] %b with PAIR_COUNT %0d after %0d", what, status[0], pairs_after,
                        pairs_before));
        if (status[0])
            note({what, ": reset first"});
        else
            note({what, ": frame end first"});
    endtask

    task automatic case_frame_end_reset();
        begin_case("frame_end_reset");
        for (int delay = 80; delay <= 120; delay += 2)
            frame_end_race(1'b0, delay);
        for (int delay = 108; delay <= 128; delay += 10)
            frame_end_race(1'b1, delay);
        end_case();
    endtask

    // ========================================================================
    // Case 5: rst_n during BIST
    // ========================================================================

    int bist_delays [4] = '{100, 2000, 9000, 20000};

    task automatic case_reset_during_bist();
        logic [31:0] h [9] = '{default: 32'd0};
        logic [31:0] value;
        string       what;
        begin_case("reset_during_bist");
        foreach (bist_delays[i]) begin
            what = $sformatf("rst_n %0d core cycles into BIST", bist_delays[i]);
            note(what);
            chip_reset();
            fork
                pulse_bist_go();
                repeat (bist_delays[i]) @(posedge core_clk);
            join
            check(bist_done === 1'b0, {what, ": BIST still running"});
            rst_n = 1'b0;
            #200.0;
            rst_n = 1'b1;
            #300.0;
            check(bist_done === 1'b0 && bist_fail === 1'b0, {what, ": bist_done and bist_fail low"});
            value = {$urandom} | 32'h1;
            reg_write(ADDR_H0 + 7'd3, value);
            reg_expect(ADDR_H0 + 7'd3, 32'hFFFF_FFFF, value, {what, ": H3 written and read"});
            reg_expect(ADDR_BIST_RESULT, 32'hFFFF_FFFF, 32'd0, {what, ": BIST_RESULT"});
            reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, {what, ": STATUS"});
            configure(h, grid(8, 8, 30, 30), 64'h0000_0000_FFFF_FFFF, 32'h1);
            send_frame(2, 256);
            send_frame(3, 256);
            expect_packet(1, 0, 1, 16'h0020, 1'b1, 100.0, {what, ": pair after the reset"});
        end
        end_case();
    endtask

    // ========================================================================
    // Case 6: camera running through rst_n
    // ========================================================================

    typedef struct {
        int  fall_line;
        real fall_ns;
        real low_ns;
    } through_t;

    // rst_n falls fall_ns after the start of line fall_line, inside the line
    // or in its blanking, and rises low_ns later inside a later line
    through_t throughs [3] = '{
        '{3, 1500.0, 200.0},
        '{5, 6000.0, 7000.0},
        '{0, 100.0,  400.0}
    };

    // Status, pair, displacement and site of a record, without the score
    localparam logic [63:0] RECORD_NO_SCORE = {3'b111, 8'hFF, 9'h1FF, 9'h1FF, 25'd0, 6'h3F, 4'hF};

    // Site 0 alone with an identity homography, so that two frames of the
    // same texture give an accepted site at zero displacement
    task automatic configure_site_zero();
        logic [31:0] h [9] = '{default: 32'd0};
        h[0] = 32'd16;
        h[4] = 32'd16;
        h[8] = 32'd16;
        reg_write(ADDR_THRESHOLD, 32'd0);
        configure(h, grid(20, 10, 16, 16), 64'h1, 32'h1);
    endtask

    task automatic expect_accepted_pair(input int pair, input int prev_frame, input int cur_frame,
                                        input string what);
        logic [63:0] record;
        expect_packet(pair, prev_frame, cur_frame, 16'h0100, 1'b0, 400.0, what);
        read_record(0, record);
        check((record & RECORD_NO_SCORE) === flagged_record(3'd0, pair, 0),
              $sformatf("%s: record 0 is 0x%016h, expected accepted at zero displacement", what, record));
    endtask

    // The frame through the reset carries another texture, so that any of
    // its pixels left in a store would move the match of the next pair
    task automatic case_camera_through_reset();
        logic [31:0] value;
        through_t    through;
        string       what;
        begin_case("camera_through_reset");
        foreach (throughs[i]) begin
            through = throughs[i];
            what = $sformatf("rst_n %0.0f ns into line %0d for %0.0f ns", through.fall_ns, through.fall_line,
                             through.low_ns);
            chip_reset();
            configure_site_zero();
            send_frame(40, 256);
            reg_expect(ADDR_STATUS, 32'h0000_03FF, 32'h0000_0008, {what, ": STATUS before the reset"});

            texture_offset = 57;
            fork
                send_frame(40, 256);
                begin
                    wait (pix_line_valid === 1'b1);
                    for (int line = 0; line < through.fall_line; line++) begin
                        wait (pix_line_valid === 1'b0);
                        wait (pix_line_valid === 1'b1);
                    end
                    #(through.fall_ns);
                    rst_n = 1'b0;
                    #(through.low_ns);
                    rst_n = 1'b1;
                    #300.0;
                    check(pix_frame_valid === 1'b1, {what, ": frame still open at the release"});
                    configure_site_zero();
                    reg_expect(ADDR_STATUS, 32'h0000_03FF, 32'h0000_0001, {what, ": STATUS during the frame"});
                    check(pix_frame_valid === 1'b1, {what, ": frame still open after the configuration"});
                end
            join
            texture_offset = 0;

            #2us;
            reg_expect(ADDR_FRAME_NUMBERS, 32'hFFFF_FFFF, 32'd0, {what, ": FRAME_NUMBERS after the frame"});
            reg_expect(ADDR_STATUS, 32'h0000_03FF, 32'h0000_0001, {what, ": STATUS after the frame"});
            reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, {what, ": IRQ_STATUS after the frame"});
            reg_expect(ADDR_PAIR_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": PAIR_COUNT after the frame"});
            reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": DROP_COUNT after the frame"});
            check_value({what, ": report words after the frame"}, report_words.size(), 0);

            send_frame(40, 256);
            send_frame(40, 256);
            expect_accepted_pair(1, 0, 1, {what, ": pair after the reset"});
            reg_expect(ADDR_FRAME_NUMBERS, 32'hFFFF_FFFF, 32'h0001_0001, {what, ": FRAME_NUMBERS after the pair"});
            reg_read(ADDR_STATUS, value);
            check(value[4:3] === 2'b11 && value[0] === 1'b0,
                  $sformatf("%s: both stores valid, commit done (STATUS 0x%08h)", what, value));
        end
        end_case();
    endtask

    // ========================================================================
    // Case 7: frame start at the first pix_clk edges after rst_n
    // ========================================================================

    real release_phases [3] = '{2.0, 11.5, 21.0};

    // rst_n rises phase ns after a pix_clk edge. The frame is first sampled
    // high at edge start_edge after the rise, or while rst_n is low for 0.
    // Capture is off after rst_n, so the frame is judged by the number that
    // the next frame takes.
    task automatic case_frame_start_after_reset();
        string what;
        bit    seen;
        begin_case("frame_start_after_reset");
        foreach (release_phases[p]) begin
            for (int start_edge = 0; start_edge <= 4; start_edge++) begin
                what = $sformatf("frame at edge %0d, release %0.1f ns after an edge", start_edge,
                                 release_phases[p]);
                seen = (start_edge >= 3);
                chip_reset();
                rst_n = 1'b0;
                #200.0;
                @(posedge pix_clk);
                if (start_edge == 0)
                    frame_valid_drive = 1'b1;
                @(posedge pix_clk);
                #(release_phases[p]);
                rst_n = 1'b1;
                if (start_edge == 1) begin
                    frame_valid_drive = 1'b1;
                    pix_frame_valid = 1'b1;
                end
                if (start_edge >= 2) begin
                    repeat (start_edge - 1) @(posedge pix_clk);
                    frame_valid_drive = 1'b1;
                end
                repeat (FRAME_PORCH) @(posedge pix_clk);
                frame_lines(2, 256);
                frame_close();

                reg_write(ADDR_CONTROL, 32'h1);
                send_frame(2, 256);
                reg_expect(ADDR_FRAME_NUMBERS, 32'hFFFF_FFFF, seen ? 32'h0001_0001 : 32'h0,
                           {what, ": FRAME_NUMBERS"});
                reg_expect(ADDR_STATUS, 32'h0000_03FF, 32'h0000_0008, {what, ": STATUS"});
                reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": DROP_COUNT"});
            end
        end
        end_case();
    endtask

    // ========================================================================
    // Case 8: frame start at the end of BIST
    // ========================================================================

    realtime bist_done_time = 0.0;

    always @(posedge bist_done)
        bist_done_time = $realtime;

    task automatic hold_bist_go(input int cycles);
        bist_go = 1'b1;
        #(real'(cycles) * 2.0 * CORE_HALF_NS);
        bist_go = 1'b0;
    endtask

    int bist_end_offsets [4] = '{80, 83, 86, 89};

    // The first run measures bist_go to bist_done with bist_go placed where a
    // frame would rise. The later runs place bist_go so that bist_done comes
    // offset ns after pix_frame_valid rises. bist_done can only rise at a
    // core_clk edge, so the offset that is reached is noted for every run.
    task automatic case_bist_end_frame_start();
        logic [31:0] drops;
        logic [31:0] irq_bits;
        logic [31:0] status;
        realtime     go_time;
        realtime     rise_time;
        real         bist_time;
        int          edges;
        bit          done;
        string       what;
        string       outcome;
        begin_case("bist_end_frame_start");

        // BIST time
        chip_reset();
        reg_write(ADDR_CONTROL, 32'h1);
        @(posedge pix_clk);
        #(PIX_DRIVE_NS);
        go_time = $realtime;
        hold_bist_go(20);
        wait_bist_done(1000.0, done);
        check(done, "bist_done rose in the timing run");
        bist_time = bist_done_time - go_time;
        note($sformatf("bist_go to bist_done %0.3f ns", bist_time));
        edges = int'(bist_time / PIX_PERIOD_NS) + 100;

        foreach (bist_end_offsets[i]) begin
            chip_reset();
            reg_write(ADDR_CONTROL, 32'h1);
            @(posedge pix_clk);
            rise_time = $realtime + real'(edges) * PIX_PERIOD_NS + PIX_DRIVE_NS;
            go_time = rise_time + real'(bist_end_offsets[i]) - bist_time;
            fork
                begin
                    #(go_time - $realtime);
                    hold_bist_go(20);
                end
                begin
                    repeat (edges - 1) @(posedge pix_clk);
                    frame_open(1);
                    frame_lines(2, 256);
                    frame_close();
                end
            join
            wait_bist_done(1000.0, done);
            what = $sformatf("frame %0d ns before bist_done (%0.3f ns reached)", bist_end_offsets[i],
                             bist_done_time - rise_time);
            check(done, {what, ": bist_done rose"});

            #2us;
            reg_read(ADDR_DROP_COUNT, drops);
            reg_read(ADDR_IRQ_STATUS, irq_bits);
            reg_read(ADDR_STATUS, status);
            outcome = "lost";
            if (drops === 32'd1 && irq_bits[1] === 1'b1 && status[4:3] === 2'b00)
                outcome = "dropped";
            else if (status[3] === 1'b1 && drops === 32'd0)
                outcome = "captured";
            check(outcome != "lost",
                  $sformatf("%s: neither dropped nor captured (DROP_COUNT %0d, IRQ_STATUS 0x%08h, STATUS 0x%08h)",
                            what, drops, irq_bits, status));
            note({what, ": ", outcome});
        end
        end_case();
    endtask

    // ========================================================================
    // Case 9: frame blanking of a single pix_clk edge
    // ========================================================================

    typedef struct {
        int corner_x;
        int corner_y;
        int shift;
    } blank_site_t;

    blank_site_t blank_sites [3] = '{
        '{20,  10,  0},
        '{100, 60,  7},
        '{200, 150, 13}
    };

    // Frame a is one line of 256 pixels with both valids high from its first
    // edge. Frame b follows after blank edges with both valids low, opens with
    // its first line and has one edge between lines.
    task automatic send_abutted_frames(input int blank, input int lines);
        @(posedge pix_clk);
        frame_valid_drive = 1'b1;
        drive_line(0, 256);
        frame_valid_drive = 1'b0;
        line_valid_drive = 1'b0;
        repeat (blank) @(posedge pix_clk);
        frame_valid_drive = 1'b1;
        for (int line = 0; line < lines; line++) begin
            if (line > 0) begin
                line_valid_drive = 1'b0;
                @(posedge pix_clk);
            end
            drive_line(line, 256);
        end
        frame_close();
    endtask

    // Frame b holds just the rows that site 0 reads from the previous frame,
    // so a first line one pixel short flags the site in pair (b, c)
    task automatic blank_edges_run(input int blank, input blank_site_t site, input int lines_c);
        logic [31:0] h [9] = '{default: 32'd0};
        logic [63:0] record;
        bit          arrived;
        string       what;
        what = $sformatf("%0d blank edges, corner (%0d, %0d), H2 %0d, frame c %0d lines", blank, site.corner_x,
                         site.corner_y, site.shift, lines_c);
        h[0] = 32'd16;
        h[2] = 32'(site.shift);
        h[4] = 32'd16;
        h[8] = 32'd16;
        chip_reset();
        reg_write(ADDR_THRESHOLD, 32'd0);
        configure(h, grid(site.corner_x, site.corner_y, 16, 16), 64'h1, 32'h1);
        reg_write(ADDR_COMMAND, COMMAND_SOFT);
        reg_expect(ADDR_STATUS, 32'h0000_0018, 32'h0, {what, ": no store valid after the soft reset"});

        send_abutted_frames(blank, site.corner_y + 17);
        expect_packet(1, 0, 1, 16'h0001, 1'b1, 400.0, {what, ": pair (a, b)"});

        send_frame(lines_c, 256);
        wait_words(PACKET_WORDS, 400.0, arrived);
        if (arrived)
            check_value({what, ": pair (b, c) packet word 4"}, 32'(report_words[4]), 32'h0100);
        expect_packet(2, 1, 2, 16'h0100, 1'b0, 400.0, {what, ": pair (b, c)"});
        read_record(0, record);
        check(record[63:53] === {3'd0, 8'd2},
              $sformatf("%s: record 0 is 0x%016h, expected accepted in pair 2", what, record));
    endtask

    task automatic case_one_edge_blanking();
        begin_case("one_edge_blanking");
        foreach (blank_sites[i]) begin
            blank_edges_run(1, blank_sites[i], blank_sites[i].corner_y + 23 + 4 * i);
            blank_edges_run(2, blank_sites[i], blank_sites[i].corner_y + 23 + 4 * i);
        end
        end_case();
    endtask

    // ========================================================================
    // Case 10: run of short frames
    // ========================================================================

    int short_counts [3] = '{24, 29, 34};

    // Frames without lines, with pix_frame_valid high for 1, 2 and 3 edges in
    // turn and then low for a single edge
    task automatic send_short_frames(input int count);
        @(posedge pix_clk);
        for (int i = 0; i < count; i++) begin
            frame_valid_drive = 1'b1;
            repeat (1 + i % 3) @(posedge pix_clk);
            frame_valid_drive = 1'b0;
            @(posedge pix_clk);
        end
        repeat (FRAME_PORCH) @(posedge pix_clk);
    endtask

    // Frames 0 and 1 are captured and start pair 1, which is still busy when
    // the last frame ends, so every later frame is dropped and counted
    task automatic case_short_frames();
        logic [31:0] h [9] = '{default: 32'd0};
        int          count;
        string       what;
        begin_case("short_frames");
        foreach (short_counts[i]) begin
            count = short_counts[i];
            what = $sformatf("%0d short frames", count);
            chip_reset();
            configure(h, grid(8, 8, 30, 30), 64'hFFFF_FFFF_FFFF_FFFF, 32'h1);
            reg_write(ADDR_COMMAND, COMMAND_SOFT);
            reg_expect(ADDR_STATUS, 32'h0000_0018, 32'h0, {what, ": no store valid after the soft reset"});

            send_short_frames(count);
            check_value({what, ": report words at the last frame end"}, report_words.size(), 0);
            #2us;
            reg_expect(ADDR_FRAME_NUMBERS, 32'hFFFF_FFFF, (32'(count - 1) << 16) | 32'h1,
                       {what, ": FRAME_NUMBERS"});
            reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'(count - 2), {what, ": DROP_COUNT"});
            expect_packet(1, 0, 1, 16'h0040, 1'b1, 100.0, what);
            expect_record(0, flagged_record(STATUS_ROWS, 1, 0), what);
            expect_record(63, flagged_record(STATUS_ROWS, 1, 63), what);
            reg_expect(ADDR_PAIR_COUNT, 32'hFFFF_FFFF, 32'd1, {what, ": PAIR_COUNT"});
        end
        end_case();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // rst_n during BIST runs last, because a broken quiet cycle stops the
    // simulation at the SRAM wrapper assertion
    initial begin
        void'($value$plusargs("case=%s", selected_case));
        if (case_wanted("frame_without_lines"))
            case_frame_without_lines();
        if (case_wanted("frame_start_busy"))
            case_frame_start_busy();
        if (case_wanted("line_cut"))
            case_line_cut();
        if (case_wanted("soft_reset_frame_start"))
            case_soft_reset_frame_start();
        if (case_wanted("frame_end_reset"))
            case_frame_end_reset();
        if (case_wanted("camera_through_reset"))
            case_camera_through_reset();
        if (case_wanted("frame_start_after_reset"))
            case_frame_start_after_reset();
        if (case_wanted("bist_end_frame_start"))
            case_bist_end_frame_start();
        if (case_wanted("one_edge_blanking"))
            case_one_edge_blanking();
        if (case_wanted("short_frames"))
            case_short_frames();
        if (case_wanted("reset_during_bist"))
            case_reset_during_bist();
        if (total_passed + total_failed == 0)
            total_failed = 1;
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
