// ============================================================================
// pipestone_tb.sv  Self-checking chip testbench at the pads
// ============================================================================

`timescale 1ns / 1ps

module pipestone_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [15:0] PACKET_HEADER = 16'h5AC3;
    localparam int          PACKET_WORDS  = 34;
    localparam int          SITES         = 64;

    localparam real PIX_PERIOD_NS = 23.148;
    localparam real RPT_PERIOD_NS = 23.148;
    localparam real SPI_HALF_NS   = 50.0;

    localparam logic [6:0] ADDR_ID            = 7'h00;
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
    localparam logic [6:0] ADDR_SCALE         = 7'h19;
    localparam logic [6:0] ADDR_SITE_GRID     = 7'h1A;
    localparam logic [6:0] ADDR_ENABLE_LOW    = 7'h1B;
    localparam logic [6:0] ADDR_ENABLE_HIGH   = 7'h1C;
    localparam logic [6:0] ADDR_THRESHOLD     = 7'h1D;
    localparam logic [6:0] ADDR_RECORD        = 7'h40;

    localparam logic [31:0] CONTROL_CAPTURE   = 32'h0000_0001;
    localparam logic [31:0] CONTROL_IRQ_PAIR  = 32'h0000_0100;
    localparam logic [31:0] CONTROL_IRQ_DROP  = 32'h0000_0200;
    localparam logic [31:0] CONTROL_IRQ_BIST  = 32'h0000_0400;
    localparam logic [31:0] COMMAND_COMMIT    = 32'h0000_0001;
    localparam logic [31:0] COMMAND_SOFT      = 32'h0000_0002;

    localparam int STATUS_COMMIT_PENDING = 0;
    localparam int STATUS_PAIR_BUSY      = 1;
    localparam int STATUS_CAPTURE        = 2;
    localparam int STATUS_STORE0_VALID   = 3;
    localparam int STATUS_STORE1_VALID   = 4;
    localparam int STATUS_BIST_RUNNING   = 5;
    localparam int STATUS_BIST_DONE      = 6;
    localparam int STATUS_BIST_FAIL      = 7;
    localparam int STATUS_PACKET_WAITING = 8;
    localparam int STATUS_NEWEST_STORE   = 9;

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
    logic        rpt_ready       = 1'b0;
    logic        spi_sclk        = 1'b0;
    logic        spi_cs_n        = 1'b1;
    logic        spi_mosi        = 1'b0;
    wire         spi_miso;
    logic        scan_en         = 1'b0;
    logic        test_mode       = 1'b0;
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
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .bist_go         (bist_go),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    // ========================================================================
    // Settings and result reporting
    // ========================================================================

    string test_name      = "workload";
    int    seed           = 1;
    real   core_period_ns = 11.574;
    real   watchdog_ms    = 0.0;
    bit    setup_ready    = 1'b0;
    int    errors         = 0;
    int    checks         = 0;
    int    columns        = 0;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        if (errors >= 40) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic void check_value(input string what, input logic [63:0] got, input logic [63:0] expected);
        checks++;
        if (got !== expected)
            fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
    endfunction

    function automatic void check_true(input string what, input bit condition);
        checks++;
        if (!condition)
            fail(what);
    endfunction

    function automatic void note(input string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    function automatic void finish_bench();
        if (errors == 0) begin
            $display("%0d checks passed", checks);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    endfunction

    // Watchdog
    initial begin
        wait (setup_ready);
        #(watchdog_ms * 1.0e6);
        $display("BENCH FAIL: watchdog expired at %0.3f ns in test %s", $realtime, test_name);
        $finish;
    end

    // ========================================================================
    // Clocks
    // ========================================================================

    real core_phase_ns = 0.0;
    real pix_phase_ns  = 0.0;
    real rpt_phase_ns  = 0.0;
    bit  rpt_clk_run   = 1'b1;

    longint core_cycle = 0;

    initial begin
        wait (setup_ready);
        #(core_phase_ns);
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        wait (setup_ready);
        #(pix_phase_ns);
        forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
    end

    // The report clock can be stopped low, as the receiver is allowed to do
    initial begin
        wait (setup_ready);
        #(rpt_phase_ns);
        forever begin
            #(RPT_PERIOD_NS / 2.0);
            if (rpt_clk_run || rpt_clk)
                rpt_clk = ~rpt_clk;
        end
    end

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    task automatic core_cycles_wait(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_us(input real microseconds);
        #(microseconds * 1000.0);
    endtask

    // ========================================================================
    // Chip reset
    // ========================================================================

    realtime reset_rise_time = 0.0;

    // spi_sclk must be low with spi_cs_n high when rst_n rises
    task automatic chip_reset(input real low_ns);
        rst_n = 1'b0;
        #(low_ns);
        if (spi_sclk !== 1'b0 || spi_cs_n !== 1'b1)
            fail("bench error: SPI not idle at reset release");
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        bench_reset_state();
    endtask

    // Outputs held inactive while every domain is in reset
    always @(posedge rpt_clk)
        if (!rst_n && rpt_valid === 1'b1)
            fail("rpt_valid high while rst_n is low");

    always @(posedge core_clk)
        if (!rst_n && (irq !== 1'b0 || bist_done !== 1'b0))
            fail($sformatf("irq %b or bist_done %b high while rst_n is low", irq, bist_done));

    always @(posedge core_clk)
        if (setup_ready && rst_n && $realtime > reset_rise_time + 500.0 &&
            (irq === 1'bx || rpt_valid === 1'bx || bist_done === 1'bx || bist_fail === 1'bx))
            fail("unknown level on a control output");

    // ========================================================================
    // Pixel port driver
    // ========================================================================

    real    pix_drive_ns      = 2.0;
    int     pix_line_blank    = 8;
    int     pix_frame_porch   = 6;
    int     frames_started    = 0;
    bit     frame_active      = 1'b0;
    longint frame_end_cycle   = 0;

    // Sensor frame of a case, raw pixels in raster order
    logic [9:0] frame_buffer [1024 * 1024];

    task automatic pix_step();
        @(posedge pix_clk);
        #(pix_drive_ns);
    endtask

    typedef struct {
        bit from_buffer;
        int lines;
        int pixels;
        int extra_pixels;
        int extra_lines;
    } frame_request_t;

    frame_request_t frame_requests [$];
    int             frames_issued = 0;
    int             frames_served = 0;
    event           frame_request_event;
    event           frame_done_event;

    // One process owns the pixel pins. A frame has lines x pixels from the
    // frame buffer (or random pixels), then extra random pixels on every
    // line and extra random lines. Pins change by nonblocking assignment at
    // the pix_clk edge (0 ns after it), which saves a time step per pixel.
    initial begin : pixel_engine
        frame_request_t request;
        wait (setup_ready);
        forever begin
            while (frame_requests.size() == 0)
                @(frame_request_event);
            request = frame_requests.pop_front();
            frame_active = 1'b1;
            @(posedge pix_clk);
            pix_frame_valid <= 1'b1;
            frames_started++;
            repeat (pix_frame_porch) @(posedge pix_clk);
            for (int line = 0; line < request.lines + request.extra_lines; line++) begin
                for (int column = 0; column < request.pixels + request.extra_pixels; column++) begin
                    pix_line_valid <= 1'b1;
                    if (request.from_buffer && line < request.lines && column < request.pixels)
                        pix_data <= frame_buffer[line * request.pixels + column];
                    else
                        pix_data <= 10'($urandom);
                    @(posedge pix_clk);
                end
                pix_line_valid <= 1'b0;
                pix_data <= 10'($urandom);
                repeat (pix_line_blank) @(posedge pix_clk);
            end
            pix_frame_valid <= 1'b0;
            @(posedge pix_clk);
            frame_end_cycle = core_cycle;
            repeat (pix_frame_porch) @(posedge pix_clk);
            frame_active = 1'b0;
            frames_served++;
            -> frame_done_event;
        end
    end

    task automatic send_frame(input bit from_buffer, input int lines, input int pixels,
                              input int extra_pixels, input int extra_lines);
        frame_request_t request;
        int             ticket;
        request.from_buffer = from_buffer;
        request.lines = lines;
        request.pixels = pixels;
        request.extra_pixels = extra_pixels;
        request.extra_lines = extra_lines;
        frame_requests.push_back(request);
        frames_issued++;
        ticket = frames_issued;
        -> frame_request_event;
        while (frames_served < ticket)
            @(frame_done_event);
    endtask

    task automatic send_short_frame(input int lines);
        send_frame(1'b0, lines, 256, 0, 0);
    endtask

    // ========================================================================
    // Report receiver
    // ========================================================================

    typedef struct {
        logic [15:0] word [PACKET_WORDS];
        int          length;
        realtime     time_done;
    } packet_t;

    packet_t     packets [$];
    packet_t     fragments [$];
    logic [15:0] parse_buffer [$];
    int          junk_words     = 0;
    int          words_received = 0;
    int          ready_percent  = 100;
    bit          ready_hold_low = 1'b0;
    real         ready_delay_ns = 4.0;

    function automatic logic [15:0] check_word_of(input logic [15:0] words [$]);
        logic [15:0] sum;
        sum = 16'd0;
        for (int i = 0; i < PACKET_WORDS - 1; i++)
            sum = sum ^ words[i];
        return sum;
    endfunction

    function automatic void push_fragment(input logic [15:0] words [$]);
        packet_t fragment;
        fragment.length = words.size();
        for (int i = 0; i < PACKET_WORDS; i++)
            fragment.word[i] = (i < words.size()) ? words[i] : 16'd0;
        fragment.time_done = $realtime;
        fragments.push_back(fragment);
    endfunction

    // A window of 34 words from a header that fails its check word is a short
    // packet: it is kept as a fragment and parsing resumes at the next header.
    function automatic void parse_word(input logic [15:0] word);
        packet_t     packet;
        int          next_header;
        logic [15:0] rest [$];
        if (parse_buffer.size() == 0 && word != PACKET_HEADER) begin
            junk_words++;
            if (junk_words <= 4)
                note($sformatf("word 0x%04h outside a packet", word));
        end else begin
            parse_buffer.push_back(word);
        end
        while (parse_buffer.size() >= PACKET_WORDS) begin
            if (check_word_of(parse_buffer) == parse_buffer[PACKET_WORDS - 1]) begin
                for (int i = 0; i < PACKET_WORDS; i++)
                    packet.word[i] = parse_buffer[i];
                packet.length = PACKET_WORDS;
                packet.time_done = $realtime;
                packets.push_back(packet);
                for (int i = 0; i < PACKET_WORDS; i++)
                    void'(parse_buffer.pop_front());
            end else begin
                next_header = -1;
                for (int i = 1; i < parse_buffer.size(); i++)
                    if (next_header < 0 && parse_buffer[i] == PACKET_HEADER)
                        next_header = i;
                if (next_header < 0) begin
                    push_fragment(parse_buffer);
                    parse_buffer.delete();
                end else begin
                    rest.delete();
                    for (int i = 0; i < next_header; i++)
                        rest.push_back(parse_buffer.pop_front());
                    push_fragment(rest);
                end
            end
            if (parse_buffer.size() > 0 && parse_buffer[0] != PACKET_HEADER) begin
                junk_words += parse_buffer.size();
                parse_buffer.delete();
            end
        end
    endfunction

    // Words left over are a short packet
    function automatic void parser_flush();
        if (parse_buffer.size() > 0)
            push_fragment(parse_buffer);
        parse_buffer.delete();
    endfunction

    function automatic void receiver_clear();
        packets.delete();
        fragments.delete();
        parse_buffer.delete();
        junk_words = 0;
    endfunction

    always @(posedge rpt_clk) begin
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            words_received++;
            parse_word(rpt_data);
        end
    end

    // rpt_ready changes between 2 ns and 12 ns after the edge
    initial begin
        bit next;
        wait (setup_ready);
        forever begin
            @(posedge rpt_clk);
            if (ready_hold_low)
                next = 1'b0;
            else
                next = ($urandom_range(99) < ready_percent);
            if (next != rpt_ready) begin
                #(ready_delay_ns);
                rpt_ready = next;
            end
        end
    end

    // ========================================================================
    // Interrupt monitor
    // ========================================================================

    longint irq_rise_cycle = 0;
    int     irq_rises      = 0;

    always @(posedge irq) begin
        irq_rise_cycle = core_cycle;
        irq_rises++;
    end

    // ========================================================================
    // SPI master
    // ========================================================================

    real     spi_mosi_delay_ns = 20.0;
    real     spi_gap_ns        = 100.0;
    int      spi_edge          = 0;
    realtime spi_edge8_time    = 0.0;
    realtime spi_last_edge8    = 0.0;
    bit      spi_abort         = 1'b0;

    typedef struct {
        logic [47:0] bits;
        int          count;
        real         cs_rise_ns;
        bit          check_miso;
        bit          compare;
        logic [31:0] mask;
        logic [31:0] expected;
        string       what;
    } spi_request_t;

    spi_request_t spi_requests [$];
    logic [31:0]  spi_results [int];
    realtime      spi_edge8_times [int];
    int           spi_issued = 0;
    int           spi_served = 0;
    event         spi_request_event;
    event         spi_done_event;

    // One process owns the SPI pins and serves the requests in order. Edge e
    // carries bits[48 - e]. A transfer stops after its edge count, and
    // spi_cs_n rises cs_rise_ns after that edge. A zero delay is driven one
    // picosecond after the edge, the resolution of the simulation. MISO is
    // sampled just before each rising edge, where the host samples it.
    initial begin : spi_engine
        spi_request_t request;
        logic [31:0]  miso_word;
        real          rise_ns;
        bit           stopped;
        wait (setup_ready);
        forever begin
            while (spi_requests.size() == 0)
                @(spi_request_event);
            request = spi_requests.pop_front();
            miso_word = 32'd0;
            stopped = 1'b0;
            spi_edge = 0;
            rise_ns = (request.cs_rise_ns < 0.001) ? 0.001 : request.cs_rise_ns;
            #(1.0);
            spi_cs_n = 1'b0;
            spi_mosi = request.bits[47];
            #(SPI_HALF_NS);
            for (int e = 1; e <= request.count; e++) begin
                if (spi_abort) begin
                    stopped = 1'b1;
                    break;
                end
                if (e >= 17 && e <= 48)
                    miso_word[48 - e] = spi_miso;
                else if (request.check_miso && e >= 2 && e <= 16 && spi_miso !== 1'b0)
                    fail($sformatf("MISO %b before edge 16 of a read, at edge %0d", spi_miso, e));
                spi_sclk = 1'b1;
                spi_edge = e;
                if (e == 8)
                    spi_edge8_time = $realtime;
                if (e == request.count) begin
                    if (rise_ns < SPI_HALF_NS) begin
                        #(rise_ns);
                        spi_cs_n = 1'b1;
                        #(SPI_HALF_NS - rise_ns);
                        spi_sclk = 1'b0;
                    end else begin
                        #(SPI_HALF_NS);
                        spi_sclk = 1'b0;
                        #(rise_ns - SPI_HALF_NS);
                        spi_cs_n = 1'b1;
                    end
                end else begin
                    #(spi_mosi_delay_ns);
                    spi_mosi = (e < 48) ? request.bits[47 - e] : 1'($urandom);
                    #(SPI_HALF_NS - spi_mosi_delay_ns);
                    spi_sclk = 1'b0;
                    if (spi_abort) begin
                        stopped = 1'b1;
                        break;
                    end
                    #(SPI_HALF_NS);
                end
            end
            if (stopped) begin
                spi_sclk = 1'b0;
                spi_cs_n = 1'b1;
            end
            spi_mosi = 1'b0;
            #(spi_gap_ns);
            spi_served++;
            if (request.compare)
                check_value($sformatf("%s (register 0x%02h)", request.what, request.bits[46:40]),
                            64'(miso_word & request.mask), 64'(request.expected & request.mask));
            spi_results[spi_served] = miso_word;
            spi_edge8_times[spi_served] = spi_edge8_time;
            -> spi_done_event;
        end
    end

    // Requests are queued, and the caller waits for its own transfer. The
    // engine compares the read data where a check is asked for.
    task automatic spi_call(input logic [47:0] bits, input int count, input real cs_rise_ns,
                            input bit compare, input logic [31:0] mask, input logic [31:0] expected,
                            input string what, output logic [31:0] miso_word);
        spi_request_t request;
        int           ticket;
        request.bits = bits;
        request.count = count;
        request.cs_rise_ns = cs_rise_ns;
        request.check_miso = bits[47];
        request.compare = compare;
        request.mask = mask;
        request.expected = expected;
        request.what = what;
        spi_requests.push_back(request);
        spi_issued++;
        ticket = spi_issued;
        -> spi_request_event;
        while (spi_served < ticket)
            @(spi_done_event);
        miso_word = spi_results[ticket];
        spi_last_edge8 = spi_edge8_times[ticket];
        spi_results.delete(ticket);
        spi_edge8_times.delete(ticket);
    endtask

    task automatic reg_write_cut(input logic [6:0] address, input logic [31:0] data,
                                 input int count, input real cs_rise_ns);
        logic [31:0] unused;
        spi_call({1'b0, address, data, 8'd0}, count, cs_rise_ns, 1'b0, 32'd0, 32'd0, "", unused);
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] unused;
        spi_call({1'b0, address, data, 8'd0}, 40, 60.0, 1'b0, 32'd0, 32'd0, "", unused);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        spi_call({1'b1, address, 8'd0, 32'd0}, 48, 60.0, 1'b0, 32'd0, 32'd0, "", data);
    endtask

    task automatic reg_read_cut(input logic [6:0] address, input int count, output logic [31:0] data);
        spi_call({1'b1, address, 8'd0, 32'd0}, count, 60.0, 1'b0, 32'd0, 32'd0, "", data);
    endtask

    task automatic reg_check(input logic [6:0] address, input logic [31:0] expected, input string what);
        logic [31:0] unused;
        spi_call({1'b1, address, 8'd0, 32'd0}, 48, 60.0, 1'b1, 32'hFFFF_FFFF, expected, what, unused);
    endtask

    task automatic reg_check_masked(input logic [6:0] address, input logic [31:0] mask,
                                    input logic [31:0] expected, input string what);
        logic [31:0] unused;
        spi_call({1'b1, address, 8'd0, 32'd0}, 48, 60.0, 1'b1, mask, expected, what, unused);
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(ADDR_STATUS, status);
    endtask

    task automatic read_record(input int site, output logic [63:0] record);
        logic [31:0] low;
        logic [31:0] high;
        reg_read(ADDR_RECORD + 7'(site), low);
        reg_read(ADDR_RECORD_HIGH, high);
        record = {high, low};
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    typedef struct {
        logic [31:0] h [9];
        logic [31:0] scale;
        logic [31:0] grid;
        logic [31:0] enable_low;
        logic [31:0] enable_high;
        logic [31:0] threshold;
    } config_t;

    config_t config_zero;
    config_t active_config;

    task automatic write_config(input config_t cfg);
        for (int i = 0; i < 9; i++)
            reg_write(ADDR_H0 + 7'(i), cfg.h[i]);
        reg_write(ADDR_SCALE, cfg.scale);
        reg_write(ADDR_SITE_GRID, cfg.grid);
        reg_write(ADDR_ENABLE_LOW, cfg.enable_low);
        reg_write(ADDR_ENABLE_HIGH, cfg.enable_high);
        reg_write(ADDR_THRESHOLD, cfg.threshold);
    endtask

    // Pairs on frames of a few lines flag every enabled site before the warp,
    // so only the grid and the enables matter
    task automatic write_grid(input config_t cfg);
        reg_write(ADDR_SITE_GRID, cfg.grid);
        reg_write(ADDR_ENABLE_LOW, cfg.enable_low);
        reg_write(ADDR_ENABLE_HIGH, cfg.enable_high);
    endtask

    task automatic check_staging(input config_t cfg, input string what);
        for (int i = 0; i < 9; i++)
            reg_check(ADDR_H0 + 7'(i), cfg.h[i], {what, " H"});
        reg_check(ADDR_SCALE, cfg.scale & 32'h0000_FFFF, {what, " SCALE"});
        reg_check(ADDR_SITE_GRID, cfg.grid, {what, " SITE_GRID"});
        reg_check(ADDR_ENABLE_LOW, cfg.enable_low, {what, " SITE_ENABLE_LOW"});
        reg_check(ADDR_ENABLE_HIGH, cfg.enable_high, {what, " SITE_ENABLE_HIGH"});
        reg_check(ADDR_THRESHOLD, cfg.threshold & 32'h0000_FFFF, {what, " THRESHOLD"});
    endtask

    function automatic config_t random_config();
        config_t cfg;
        for (int i = 0; i < 9; i++)
            cfg.h[i] = $urandom;
        cfg.scale = $urandom;
        cfg.grid = $urandom;
        cfg.enable_low = $urandom;
        cfg.enable_high = $urandom;
        cfg.threshold = $urandom;
        return cfg;
    endfunction

    function automatic config_t grid_config(input int x0, input int y0, input int step_x, input int step_y,
                                            input logic [63:0] enables);
        config_t cfg;
        cfg = config_zero;
        cfg.grid = {8'(step_y), 8'(step_x), 8'(y0), 8'(x0)};
        cfg.enable_low = enables[31:0];
        cfg.enable_high = enables[63:32];
        return cfg;
    endfunction

    // ========================================================================
    // Expected results
    // ========================================================================

    logic [15:0] expected_packet [PACKET_WORDS];
    logic [63:0] expected_record [SITES];
    bit          record_known [SITES];
    int          expected_status [SITES];
    bit          sums_known = 1'b1;
    int          enabled_sites = 0;
    int          rejected_total = 0;
    int          flagged_total  = 0;

    function automatic longint floor_divide(input longint numerator, input longint denominator);
        longint quotient;
        quotient = numerator / denominator;
        if ((numerator % denominator) != 0 && numerator < 0)
            quotient = quotient - 1;
        return quotient;
    endfunction

    // Status of a site that the chip flags, or -1 for a site that it warps
    // and correlates in full
    function automatic int site_status(input config_t cfg, input int site, input int prev_rows,
                                       input int cur_rows);
        int     cx;
        int     cy;
        logic   enabled;
        longint h [9];
        longint x;
        longint y;
        longint nx;
        longint ny;
        longint d;
        longint qx;
        longint qy;
        cx = int'(cfg.grid[7:0]) + (site % 8) * int'(cfg.grid[23:16]);
        cy = int'(cfg.grid[15:8]) + (site / 8) * int'(cfg.grid[31:24]);
        enabled = (site < 32) ? cfg.enable_low[site] : cfg.enable_high[site - 32];
        if (!enabled)
            return 7;
        if (cx < 8 || cx > 233 || cy < 8 || cy > 233)
            return 5;
        if (cy + 22 >= cur_rows)
            return 6;
        for (int i = 0; i < 9; i++)
            h[i] = longint'($signed(cfg.h[i]));
        for (int v = 0; v < 16; v++) begin
            for (int u = 0; u < 16; u++) begin
                x = cx + u;
                y = cy + v;
                nx = h[0] * x + h[1] * y + h[2];
                ny = h[3] * x + h[4] * y + h[5];
                d = h[6] * x + h[7] * y + h[8];
                if (d <= 0)
                    return 4;
                qx = floor_divide(16 * nx, d);
                qy = floor_divide(16 * ny, d);
                if (qx < 0 || qx >= 4080 || qy < 0 || qy >= 4080)
                    return 3;
                if ((qy >>> 4) + 1 >= prev_rows)
                    return 6;
            end
        end
        return -1;
    endfunction

    function automatic logic [63:0] flagged_record(input int status, input int pair, input int site);
        return {3'(status), 8'(pair), 9'd0, 9'd0, 25'd0, 6'(site), 4'd0};
    endfunction

    function automatic void seal_packet();
        logic [15:0] sum;
        sum = 16'd0;
        for (int i = 0; i < PACKET_WORDS - 1; i++)
            sum = sum ^ expected_packet[i];
        expected_packet[PACKET_WORDS - 1] = sum;
    endfunction

    // Expected records and packet of a pair whose sites the bench can judge.
    // Sites that are processed in full are checked for status class, pair
    // and site only, and the sums of such a pair are not checked.
    function automatic void expect_flagged_pair(input config_t cfg, input int prev_rows, input int cur_rows,
                                                input int pair, input int prev_frame, input int cur_frame);
        int accepted_unknown;
        int flagged;
        accepted_unknown = 0;
        flagged = 0;
        sums_known = 1'b1;
        enabled_sites = 0;
        for (int s = 0; s < SITES; s++) begin
            expected_status[s] = site_status(cfg, s, prev_rows, cur_rows);
            record_known[s] = (expected_status[s] >= 0);
            if (expected_status[s] >= 0) begin
                expected_record[s] = flagged_record(expected_status[s], pair, s);
                if (expected_status[s] != 7) begin
                    flagged++;
                    enabled_sites++;
                end
            end else begin
                expected_record[s] = flagged_record(0, pair, s);
                accepted_unknown++;
                enabled_sites++;
                sums_known = 1'b0;
            end
        end
        for (int i = 0; i < PACKET_WORDS; i++)
            expected_packet[i] = 16'd0;
        expected_packet[0] = PACKET_HEADER;
        expected_packet[1] = 16'(pair);
        expected_packet[2] = 16'(prev_frame);
        expected_packet[3] = 16'(cur_frame);
        expected_packet[4] = {8'd0, 8'(flagged)};
        seal_packet();
    endfunction

    // Packet header fields follow the pair and frame numbering of the run
    function automatic void renumber_packet(input int pair, input int prev_frame, input int cur_frame);
        expected_packet[1] = 16'(pair);
        expected_packet[2] = 16'(prev_frame);
        expected_packet[3] = 16'(cur_frame);
        seal_packet();
        for (int s = 0; s < SITES; s++)
            expected_record[s][60:53] = 8'(pair);
    endfunction

    // Packet words 4 to 33 from the expected records by the fit sums of the
    // specification, for every accepted site
    function automatic void sums_from_records(input config_t cfg);
        int     others;
        longint sum [7];
        longint w;
        longint gx;
        longint gy;
        longint x;
        longint y;
        longint scale;
        int     accepted;
        accepted = 0;
        others = 0;
        scale = longint'(cfg.scale[15:0]);
        for (int i = 0; i < 7; i++)
            sum[i] = 0;
        for (int s = 0; s < SITES; s++) begin
            if (expected_record[s][63:61] != 3'd0) begin
                if (expected_record[s][63:61] != 3'd7)
                    others++;
                continue;
            end
            accepted++;
            w = longint'($signed(expected_record[s][34:10])) >>> 8;
            gx = longint'($signed(expected_record[s][43:35])) * scale;
            gy = longint'($signed(expected_record[s][52:44])) * scale;
            x = longint'(int'(cfg.grid[7:0]) + (s % 8) * int'(cfg.grid[23:16]) + 8);
            y = longint'(int'(cfg.grid[15:8]) + (s / 8) * int'(cfg.grid[31:24]) + 8);
            sum[0] += w;
            sum[1] += w * gx;
            sum[2] += w * gy;
            sum[3] += w * x;
            sum[4] += w * y;
            sum[5] += w * (x * gy - y * gx);
            sum[6] += w * (x * x + y * y);
        end
        expected_packet[4] = {8'(accepted), 8'(others)};
        for (int i = 0; i < 7; i++)
            for (int k = 0; k < 4; k++)
                expected_packet[5 + 4 * i + k] = sum[i][63 - 16 * k -: 16];
        seal_packet();
    endfunction

    // Keeps the case's records of the sites in keep and expects the others
    // disabled; the sums then follow from the kept records
    function automatic void subset_pair(input config_t cfg, input logic [63:0] keep, input int pair);
        for (int s = 0; s < SITES; s++) begin
            if (!keep[s]) begin
                expected_record[s] = flagged_record(7, pair, s);
                expected_status[s] = 7;
            end
        end
        sums_from_records(cfg);
    endfunction

    // ========================================================================
    // Packet and record checks
    // ========================================================================

    packet_t got_packet;

    task automatic wait_packet(input real timeout_us, input string what, output bit ok);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        while (packets.size() == 0 && $realtime < limit)
            wait_us(1.0);
        ok = (packets.size() > 0);
        if (ok)
            got_packet = packets.pop_front();
        else
            fail($sformatf("%s: no packet within %0.1f us (%0d words received, %0d junk, %0d fragments)",
                           what, timeout_us, words_received, junk_words, fragments.size()));
    endtask

    function automatic void compare_packet(input string what);
        for (int i = 0; i < PACKET_WORDS; i++) begin
            if (!sums_known && i >= 4 && i <= 33)
                continue;
            check_value($sformatf("%s packet word %0d", what, i), got_packet.word[i], expected_packet[i]);
        end
        if (!sums_known)
            check_true($sformatf("%s packet word 4 counts add to the enabled sites (0x%0h)", what, got_packet.word[4]),
                       int'(got_packet.word[4][15:8]) + int'(got_packet.word[4][7:0]) == enabled_sites);
    endfunction

    task automatic expect_packet(input real timeout_us, input string what);
        bit ok;
        wait_packet(timeout_us, what, ok);
        if (ok)
            compare_packet(what);
    endtask

    function automatic void check_no_stray_words(input string what);
        check_value({what, ": junk words"}, 64'(junk_words), 64'd0);
        check_value({what, ": short packets"}, 64'(fragments.size()), 64'd0);
        check_value({what, ": unexpected packets"}, 64'(packets.size()), 64'd0);
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    localparam int CASE_PAIRS_MAX = 8;

    logic [31:0] case_sizes [4 + 2 * (CASE_PAIRS_MAX + 1)];
    logic [31:0] case_config [14 * CASE_PAIRS_MAX];
    logic [63:0] case_records [SITES * CASE_PAIRS_MAX];
    logic [15:0] case_report [PACKET_WORDS * CASE_PAIRS_MAX];
    string       case_folder;
    int          case_binning_field = 0;
    int          case_binning       = 1;
    int          case_frame_count   = 0;
    int          case_pair_count    = 0;
    int          case_line_limit    = 0;

    // Unloaded entries keep a marker value, so a missing or short file fails
    task automatic load_case(input string name);
        case_folder = {"tests/cases/", name};
        foreach (case_sizes[i])
            case_sizes[i] = 32'hDEAD_BEEF;
        foreach (case_report[i])
            case_report[i] = 16'hDEAD;
        $readmemh({case_folder, "/case.hex"}, case_sizes);
        $readmemh({case_folder, "/config.hex"}, case_config);
        $readmemh({case_folder, "/records.hex"}, case_records);
        $readmemh({case_folder, "/report.hex"}, case_report);
        case_binning_field = int'(case_sizes[0]);
        case_binning = int'(case_sizes[1]);
        case_frame_count = int'(case_sizes[2]);
        case_pair_count = int'(case_sizes[3]);
        check_true($sformatf("case %s sizes readable (binning %0d, %0d frames, %0d pairs)", name,
                             case_binning, case_frame_count, case_pair_count),
                   (case_binning == 1 || case_binning == 2 || case_binning == 4) &&
                   case_frame_count >= 2 && case_frame_count <= CASE_PAIRS_MAX + 1 &&
                   case_pair_count == case_frame_count - 1);
        if (errors > 0) begin
            finish_bench();
        end
        for (int p = 0; p < case_pair_count; p++) begin
            check_value($sformatf("case %s packet %0d header", name, p + 1),
                        case_report[p * PACKET_WORDS], PACKET_HEADER);
            check_true($sformatf("case %s packet %0d is complete", name, p + 1),
                       case_report[p * PACKET_WORDS + PACKET_WORDS - 1] != 16'hDEAD);
        end
        note($sformatf("case %s: binning %0d, %0d frames", name, case_binning, case_frame_count));
    endtask

    function automatic config_t case_pair_config(input int pair);
        config_t cfg;
        int      base;
        base = (pair - 1) * 14;
        for (int i = 0; i < 9; i++)
            cfg.h[i] = case_config[base + i];
        cfg.scale = case_config[base + 9];
        cfg.grid = case_config[base + 10];
        cfg.enable_low = case_config[base + 11];
        cfg.enable_high = case_config[base + 12];
        cfg.threshold = case_config[base + 13];
        return cfg;
    endfunction

    function automatic void expect_case_pair(input int pair);
        for (int s = 0; s < SITES; s++) begin
            expected_record[s] = case_records[(pair - 1) * SITES + s];
            expected_status[s] = int'(expected_record[s][63:61]);
            record_known[s] = 1'b1;
        end
        for (int i = 0; i < PACKET_WORDS; i++)
            expected_packet[i] = case_report[(pair - 1) * PACKET_WORDS + i];
        sums_known = 1'b1;
    endfunction

    // Pixels past 256 b on a line, and lines past 256 b, are added at random
    // where the case frame already fills the window
    task automatic send_case_frame(input int frame, input bit with_extra);
        int lines;
        int pixels;
        int extra_pixels;
        int extra_lines;
        lines = int'(case_sizes[4 + 2 * frame]);
        if (case_line_limit > 0 && lines > case_line_limit)
            lines = case_line_limit;
        pixels = int'(case_sizes[5 + 2 * frame]);
        foreach (frame_buffer[i])
            frame_buffer[i] = 10'h3FF;
        $readmemh({case_folder, $sformatf("/frame_%0d.hex", frame)}, frame_buffer);
        extra_pixels = (with_extra && pixels >= 256 * case_binning) ? 5 : 0;
        extra_lines = (with_extra && lines >= 256 * case_binning) ? 2 : 0;
        send_frame(1'b1, lines, pixels, extra_pixels, extra_lines);
    endtask

    // ========================================================================
    // Common sequences
    // ========================================================================

    function automatic void bench_reset_state();
        frames_started = 0;
        rejected_total = 0;
        flagged_total = 0;
        active_config = config_zero;
    endfunction

    task automatic start_chip(input real low_ns);
        rst_n = 1'b0;
        #(low_ns);
        chip_reset(0.001);
        wait_us(0.2);
    endtask

    task automatic read_columns();
        logic [31:0] id;
        reg_read(ADDR_ID, id);
        check_value("ID [31:8]", 64'(id[31:8]), 64'h5053_01);
        columns = int'(id[7:0]);
        check_true($sformatf("ID columns %0d within 8 to 16", columns), columns >= 8 && columns <= 16);
    endtask

    task automatic commit();
        reg_write(ADDR_COMMAND, COMMAND_COMMIT);
    endtask

    // Two captured frames and the packet of their pair
    task automatic flagged_pair(input config_t cfg, input int prev_lines, input int cur_lines,
                                input int pair, input string what);
        int prev_frame;
        prev_frame = frames_started;
        send_short_frame(prev_lines);
        send_short_frame(cur_lines);
        expect_flagged_pair(cfg, prev_lines, cur_lines, pair, prev_frame, prev_frame + 1);
        expect_packet(200.0, what);
    endtask

    // Every register at its reset value; columns must already be known
    task automatic check_reset_values(input string what);
        reg_check(ADDR_ID, {16'h5053, 8'h01, 8'(columns)}, {what, " ID"});
        reg_check(ADDR_CONTROL, 32'd0, {what, " CONTROL"});
        reg_check(ADDR_COMMAND, 32'd0, {what, " COMMAND"});
        reg_check(ADDR_STATUS, 32'd0, {what, " STATUS"});
        reg_check(ADDR_IRQ_STATUS, 32'd0, {what, " IRQ_STATUS"});
        reg_check(ADDR_FRAME_NUMBERS, 32'd0, {what, " FRAME_NUMBERS"});
        reg_check(ADDR_PAIR_COUNT, 32'd0, {what, " PAIR_COUNT"});
        reg_check(ADDR_DROP_COUNT, 32'd0, {what, " DROP_COUNT"});
        reg_check(ADDR_SITE_COUNTS, 32'd0, {what, " SITE_COUNTS"});
        reg_check(ADDR_BIST_RESULT, 32'd0, {what, " BIST_RESULT"});
        reg_check(ADDR_RECORD_HIGH, 32'd0, {what, " RECORD_HIGH"});
        check_staging(config_zero, what);
        check_value({what, " irq pin"}, 64'(irq), 64'd0);
        check_value({what, " bist_done pin"}, 64'(bist_done), 64'd0);
    endtask

    // ========================================================================
    // Shared test steps
    // ========================================================================

    int      got_status [SITES];
    bit      counts_known = 1'b1;
    longint  pair_cycles  = 0;

    // Adds the pair's rejected and flagged sites to the expected counters
    function automatic void account_pair(input bit records_read);
        for (int s = 0; s < SITES; s++) begin
            int status;
            status = record_known[s] ? expected_status[s] : (records_read ? got_status[s] : -1);
            if (status < 0)
                counts_known = 1'b0;
            else if (status == 1 || status == 2)
                rejected_total++;
            else if (status >= 3 && status <= 6)
                flagged_total++;
        end
    endfunction

    task automatic check_site_counts(input string what);
        if (counts_known)
            reg_check(ADDR_SITE_COUNTS, {16'(flagged_total), 16'(rejected_total)}, {what, " SITE_COUNTS"});
    endtask

    // Records of the sites in the mask only
    task automatic check_some_records(input string what, input logic [63:0] sites);
        logic [63:0] record;
        for (int s = 0; s < SITES; s++) begin
            if (!sites[s])
                continue;
            read_record(s, record);
            if (record_known[s])
                check_value($sformatf("%s record %0d", what, s), record, expected_record[s]);
            else
                check_true($sformatf("%s record %0d status %0d is a peak status", what, s, record[63:61]),
                           record[63:61] <= 3'd2);
        end
    endtask

    task automatic check_records_and_count(input string what);
        logic [63:0] record;
        for (int s = 0; s < SITES; s++) begin
            read_record(s, record);
            got_status[s] = int'(record[63:61]);
            if (record_known[s]) begin
                check_value($sformatf("%s record %0d", what, s), record, expected_record[s]);
            end else begin
                check_true($sformatf("%s record %0d status %0d is a peak status", what, s, record[63:61]),
                           record[63:61] <= 3'd2);
                check_value($sformatf("%s record %0d pair, site and low bits", what, s),
                            {record[60:53], record[9:0]}, {expected_record[s][60:53], expected_record[s][9:0]});
            end
        end
        account_pair(1'b1);
    endtask

    task automatic clear_irq_status();
        reg_write(ADDR_IRQ_STATUS, 32'h0000_0007);
    endtask

    // Case sequence of tests/cases/README.rst; pair p uses frames p - 1 and p
    task automatic run_case(input string name, input bit measure, input bit with_extra,
                            input int keep_accepted);
        int          count_before;
        config_t     cfg;
        logic [63:0] keep;
        logic [15:0] case_words [PACKET_WORDS];
        int          kept;
        longint cycles;
        int     budget;
        load_case(name);
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | 32'(case_binning_field << 1) | CONTROL_IRQ_PAIR);
        send_case_frame(0, with_extra);
        for (int pair = 1; pair <= case_pair_count; pair++) begin
            cfg = case_pair_config(pair);
            expect_case_pair(pair);
            for (int i = 0; i < PACKET_WORDS; i++)
                case_words[i] = expected_packet[i];
            sums_from_records(cfg);
            for (int i = 4; i < PACKET_WORDS; i++)
                check_value($sformatf("%s pair %0d: case report word %0d against the sums of its records",
                                      name, pair, i), case_words[i], expected_packet[i]);
            keep = {cfg.enable_high, cfg.enable_low};
            if (keep_accepted >= 0) begin
                kept = 0;
                for (int s = 0; s < SITES; s++) begin
                    if (expected_status[s] == 0) begin
                        keep[s] = keep[s] && (kept < keep_accepted) && ($urandom_range(3) == 0 || s > 60);
                        kept += int'(keep[s]);
                    end
                end
                cfg.enable_low = keep[31:0];
                cfg.enable_high = keep[63:32];
                subset_pair(cfg, keep, pair);
                note($sformatf("%s pair %0d: %0d accepted sites kept, enables 0x%016h", name, pair, kept, keep));
            end
            write_config(cfg);
            commit();
            clear_irq_status();
            count_before = irq_rises;
            send_case_frame(pair, with_extra);
            expect_packet(12000.0, $sformatf("%s pair %0d", name, pair));
            check_true($sformatf("%s pair %0d raised irq", name, pair), irq_rises > count_before);
            check_value($sformatf("%s pair %0d irq pin", name, pair), 64'(irq), 64'd1);
            if (measure && pair == 1) begin
                cycles = irq_rise_cycle - frame_end_cycle;
                pair_cycles = cycles;
                budget = 64 * 73600 / (columns > 0 ? columns : 8);
                note($sformatf("pair %0d: %0d core cycles from frame end to pair-done interrupt", pair, cycles));
                check_true($sformatf("pair time %0d cycles within the budget of %0d at %0d columns",
                                     cycles, budget, columns), cycles <= longint'(budget));
            end
            reg_check(ADDR_PAIR_COUNT, 32'(pair), $sformatf("%s pair %0d", name, pair));
            reg_check_masked(ADDR_IRQ_STATUS, 32'h1, 32'h1, $sformatf("%s pair %0d pair-done event", name, pair));
            reg_check(ADDR_FRAME_NUMBERS, {16'(pair), 16'(pair)}, $sformatf("%s pair %0d", name, pair));
            reg_check_masked(ADDR_STATUS, 32'h0000_03FF,
                             32'h0000_0018 | 32'((pair % 2) << STATUS_NEWEST_STORE),
                             $sformatf("%s pair %0d STATUS after the pair", name, pair));
            check_records_and_count($sformatf("%s pair %0d", name, pair));
            check_site_counts($sformatf("%s pair %0d", name, pair));
        end
        clear_irq_status();
        check_value({name, " irq pin after clearing"}, 64'(irq), 64'd0);
        check_no_stray_words(name);
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        ready_percent = 100;
        start_chip(400.0);
        read_columns();
        $display("FIGURE columns %0d", columns);
        run_case("workload", 1'b1, 1'b1, -1);
        $display("FIGURE template_cycles %0d", (pair_cycles + 63) / 64);
    endtask

    // ========================================================================
    // Test: edges
    // ========================================================================

    task automatic test_edges();
        ready_percent = 70;
        start_chip(400.0);
        read_columns();
        run_case("edges", 1'b0, 1'b1, 2);
    endtask

    // ========================================================================
    // Test: binning
    // ========================================================================

    task automatic test_binning();
        ready_percent = 80;
        start_chip(400.0);
        read_columns();
        run_case("binning2", 1'b0, 1'b0, 2);
        chip_reset(200.0);
        receiver_clear();
        counts_known = 1'b1;
        wait_us(0.2);
        run_case("binning4", 1'b0, 1'b1, 2);
    endtask

    // ========================================================================
    // Test: BIST
    // ========================================================================

    longint bist_go_cycle   = 0;
    longint bist_done_cycle = 0;
    int     bist_dones      = 0;

    always @(posedge bist_done) begin
        bist_done_cycle = core_cycle;
        bist_dones++;
    end

    task automatic pulse_bist_go();
        bist_go = 1'b1;
        #(100.0);
        bist_go = 1'b0;
    endtask

    task automatic wait_bist_done(input int count_before, input string what);
        realtime limit;
        limit = $realtime + 1000.0 * 1000.0;
        while (bist_dones == count_before && $realtime < limit)
            wait_us(1.0);
        check_true({what, ": bist_done rose"}, bist_dones > count_before);
    endtask

    task automatic check_bist_passed(input string what);
        check_value({what, ": bist_fail"}, 64'(bist_fail), 64'd0);
        check_value({what, ": bist_done"}, 64'(bist_done), 64'd1);
        reg_check(ADDR_BIST_RESULT, 32'h0001_0000, {what, " BIST_RESULT"});
        reg_check_masked(ADDR_STATUS, 32'h0000_00E0, 32'h0000_0040, {what, " STATUS BIST bits"});
    endtask

    typedef struct {
        int          site;
        logic [31:0] low;
        logic [31:0] high;
        realtime     edge8;
    } record_read_t;

    int zero_sites [3] = '{0, 37, 63};

    task automatic test_bist();
        longint       cycles;
        longint       cycles_mid;
        int           count_before;
        int           drops;
        bit           bist_over;
        logic [31:0]  value;
        config_t      cfg;
        realtime      go_time;
        realtime      done_time;
        record_read_t reads [$];
        record_read_t entry;
        int           inside_count;

        ready_percent = 85;
        start_chip(400.0);
        read_columns();
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_BIST);

        // BIST from idle
        count_before = bist_dones;
        bist_go_cycle = core_cycle;
        fork
            pulse_bist_go();
            begin
                wait_us(2.0);
                check_value("bist_done low while BIST runs", 64'(bist_done), 64'd0);
                reg_check_masked(ADDR_STATUS, 32'h0000_00E0, 32'h0000_0020, "STATUS while BIST runs");
                reg_check(ADDR_RECORD + 7'd5, 32'hFFFF_FFFF, "record read while BIST runs");
                reg_check(ADDR_RECORD_HIGH, 32'hFFFF_FFFF, "RECORD_HIGH after a record read in BIST");
            end
        join
        wait_bist_done(count_before, "idle BIST");
        cycles = bist_done_cycle - bist_go_cycle;
        $display("FIGURE bist_cycles %0d", cycles);
        check_true($sformatf("BIST took %0d cycles, under 50,000", cycles), cycles < 50000);
        check_bist_passed("idle BIST");
        reg_check_masked(ADDR_IRQ_STATUS, 32'h7, 32'h4, "BIST-done event");
        check_value("irq for BIST done", 64'(irq), 64'd1);
        reg_write(ADDR_IRQ_STATUS, 32'h4);
        check_value("irq after clearing BIST done", 64'(irq), 64'd0);
        reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after W1C");

        // Pair with known records
        cfg = grid_config(8, 8, 16, 16, 64'h0F0F_F0F0_3C3C_C3C3);
        write_config(cfg);
        commit();
        flagged_pair(cfg, 3, 4, 1, "pair before BIST");
        check_records_and_count("pair before BIST");
        reg_check(ADDR_PAIR_COUNT, 32'd1, "pair before BIST");

        // bist_go in mid-frame with record reads in flight. A second bist_go
        // while BIST runs must be ignored.
        bist_over = 1'b0;
        fork
            begin
                send_frame(1'b0, 12, 256, 0, 0);
                reg_read(ADDR_DROP_COUNT, value);
                drops = int'(value);
                check_true("BIST still running after the mid-frame frame ends", bist_done === 1'b0);
                send_short_frame(2);
            end
            begin
                wait_us(20.0);
                check_true("frame in progress at bist_go", frame_active);
                count_before = bist_dones;
                bist_go_cycle = core_cycle;
                go_time = $realtime;
                pulse_bist_go();
                wait_us(60.0);
                pulse_bist_go();
                wait_bist_done(count_before, "mid-frame BIST");
                done_time = $realtime;
                cycles_mid = bist_done_cycle - bist_go_cycle;
                bist_over = 1'b1;
            end
            begin
                wait_us(12.0);
                while (!bist_over) begin
                    entry.site = $urandom_range(SITES - 1);
                    reg_read(ADDR_RECORD + 7'(entry.site), entry.low);
                    entry.edge8 = spi_last_edge8;
                    reg_read(ADDR_RECORD_HIGH, entry.high);
                    reads.push_back(entry);
                end
            end
        join
        check_true($sformatf("mid-frame BIST took %0d cycles against %0d from idle (second bist_go ignored)",
                             cycles_mid, cycles), cycles_mid < cycles + 100 && cycles_mid > cycles - 100);
        check_bist_passed("mid-frame BIST");
        inside_count = 0;
        foreach (reads[i]) begin
            if (reads[i].edge8 > go_time + 300.0 && reads[i].edge8 + 300.0 < done_time) begin
                inside_count++;
                check_value($sformatf("record %0d read during BIST", reads[i].site), reads[i].low, 32'hFFFF_FFFF);
                check_value("RECORD_HIGH read during BIST", reads[i].high, 32'hFFFF_FFFF);
            end else if (reads[i].edge8 < go_time) begin
                check_value($sformatf("record %0d read before BIST", reads[i].site), reads[i].low,
                            expected_record[reads[i].site][31:0]);
            end else if (reads[i].edge8 < done_time) begin
                check_true($sformatf("record %0d read at BIST entry or exit: 0x%0h", reads[i].site, reads[i].low),
                           reads[i].low == 32'hFFFF_FFFF || reads[i].low == expected_record[reads[i].site][31:0]
                           || reads[i].edge8 + 300.0 >= done_time);
            end
        end
        check_true($sformatf("%0d record reads fell inside BIST", inside_count), inside_count >= 10);
        reg_check(ADDR_DROP_COUNT, 32'(drops + 1), "frame started during BIST is dropped");
        reg_check_masked(ADDR_STATUS, 32'h0000_0018, 32'h0, "stores invalid after BIST");
        reg_check(ADDR_PAIR_COUNT, 32'd1, "pair count after BIST");

        // March C- ends with every word 0, so the records of the pair before
        // BIST, none of which is 0, now read 0
        foreach (zero_sites[i]) begin
            logic [63:0] record;
            check_true($sformatf("record %0d of the pair before BIST is not 0", zero_sites[i]),
                       expected_record[zero_sites[i]] != 64'd0);
            read_record(zero_sites[i], record);
            check_value($sformatf("record %0d after BIST", zero_sites[i]), record, 64'd0);
        end

        // Capture restarts at the next frame start, and a pair follows
        fork
            send_short_frame(24);
            begin
                wait_us(60.0);
                reg_check_masked(ADDR_STATUS, 32'h0000_0004, 32'h0000_0004, "capture in progress after BIST");
            end
        join
        reg_check_masked(ADDR_STATUS, 32'h0000_021E, 32'h0000_0008, "first frame after BIST in store 0");
        reg_check(ADDR_FRAME_NUMBERS, {16'(frames_started - 1), 16'(frames_started - 1)},
                  "frame numbers after the first frame after BIST");
        send_short_frame(4);
        expect_flagged_pair(cfg, 24, 4, 2, frames_started - 2, frames_started - 1);
        expect_packet(300.0, "pair after BIST");
        check_records_and_count("pair after BIST");
        check_site_counts("pair after BIST");
        check_no_stray_words("bist");

    endtask

    // ========================================================================
    // Test: BIST with stuck bits
    // ========================================================================

    // Stuck bits in store 1 bank 2 (fail bit 6) and in the match records (fail
    // bit 10), applied by the SRAM fault models through sram_fault_pkg
    localparam logic [31:0] FAULT_RESULT = 32'h0003_0440;

    task automatic test_bist_fault();
        int count_before;

        ready_percent = 90;
        start_chip(200.0);
        read_columns();
        reg_write(ADDR_CONTROL, CONTROL_IRQ_BIST);

        // March with both stuck bits
        sram_fault_pkg::stuck_on = 1'b1;
        count_before = bist_dones;
        pulse_bist_go();
        wait_bist_done(count_before, "BIST with stuck bits");
        sram_fault_pkg::stuck_on = 1'b0;
        check_value("bist_done after a failing March", 64'(bist_done), 64'd1);
        check_value("bist_fail after a failing March", 64'(bist_fail), 64'd1);
        reg_check(ADDR_BIST_RESULT, FAULT_RESULT, "BIST_RESULT with stuck bits");
        reg_check_masked(ADDR_STATUS, 32'h0000_00E0, 32'h0000_00C0, "STATUS after a failing March");
        reg_check_masked(ADDR_IRQ_STATUS, 32'h7, 32'h4, "BIST-done event of a failing March");
        check_value("irq for a failing March", 64'(irq), 64'd1);

        // rst_n clears the result and both pins
        chip_reset(200.0);
        wait_us(0.2);
        check_value("bist_done after rst_n", 64'(bist_done), 64'd0);
        check_value("bist_fail after rst_n", 64'(bist_fail), 64'd0);
        reg_check(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT after rst_n");

        // The same macros pass once the bits are released
        count_before = bist_dones;
        pulse_bist_go();
        wait_bist_done(count_before, "BIST after the stuck bits");
        check_bist_passed("BIST after the stuck bits");
    endtask

    // ========================================================================
    // Test: rst_n in mid-March
    // ========================================================================

    // The interface leaves the memories undefined after rst_n in mid-BIST and
    // asks for a new run. At RTL the quiet-cycle assertions of the SRAM
    // wrappers fire at the reset, because A_BIST_EN falls next to an access,
    // so assertions are off from just before rst_n until 200 ns after its
    // release. +strict keeps them on, and the run then stops at the reset.
    task automatic test_bist_reset();
        int count_before;
        int delay;
        bit strict;

        strict = $test$plusargs("strict");

        ready_percent = 90;
        start_chip(200.0);
        read_columns();

        // rst_n between 10% and 90% of the March
        delay = $urandom_range(18000, 2000);
        count_before = bist_dones;
        pulse_bist_go();
        core_cycles_wait(delay);
        check_true("BIST still running before rst_n", bist_done === 1'b0 && bist_dones == count_before);
        note($sformatf("rst_n %0d core cycles into BIST: A_BIST_EN falls in mid-access, as review item R3-1 allows",
                       delay));
        if (!strict) begin
            note("assertions off across rst_n in mid-March");
            $assertoff;
        end
        chip_reset(200.0);
        wait_us(0.2);
        if (!strict) begin
            $asserton;
            note("assertions on again before the next March");
        end
        check_value("bist_done after rst_n in mid-March", 64'(bist_done), 64'd0);
        check_value("bist_fail after rst_n in mid-March", 64'(bist_fail), 64'd0);
        reg_check(ADDR_BIST_RESULT, 32'd0, "BIST_RESULT after rst_n in mid-March");
        reg_check(ADDR_STATUS, 32'd0, "STATUS after rst_n in mid-March");

        // A whole March after the reset
        count_before = bist_dones;
        pulse_bist_go();
        wait_bist_done(count_before, "BIST after rst_n in mid-March");
        check_bist_passed("BIST after rst_n in mid-March");
    endtask

    // ========================================================================
    // Test: SPI and registers
    // ========================================================================

    task automatic test_spi();
        logic [31:0] value;
        logic [31:0] pattern;
        config_t     cfg;
        real         delays [3];

        ready_percent = 90;
        start_chip(200.0);
        read_columns();
        $display("FIGURE columns %0d", columns);
        check_reset_values("after rst_n");

        // Unlisted addresses read 0 and ignore writes
        for (int a = 8'h0B; a <= 8'h3F; a++) begin
            if (a >= 8'h10 && a <= 8'h1D)
                continue;
            reg_write(7'(a), $urandom | 32'h1);
            reg_check(7'(a), 32'd0, "unlisted address");
        end

        // Read-only registers ignore writes
        reg_write(ADDR_ID, 32'h0);
        reg_check(ADDR_ID, {16'h5053, 8'h01, 8'(columns)}, "ID after a write");
        for (int a = 3; a <= 10; a++) begin
            if (a == 4)
                continue;
            reg_write(7'(a), 32'hFFFF_FFFF);
            reg_check(7'(a), 32'd0, "read-only register after a write");
        end

        // Read and write of every configuration register
        foreach (pattern_list[i]) begin
            pattern = pattern_list[i];
            for (int a = 8'h10; a <= 8'h1D; a++)
                reg_write(7'(a), pattern ^ 32'(a));
            for (int a = 8'h10; a <= 8'h1D; a++)
                reg_check(7'(a), (pattern ^ 32'(a)) & config_mask(a), "configuration register");
        end
        cfg = random_config();
        write_config(cfg);
        check_staging(cfg, "random staging set");
        reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
        reg_check(ADDR_CONTROL, 32'h0000_0707, "CONTROL after writing ones");
        reg_write(ADDR_CONTROL, 32'h0000_0000);
        reg_check(ADDR_CONTROL, 32'h0000_0000, "CONTROL after writing zeros");
        reg_write(ADDR_CONTROL, 32'h0000_0502);
        reg_check(ADDR_CONTROL, 32'h0000_0502, "CONTROL pattern");

        // COMMAND soft reset reads 0 and keeps the registers
        reg_write(ADDR_COMMAND, COMMAND_SOFT);
        reg_check(ADDR_COMMAND, 32'd0, "COMMAND after a soft reset");
        reg_check(ADDR_CONTROL, 32'h0000_0502, "CONTROL after a soft reset");
        check_staging(cfg, "staging set after a soft reset");

        // spi_cs_n rising 0, 20 and 40 ns after edge 40
        delays = '{0.0, 20.0, 40.0};
        foreach (delays[i]) begin
            value = $urandom;
            reg_write_cut(ADDR_H0 + 7'(i), value, 40, delays[i]);
            reg_check(ADDR_H0 + 7'(i), value, $sformatf("write with spi_cs_n rising %0.0f ns after edge 40", delays[i]));
            value = $urandom;
            reg_write_cut(ADDR_THRESHOLD, value, 40, delays[i]);
            reg_check(ADDR_THRESHOLD, value & 32'hFFFF, $sformatf("THRESHOLD with spi_cs_n at %0.0f ns", delays[i]));
        end

        // MOSI changing early and late in its window
        spi_mosi_delay_ns = 0.5;
        value = $urandom;
        reg_write(ADDR_SITE_GRID, value);
        reg_check(ADDR_SITE_GRID, value, "MOSI 0.5 ns after the edge");
        spi_mosi_delay_ns = 40.0;
        value = $urandom;
        reg_write(ADDR_SITE_GRID, value);
        reg_check(ADDR_SITE_GRID, value, "MOSI 40 ns after the edge");
        spi_mosi_delay_ns = 20.0;

        // Cut transfers are discarded, and the next transfer is whole
        reg_write(ADDR_SCALE, 32'h0000_1357);
        foreach (cut_edges[i]) begin
            reg_write_cut(ADDR_SCALE, 32'h0000_FFFF, cut_edges[i], 20.0);
            reg_check(ADDR_SCALE, 32'h0000_1357, $sformatf("write cut after edge %0d", cut_edges[i]));
            reg_read_cut(ADDR_SCALE, cut_edges[i], value);
            reg_check(ADDR_SCALE, 32'h0000_1357, $sformatf("read after a read cut at edge %0d", cut_edges[i]));
        end
        reg_write_cut(ADDR_SCALE, 32'h0000_2468, 56, 20.0);
        reg_check(ADDR_SCALE, 32'h0000_2468, "write with 16 edges past edge 40");
        spi_call({1'b1, ADDR_SCALE, 8'd0, 32'd0}, 60, 20.0, 1'b0, 32'd0, 32'd0, "", value);
        check_value("read with 12 edges past edge 48", value, 32'h0000_2468);
        reg_read(ADDR_SCALE, value);
        check_value("read after a long read", value, 32'h0000_2468);

        // Back to back, one spi_sclk period apart, executed in order
        spi_gap_ns = 100.0;
        reg_write(ADDR_H0, 32'hA5A5_0001);
        reg_write(ADDR_H0, 32'hA5A5_0002);
        reg_check(ADDR_H0, 32'hA5A5_0002, "second of two back-to-back writes");
        reg_write(ADDR_H0 + 7'd1, 32'h0BAD_F00D);
        reg_check(ADDR_H0 + 7'd1, 32'h0BAD_F00D, "read right after a write");
        reg_check(ADDR_H0, 32'hA5A5_0002, "read after a read");

        test_irq_events();
        test_commit_rule();
    endtask

    logic [31:0] pattern_list [2] = '{32'hFFFF_FFFF, 32'h0000_0000};
    int          cut_edges [6]    = '{1, 7, 8, 16, 30, 39};

    function automatic logic [31:0] config_mask(input int address);
        if (address == 8'h19 || address == 8'h1D)
            return 32'h0000_FFFF;
        return 32'hFFFF_FFFF;
    endfunction

    // Pair done, frame dropped and BIST done, each with its enable and W1C
    task automatic test_irq_events();
        config_t     cfg;
        int          count_before;
        logic [31:0] value;
        chip_reset(200.0);
        receiver_clear();
        wait_us(0.2);
        cfg = grid_config(8, 8, 20, 20, 64'hFFFF_FFFF_FFFF_FFFF);
        write_config(cfg);
        commit();
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE);
        reg_check_masked(ADDR_STATUS, 32'h1, 32'h1, "commit pending after COMMAND[0]");
        reg_check(ADDR_COMMAND, 32'd0, "COMMAND reads 0");

        // Packet waits while rpt_ready is low, and the next frame is dropped
        ready_hold_low = 1'b1;
        send_short_frame(3);
        reg_check_masked(ADDR_STATUS, 32'h0000_021F, 32'h0000_0008, "STATUS after the first frame");
        send_short_frame(3);
        wait_us(5.0);
        reg_check_masked(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "packet waiting for FIFO room");
        reg_check(ADDR_IRQ_STATUS, 32'd0, "no event while the packet waits");
        send_short_frame(2);
        reg_check(ADDR_DROP_COUNT, 32'd1, "frame dropped while the packet waits");
        reg_check(ADDR_IRQ_STATUS, 32'h2, "frame-dropped event");
        check_value("irq with no enable", 64'(irq), 64'd0);
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_DROP);
        wait_us(0.2);
        check_value("irq with the drop enable", 64'(irq), 64'd1);
        ready_hold_low = 1'b0;
        expect_flagged_pair(cfg, 3, 3, 1, 0, 1);
        expect_packet(200.0, "pair with a waiting packet");
        wait_us(2.0);
        reg_check(ADDR_IRQ_STATUS, 32'h3, "pair-done and frame-dropped events");
        reg_write(ADDR_IRQ_STATUS, 32'h1);
        reg_check(ADDR_IRQ_STATUS, 32'h2, "W1C of pair done alone");
        reg_write(ADDR_IRQ_STATUS, 32'h0);
        reg_check(ADDR_IRQ_STATUS, 32'h2, "writing 0 clears nothing");
        check_value("irq while frame dropped is set and enabled", 64'(irq), 64'd1);
        reg_write(ADDR_IRQ_STATUS, 32'h2);
        reg_check(ADDR_IRQ_STATUS, 32'h0, "W1C of frame dropped");
        check_value("irq after W1C", 64'(irq), 64'd0);

        // BIST done event with and without its enable
        count_before = bist_dones;
        pulse_bist_go();
        wait_bist_done(count_before, "BIST for the event");
        reg_check(ADDR_IRQ_STATUS, 32'h4, "BIST-done event");
        check_value("irq without the BIST enable", 64'(irq), 64'd0);
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_BIST);
        wait_us(0.2);
        check_value("irq with the BIST enable", 64'(irq), 64'd1);
        reg_write(ADDR_IRQ_STATUS, 32'h4);
        check_value("irq after W1C of BIST done", 64'(irq), 64'd0);
        reg_check(ADDR_PAIR_COUNT, 32'd1, "pairs completed");
        reg_check(ADDR_DROP_COUNT, 32'd1, "frames dropped");
        check_no_stray_words("interrupt events");
    endtask

    // Staging writes after a commit and before the frame end join the copy,
    // and writes during a pair leave that pair alone. Sites 0 and 1 are
    // warped and correlated in full to keep the pair busy.
    task automatic test_commit_rule();
        config_t     cfg_a;
        config_t     cfg_b;
        config_t     cfg_c;
        logic [31:0] status;
        bit          wrote_in_pair;

        chip_reset(200.0);
        receiver_clear();
        bench_reset_state();
        counts_known = 1'b1;
        wait_us(0.2);
        cfg_a = grid_config(8, 8, 16, 40, 64'hFFFF_FFFF_FFFF_FF01);
        cfg_a.h[0] = 32'd1;
        cfg_a.h[4] = 32'd1;
        cfg_a.h[8] = 32'd1;
        cfg_a.scale = 32'd100;
        cfg_a.threshold = 32'd2000;
        write_config(cfg_a);
        commit();
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_PAIR);
        send_short_frame(32);

        // Writes while the pair runs
        wrote_in_pair = 1'b0;
        cfg_b = cfg_a;
        cfg_b.enable_high = 32'd0;
        fork
            send_short_frame(32);
            begin
                while (frames_started != 2 || frame_active)
                    @(posedge pix_clk);
                read_status(status);
                if (status[STATUS_PAIR_BUSY]) begin
                    reg_write(ADDR_ENABLE_HIGH, 32'd0);
                    commit();
                    read_status(status);
                    wrote_in_pair = status[STATUS_PAIR_BUSY];
                end
            end
        join
        check_true("staging write and commit landed while the pair was in process", wrote_in_pair);
        expect_flagged_pair(cfg_a, 32, 32, 1, 0, 1);
        expect_packet(1000.0, "pair with writes during it");
        check_some_records("pair with writes during it", 64'h8000_0101_0000_01C3);
        reg_check_masked(ADDR_STATUS, 32'h3, 32'h1, "commit still pending after the pair");

        // A staging write after the commit joins the copy at the next frame end
        cfg_c = cfg_b;
        cfg_c.enable_low = 32'h0000_0101;
        reg_write(ADDR_ENABLE_LOW, cfg_c.enable_low);
        check_staging(cfg_c, "staging after a commit");
        send_short_frame(32);
        reg_check_masked(ADDR_STATUS, 32'h1, 32'h0, "commit taken at the frame end");
        expect_flagged_pair(cfg_c, 32, 32, 2, 1, 2);
        expect_packet(1000.0, "pair after the copy");
        check_some_records("pair after the copy", 64'h8000_0101_0000_01C3);
        check_no_stray_words("commit rule");
    endtask

    // ========================================================================
    // Test: chip reset
    // ========================================================================

    // Random configuration and traffic, so that reset starts from a used state
    task automatic random_start(input string what);
        config_t cfg;
        cfg = random_config();
        write_config(cfg);
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | ($urandom & 32'h0000_0700));
        if ($urandom_range(1) == 1)
            commit();
        ready_percent = 40 + $urandom_range(60);
        send_short_frame(1 + $urandom_range(4));
        send_short_frame(1 + $urandom_range(4));
        wait_us(real'($urandom_range(20)));
        note({what, ": random start state set"});
    endtask

    // The first accesses after reset: an SPI read and write from the first
    // spi_sclk edge, and rpt_ready high from the first rpt_clk edge
    task automatic first_accesses(input string what);
        logic [31:0] value;
        int          words;
        words = words_received;
        ready_hold_low = 1'b0;
        ready_percent = 100;
        reg_read(ADDR_ID, value);
        check_value({what, ": ID read in the first transfer after reset"}, value,
                    {16'h5053, 8'h01, 8'(columns)});
        value = $urandom;
        reg_write(ADDR_H0 + 7'd8, value);
        reg_check(ADDR_H0 + 7'd8, value, {what, ": write in the second transfer after reset"});
        reg_write(ADDR_H0 + 7'd8, 32'd0);
        check_value({what, ": no report word after reset"}, 64'(words_received - words), 64'd0);
    endtask

    // A frame that starts k pix_clk edges after rst_n rises (k = 1: sampled
    // by the first edge). Returns whether the chip captured it.
    task automatic frame_after_reset(input int k, output bit captured);
        logic [31:0] status;
        fork
            begin
                if (k > 1) begin
                    repeat (k - 1) @(posedge pix_clk);
                    #(pix_drive_ns);
                end else begin
                    #(0.001);
                end
                pix_frame_valid = 1'b1;
                frames_started++;
                frame_active = 1'b1;
                repeat (pix_frame_porch) pix_step();
                for (int line = 0; line < 2; line++) begin
                    pix_line_valid = 1'b1;
                    for (int column = 0; column < 256; column++) begin
                        pix_data = 10'($urandom);
                        pix_step();
                    end
                    pix_line_valid = 1'b0;
                    repeat (pix_line_blank) pix_step();
                end
                pix_frame_valid = 1'b0;
                repeat (pix_frame_porch) pix_step();
                frame_active = 1'b0;
            end
            first_accesses($sformatf("frame at edge %0d", k));
        join
        // Capture is disabled after reset, so the frame is judged by the
        // number of the next frame: 0 when the chip ignored it
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE);
        send_short_frame(2);
        read_status(status);
        check_true("frame after the reset frame is captured", status[STATUS_STORE0_VALID] == 1'b1);
        reg_read(ADDR_FRAME_NUMBERS, status);
        captured = (status[15:0] == 16'd1);
        check_true($sformatf("frame numbers 0x%0h after the frame at edge %0d", status, k),
                   status[15:0] <= 16'd1 && status[31:16] == status[15:0]);
        frames_started = int'(status[15:0]) + 1;
    endtask

    task automatic pair_after_reset(input string what);
        config_t cfg;
        int      first;
        int      pair;
        logic [31:0] value;
        cfg = grid_config(8 + $urandom_range(4), 4 + $urandom_range(8), 30, 30, {$urandom, $urandom});
        reg_write(ADDR_COMMAND, COMMAND_SOFT);
        write_grid(cfg);
        commit();
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_PAIR);
        ready_percent = 60 + $urandom_range(40);
        reg_read(ADDR_PAIR_COUNT, value);
        pair = int'(value) + 1;
        first = frames_started;
        send_short_frame(2);
        send_short_frame(3);
        expect_flagged_pair(cfg, 2, 3, pair, first, first + 1);
        expect_packet(200.0, what);
        check_no_stray_words(what);
        receiver_clear();
    endtask

    task automatic reset_release_checks(input string what);
        first_accesses(what);
        check_reset_values(what);
        check_no_stray_words(what);
        receiver_clear();
    endtask

    task automatic test_resets();
        bit          captured;
        int          words;
        int          cut;
        int          threshold;
        logic [31:0] value;
        bit          seen_captured;

        start_chip(400.0);
        read_columns();

        // rst_n in mid-frame
        random_start("mid-frame");
        fork
            send_short_frame(8);
            begin
                while (!frame_active)
                    @(posedge pix_clk);
                wait_us(5.0 + real'($urandom_range(30)));
                receiver_clear();
                chip_reset(200.0);
                reset_release_checks("rst_n in mid-frame");
            end
        join
        frames_started = 0;
        pair_after_reset("pair after rst_n in mid-frame");

        // rst_n in mid-packet
        random_start("mid-packet");
        receiver_clear();
        ready_hold_low = 1'b1;
        pair_after_reset_start();
        cut = 1 + $urandom_range(PACKET_WORDS - 3);
        words = words_received;
        ready_hold_low = 1'b0;
        ready_percent = 50;
        while (words_received < words + cut)
            @(posedge rpt_clk);
        #(real'($urandom_range(23)));
        chip_reset(200.0);
        parser_flush();
        check_fragment(cut + 3, "rst_n in mid-packet");
        receiver_clear();
        reset_release_checks("rst_n in mid-packet");
        pair_after_reset("pair after rst_n in mid-packet");

        // rst_n in mid-transfer of SPI, at a random time
        random_start("mid-SPI");
        fork
            reg_write(ADDR_SITE_GRID, 32'h1234_5678);
            begin
                wait_us(0.5 + real'($urandom_range(3500)) / 1000.0);
                spi_abort = 1'b1;
                chip_reset(200.0);
                spi_abort = 1'b0;
            end
        join
        receiver_clear();
        reset_release_checks("rst_n in mid-SPI");
        pair_after_reset("pair after rst_n in mid-SPI");

        // rst_n landing on each edge of an SPI write and read
        for (int e = 1; e <= 48; e++) begin
            value = $urandom;
            spi_edge = 0;
            fork
                if (e <= 40)
                    reg_write_cut(ADDR_SCALE, value, e, 20.0);
                else
                    reg_read_cut(ADDR_SCALE, e, value);
                begin
                    while (spi_edge != e)
                        @(posedge spi_sclk);
                    #(10.0);
                    chip_reset(200.0);
                end
            join
            reg_read(ADDR_ID, value);
            check_value($sformatf("ID read after rst_n at SPI edge %0d", e), value, {16'h5053, 8'h01, 8'(columns)});
            reg_check(ADDR_SCALE, 32'd0, $sformatf("SCALE cleared by rst_n at SPI edge %0d", e));
        end

        // rst_n landing on each word of a packet
        foreach (packet_cuts[i]) begin
            receiver_clear();
            ready_hold_low = 1'b1;
            pair_after_reset_start();
            words = words_received;
            ready_hold_low = 1'b0;
            ready_percent = 100;
            if (packet_cuts[i] > 0)
                while (words_received < words + packet_cuts[i])
                    @(posedge rpt_clk);
            @(posedge rpt_clk);
            #(real'(i) * RPT_PERIOD_NS / 8.0);
            chip_reset(200.0);
            parser_flush();
            check_fragment(packet_cuts[i] + 3, $sformatf("rst_n at packet word %0d", packet_cuts[i]));
            receiver_clear();
        end

        // Release swept over the clock phases, and a frame start swept over the
        // first pix_clk edges after release
        threshold = 0;
        seen_captured = 1'b0;
        for (int i = 0; i < 6; i++) begin
            @(posedge pix_clk);
            #(real'(i) * PIX_PERIOD_NS / 6.0 + 0.25);
            receiver_clear();
            chip_reset(200.0);
            frame_after_reset(i + 1, captured);
            note($sformatf("frame sampled first by pix_clk edge %0d after rst_n rises: %s", i + 1,
                           captured ? "seen" : "ignored"));
            if (i == 0)
                check_true("frame starting at the first pix_clk edge after reset is ignored", !captured);
            if (i >= 4)
                check_true($sformatf("frame starting at pix_clk edge %0d after reset is seen", i + 1), captured);
            if (captured && !seen_captured)
                threshold = i + 1;
            if (!captured && seen_captured)
                fail($sformatf("frame at edge %0d ignored after an earlier start was seen", i + 1));
            seen_captured |= captured;
            pair_after_reset($sformatf("pair after release phase %0d", i));
        end
        note($sformatf("first frame start seen: pix_clk edge %0d after rst_n rises", threshold));
    endtask

    int packet_cuts [7] = '{0, 1, 7, 15, 16, 17, 30};

    // Starts a pair of flagged sites on fresh stores; with rpt_ready held
    // low its packet stays in the chip
    task automatic pair_after_reset_start();
        config_t     cfg;
        logic [31:0] value;
        int          first;
        cfg = grid_config(8, 8, 30, 30, {$urandom, $urandom});
        reg_write(ADDR_COMMAND, COMMAND_SOFT);
        write_grid(cfg);
        commit();
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE);
        reg_read(ADDR_PAIR_COUNT, value);
        first = frames_started;
        send_short_frame(2);
        send_short_frame(3);
        expect_flagged_pair(cfg, 2, 3, int'(value) + 1, first, first + 1);
        wait_us(5.0);
    endtask

    // After a reset in mid-packet, the words received form one short packet
    // that starts like the expected one and holds at most limit words
    function automatic void check_fragment(input int limit, input string what);
        packet_t fragment;
        check_value({what, ": whole packets"}, 64'(packets.size()), 64'd0);
        check_value({what, ": junk words"}, 64'(junk_words), 64'd0);
        check_true($sformatf("%s: %0d short packets", what, fragments.size()), fragments.size() <= 1);
        if (fragments.size() == 1) begin
            fragment = fragments[0];
            check_true($sformatf("%s: short packet of %0d words, at most %0d", what, fragment.length, limit),
                       fragment.length <= limit && fragment.length < PACKET_WORDS);
            for (int i = 0; i < fragment.length && i < PACKET_WORDS; i++)
                check_value($sformatf("%s: short packet word %0d", what, i), fragment.word[i], expected_packet[i]);
        end
    endfunction

    // ========================================================================
    // Test: soft reset, spi_cs_n alone, and every reset together
    // ========================================================================

    task automatic test_soft_reset();
        config_t     cfg;
        logic [31:0] site_counts;
        logic [31:0] drop_count;
        logic [31:0] status;
        logic [31:0] value;
        int          words;
        int          completed;
        int          count_before;
        bit          in_pair;

        start_chip(200.0);
        read_columns();
        random_start("soft reset");
        chip_reset(200.0);
        receiver_clear();
        wait_us(0.2);

        // Soft reset in mid-pair: sites 0 to 2 are processed in full
        cfg = grid_config(8, 8, 16, 40, 64'hFFFF_FFFF_FFFF_FF07);
        cfg.h[0] = 32'd1;
        cfg.h[4] = 32'd1;
        cfg.h[8] = 32'd1;
        cfg.scale = 32'd7;
        write_config(cfg);
        commit();
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_PAIR);
        send_short_frame(40);
        send_short_frame(40);
        read_status(status);
        in_pair = status[STATUS_PAIR_BUSY];
        check_true("pair in process before the soft reset", in_pair);
        words = words_received;
        reg_write_cut(ADDR_COMMAND, COMMAND_SOFT, 40, 0.0);
        reg_check(ADDR_COMMAND, 32'd0, "COMMAND after soft reset");
        reg_check_masked(ADDR_STATUS, 32'h0000_011F, 32'h0, "STATUS after soft reset in mid-pair");
        check_staging(cfg, "staging kept by soft reset");
        reg_check(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_PAIR, "CONTROL kept by soft reset");
        reg_check(ADDR_PAIR_COUNT, 32'd1, "stopped pair keeps its pair count");
        reg_check(ADDR_IRQ_STATUS, 32'd0, "no pair-done event for a stopped pair");
        reg_check(ADDR_FRAME_NUMBERS, 32'h0001_0001, "frame numbers kept by soft reset");
        wait_us(50.0);
        check_value("no packet words from a stopped pair", 64'(words_received - words), 64'd0);

        // A frame that starts right after the soft reset is captured
        reg_read(ADDR_PAIR_COUNT, value);
        reg_write_cut(ADDR_COMMAND, COMMAND_SOFT, 40, 0.0);
        send_short_frame(3);
        reg_check_masked(ADDR_STATUS, 32'h0000_021F, 32'h0000_0008, "frame right after a soft reset");
        send_short_frame(3);
        expect_flagged_pair(cfg, 3, 3, int'(value) + 1, 2, 3);
        expect_packet(300.0, "pair after soft reset");
        reg_check(ADDR_PAIR_COUNT, value + 32'd1, "pair after soft reset completes");

        // Soft reset in mid-packet: the words already in the FIFO are sent
        receiver_clear();
        ready_hold_low = 1'b1;
        reg_read(ADDR_PAIR_COUNT, value);
        completed = int'(value);
        send_short_frame(2);
        expect_flagged_pair(cfg, 3, 2, completed + 1, frames_started - 2, frames_started - 1);
        wait_us(5.0);
        reg_check_masked(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "packet waiting before soft reset");
        reg_read(ADDR_SITE_COUNTS, site_counts);
        reg_read(ADDR_DROP_COUNT, drop_count);
        reg_write(ADDR_COMMAND, COMMAND_SOFT);
        reg_check(ADDR_SITE_COUNTS, site_counts, "SITE_COUNTS kept by soft reset");
        reg_check(ADDR_DROP_COUNT, drop_count, "DROP_COUNT kept by soft reset");
        ready_hold_low = 1'b0;
        ready_percent = 70;
        wait_us(5.0);
        parser_flush();
        check_fragment(18, "soft reset in mid-packet");
        check_true("soft reset in mid-packet leaves a short packet", fragments.size() == 1);
        receiver_clear();
        reg_check_masked(ADDR_STATUS, 32'h0000_011F, 32'h0, "STATUS after soft reset in mid-packet");
        reg_read(ADDR_PAIR_COUNT, value);
        completed = int'(value);
        send_short_frame(2);
        send_short_frame(4);
        expect_flagged_pair(cfg, 2, 4, completed + 1, frames_started - 2, frames_started - 1);
        expect_packet(300.0, "pair after soft reset in mid-packet");
        check_no_stray_words("soft reset in mid-packet");

        // spi_cs_n alone, cut at random edges between whole transfers
        for (int i = 0; i < 6; i++) begin
            value = $urandom;
            reg_write(ADDR_H0 + 7'd2, value);
            reg_write_cut(ADDR_H0 + 7'd2, ~value, 1 + $urandom_range(38), real'($urandom_range(60)));
            reg_read_cut(ADDR_H0 + 7'd2, 1 + $urandom_range(46), status);
            reg_check(ADDR_H0 + 7'd2, value, "write survives cut transfers after it");
        end

        // Every reset together: spi_cs_n rises at edge 40 of a soft reset
        // write, and rst_n falls while the soft reset runs, in mid-frame with
        // a packet waiting
        receiver_clear();
        ready_hold_low = 1'b1;
        pair_after_reset_start();
        spi_edge = 0;
        fork
            send_short_frame(6);
            begin
                while (!frame_active)
                    @(posedge pix_clk);
                wait_us(8.0);
                fork
                    reg_write_cut(ADDR_COMMAND, COMMAND_SOFT, 40, 0.0);
                    begin
                        while (spi_edge != 40)
                            @(posedge spi_sclk);
                        #(50.0);
                        ready_hold_low = 1'b0;
                        chip_reset(200.0);
                    end
                join
                parser_flush();
                check_fragment(1, "every reset together");
                receiver_clear();
                reset_release_checks("every reset together");
            end
        join
        frames_started = 0;
        pair_after_reset("pair after every reset together");

        // bist_go while a pair is processed: site 0 is warped and correlated
        // in full to keep the pair busy
        receiver_clear();
        ready_percent = 85;
        cfg = grid_config(8, 8, 16, 40, 64'hFFFF_FFFF_FFFF_FF01);
        cfg.h[0] = 32'd1;
        cfg.h[4] = 32'd1;
        cfg.h[8] = 32'd1;
        write_config(cfg);
        commit();
        reg_write(ADDR_COMMAND, COMMAND_SOFT);
        reg_read(ADDR_PAIR_COUNT, value);
        completed = int'(value);
        send_short_frame(32);
        send_short_frame(32);
        reg_check_masked(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "pair in process before bist_go");
        words = words_received;
        count_before = bist_dones;
        pulse_bist_go();
        wait_bist_done(count_before, "BIST during a pair");
        check_bist_passed("BIST during a pair");
        reg_check_masked(ADDR_STATUS, 32'h0000_011B, 32'h0, "pair stopped and stores invalid after BIST");
        reg_check(ADDR_PAIR_COUNT, 32'(completed + 1), "pair stopped by BIST keeps its pair count");
        wait_us(20.0);
        check_value("no packet words from a pair stopped by BIST", 64'(words_received - words), 64'd0);
        send_short_frame(3);
        send_short_frame(3);
        expect_flagged_pair(cfg, 3, 3, completed + 2, frames_started - 2, frames_started - 1);
        expect_packet(300.0, "pair after BIST during a pair");
        check_no_stray_words("BIST during a pair");
    endtask

    // ========================================================================
    // Test: report stall
    // ========================================================================

    task automatic test_stall();
        config_t     cfg;
        config_t     cfg_off;
        logic [31:0] value;

        start_chip(400.0);
        read_columns();
        cfg = grid_config(2, 8, 36, 36, 64'h7FFF_FFFF_FFFF_FFFE);
        cfg.h[2] = 32'hFFFF_FFFF;
        cfg.h[8] = 32'd1;
        write_config(cfg);
        commit();
        reg_write(ADDR_CONTROL, CONTROL_CAPTURE | CONTROL_IRQ_DROP | CONTROL_IRQ_PAIR);

        // Packet 1 waits while rpt_ready is low across two frame periods
        ready_hold_low = 1'b1;
        send_short_frame(30);
        send_short_frame(36);
        expect_flagged_pair(cfg, 30, 36, 1, 0, 1);
        wait_us(10.0);
        reg_check_masked(ADDR_STATUS, 32'h0000_0101, 32'h0000_0100, "packet waiting");
        cfg_off = grid_config(8, 8, 1, 1, 64'd0);
        write_config(cfg_off);
        commit();
        send_short_frame(30);
        rpt_clk_run = 1'b0;
        send_short_frame(30);
        reg_check(ADDR_DROP_COUNT, 32'd2, "frames dropped while the packet waits");
        reg_check_masked(ADDR_STATUS, 32'h0000_0101, 32'h0000_0101, "commit pending over dropped frames");
        reg_check_masked(ADDR_IRQ_STATUS, 32'h3, 32'h2, "frame-dropped event");
        check_value("irq for dropped frames", 64'(irq), 64'd1);
        check_value("no words while stalled", 64'(words_received), 64'd0);
        rpt_clk_run = 1'b1;
        wait_us(2.0);
        ready_hold_low = 1'b0;
        ready_percent = 60;
        expect_packet(100.0, "packet after the stall");
        check_records_and_count("pair before the stall");
        clear_irq_status();

        // The next pair spans the dropped frames
        send_short_frame(30);
        expect_flagged_pair(cfg_off, 36, 30, 2, 1, 4);
        expect_packet(200.0, "pair across the dropped frames");
        reg_check(ADDR_FRAME_NUMBERS, {16'd4, 16'd4}, "frame numbers after the pair");
        reg_check(ADDR_DROP_COUNT, 32'd2, "drop count after the pair");

        // Sites 0 to 7 of the workload case on the first 40 lines of its
        // frames, which hold every row that they read, with random stalls and
        // a frame dropped during the pair
        load_case("workload");
        case_line_limit = 40;
        send_case_frame(0, 1'b0);
        expect_flagged_pair(cfg_off, 30, 40, 3, 4, 5);
        expect_packet(200.0, "pair into the workload frame");
        cfg = case_pair_config(1);
        cfg.enable_low = cfg.enable_low & 32'h0000_00FF;
        cfg.enable_high = 32'd0;
        write_config(cfg);
        commit();
        ready_percent = 50;
        fork
            send_case_frame(1, 1'b0);
            begin
                while (frames_started != 7 || frame_active)
                    @(posedge pix_clk);
                wait_us(200.0);
                send_short_frame(4);
            end
        join
        expect_case_pair(1);
        renumber_packet(4, 5, 6);
        subset_pair(cfg, {cfg.enable_high, cfg.enable_low}, 4);
        expect_packet(2000.0, "workload sites with stalls");
        check_records_and_count("workload sites with stalls");
        reg_check(ADDR_DROP_COUNT, 32'd3, "frame dropped during a pair");
        reg_check(ADDR_PAIR_COUNT, 32'd4, "pairs after the stall");
        check_no_stray_words("stall");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 11.574;
        if (!$value$plusargs("watchdog_ms=%f", watchdog_ms))
            watchdog_ms = 40.0;
        void'($urandom(seed));
        core_phase_ns = real'($urandom_range(999)) / 1000.0 * core_period_ns;
        pix_phase_ns = real'($urandom_range(999)) / 1000.0 * PIX_PERIOD_NS;
        rpt_phase_ns = real'($urandom_range(999)) / 1000.0 * RPT_PERIOD_NS;
        for (int i = 0; i < 9; i++)
            config_zero.h[i] = 32'd0;
        config_zero.scale = 32'd0;
        config_zero.grid = 32'd0;
        config_zero.enable_low = 32'd0;
        config_zero.enable_high = 32'd0;
        config_zero.threshold = 32'd0;
        active_config = config_zero;
        for (int s = 0; s < SITES; s++) begin
            record_known[s] = 1'b0;
            expected_record[s] = 64'd0;
            expected_status[s] = 0;
        end
        for (int i = 0; i < PACKET_WORDS; i++)
            expected_packet[i] = 16'd0;
        note($sformatf("test %s, seed %0d, core period %0.3f ns, phases %0.3f %0.3f %0.3f ns",
                       test_name, seed, core_period_ns, core_phase_ns, pix_phase_ns, rpt_phase_ns));
        setup_ready = 1'b1;

        if (!(test_name inside {"workload", "bist", "bistfault", "bistreset", "edges", "binning", "spi", "resets",
                                 "softreset", "stall"})) begin
            fail($sformatf("unknown test %s", test_name));
            finish_bench();
        end
    end

    // One process per test keeps each test's code in its own function

    initial begin
        wait (setup_ready);
        if (test_name == "workload") begin
            test_workload();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "bist") begin
            test_bist();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "bistfault") begin
            test_bist_fault();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "bistreset") begin
            test_bist_reset();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "edges") begin
            test_edges();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "binning") begin
            test_binning();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "spi") begin
            test_spi();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "resets") begin
            test_resets();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "softreset") begin
            test_soft_reset();
            finish_bench();
        end
    end

    initial begin
        wait (setup_ready);
        if (test_name == "stall") begin
            test_stall();
            finish_bench();
        end
    end

endmodule
