// ============================================================================
// spi_register_tb.sv  SPI slave and register file unit testbench
// ============================================================================

`timescale 1ns / 1ps

module spi_register_tb;

    localparam int    COLUMNS     = 12;
    localparam real   CORE_PERIOD = 11.574;
    localparam real   SPI_HALF    = 50.0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic core_clk = 1'b0;
    logic rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    initial begin
        #3.3;
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clk = ~core_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic             spi_sclk = 1'b0;
    logic             spi_cs_n = 1'b1;
    logic             spi_mosi = 1'b0;
    logic             spi_miso;
    logic             req_toggle;
    logic             req_write;
    logic [6:0]       req_addr;
    logic [31:0]      req_wdata;
    logic             ack_toggle;
    logic [31:0]      ack_rdata;

    logic             capture_enable;
    logic [1:0]       binning;
    logic [8:0][31:0] homography;
    logic [15:0]      scale;
    logic [31:0]      site_grid;
    logic [63:0]      site_enable;
    logic [15:0]      threshold;
    logic             commit_take = 1'b0;
    logic             soft_reset;

    logic             pair_busy = 1'b0;
    logic             capturing = 1'b0;
    logic [1:0]       store_valid = 2'b00;
    logic             newest_store = 1'b0;
    logic             packet_busy = 1'b0;
    logic             bist_running = 1'b0;
    logic             bist_done = 1'b0;
    logic             bist_fail = 1'b0;
    logic [10:0]      bist_fail_bits = '0;

    logic             event_pair_done = 1'b0;
    logic             event_frame_dropped = 1'b0;
    logic             event_bist_done = 1'b0;
    logic             event_site_rejected = 1'b0;
    logic             event_site_flagged = 1'b0;

    logic [15:0]      newest_frame = '0;
    logic [15:0]      latest_frame_start = '0;
    logic [15:0]      pair_count = '0;

    logic             rec_rd_req;
    logic [5:0]       rec_rd_addr;
    logic             rec_rd_valid = 1'b0;
    logic [63:0]      rec_rd_data = '0;
    logic             irq;

    spi_slave u_spi_slave (
        .spi_sclk   (spi_sclk),
        .rst_n      (rst_n),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .req_toggle (req_toggle),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .ack_rdata  (ack_rdata)
    );

    register_file #(
        .CORR_COLUMNS (COLUMNS)
    ) u_register_file (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .req_toggle          (req_toggle),
        .req_write           (req_write),
        .req_addr            (req_addr),
        .req_wdata           (req_wdata),
        .ack_toggle          (ack_toggle),
        .ack_rdata           (ack_rdata),
        .capture_enable      (capture_enable),
        .binning             (binning),
        .homography          (homography),
        .scale               (scale),
        .site_grid           (site_grid),
        .site_enable         (site_enable),
        .threshold           (threshold),
        .commit_take         (commit_take),
        .soft_reset          (soft_reset),
        .pair_busy           (pair_busy),
        .capturing           (capturing),
        .store_valid         (store_valid),
        .newest_store        (newest_store),
        .packet_busy         (packet_busy),
        .bist_running        (bist_running),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .bist_fail_bits      (bist_fail_bits),
        .event_pair_done     (event_pair_done),
        .event_frame_dropped (event_frame_dropped),
        .event_bist_done     (event_bist_done),
        .event_site_rejected (event_site_rejected),
        .event_site_flagged  (event_site_flagged),
        .newest_frame        (newest_frame),
        .latest_frame_start  (latest_frame_start),
        .pair_count          (pair_count),
        .rec_rd_req          (rec_rd_req),
        .rec_rd_addr         (rec_rd_addr),
        .rec_rd_valid        (rec_rd_valid),
        .rec_rd_data         (rec_rd_data),
        .irq                 (irq)
    );

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t ns: %s", $time, what);
        end
    endtask

    task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string what);
        check(actual === expected, $sformatf("%s: read %h, expected %h", what, actual, expected));
    endtask

    // ------------------------------------------------------------------------
    // Record source
    // ------------------------------------------------------------------------
    // Answers each rec_rd_req after record_delay cycles, or never when
    // record_silent is set.
    int  record_delay = 3;
    bit  record_silent = 1'b0;
    int  record_requests = 0;

    function automatic logic [63:0] record_of(input logic [5:0] site);
        return {8'hA5, 2'b00, site, 16'h1234, 8'h5C, site, 2'b01, 16'hBEEF};
    endfunction

    always @(posedge core_clk) begin
        if (rec_rd_req) begin
            automatic logic [5:0] site = rec_rd_addr;
            record_requests++;
            if (!record_silent) begin
                fork
                    begin
                        repeat (record_delay) @(posedge core_clk);
                        rec_rd_valid <= 1'b1;
                        rec_rd_data  <= record_of(site);
                        @(posedge core_clk);
                        rec_rd_valid <= 1'b0;
                        rec_rd_data  <= '0;
                    end
                join_none
            end
        end
    end

    // ------------------------------------------------------------------------
    // Answer latency and pulse monitors
    // ------------------------------------------------------------------------
    int soft_reset_pulses = 0;
    int worst_answer = 0;
    int answer_cycles = 0;
    bit waiting_answer = 1'b0;

    always @(posedge core_clk) begin
        if (soft_reset) begin
            soft_reset_pulses++;
        end

        if (!core_rst_n) begin
            answer_cycles = 0;
        end else if (req_toggle != ack_toggle) begin
            answer_cycles++;
            if (answer_cycles > worst_answer) begin
                worst_answer = answer_cycles;
            end
        end else begin
            answer_cycles = 0;
        end
    end

    // ------------------------------------------------------------------------
    // SPI host
    // ------------------------------------------------------------------------
    // Drives edges 1 to edges of one transfer, MOSI changing on falling edges
    // and MISO sampled just before each rising edge. cs_delay is the time
    // from the last rising edge to spi_cs_n rising.
    bit miso_early_high;
    bit miso_late_high;

    task automatic spi_transfer(input bit read, input logic [6:0] addr, input logic [31:0] wdata,
                                input int edges, input real cs_delay, output logic [31:0] rdata);
        logic [47:0] frame;
        frame = {read, addr, read ? {8'($urandom), 32'($urandom)} : {wdata, 8'($urandom)}};
        rdata = '0;
        miso_early_high = 1'b0;
        miso_late_high  = 1'b0;
        spi_cs_n = 1'b0;
        for (int e = 1; e <= edges; e++) begin
            spi_mosi = frame[48 - e];
            #(SPI_HALF);
            if (e <= 16 && spi_miso !== 1'b0) begin
                miso_early_high = 1'b1;
            end
            if (e >= 17 && e <= 48) begin
                rdata = {rdata[30:0], spi_miso};
            end
            if ((e > 48 || (!read && e > 16)) && spi_miso !== 1'b0) begin
                miso_late_high = 1'b1;
            end
            spi_sclk = 1'b1;
            if (e < edges) begin
                #(SPI_HALF);
                spi_sclk = 1'b0;
            end
        end

        if (cs_delay == 0.0) begin
            spi_cs_n = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end else if (cs_delay < SPI_HALF) begin
            #(cs_delay);
            spi_cs_n = 1'b1;
            #(SPI_HALF - cs_delay);
            spi_sclk = 1'b0;
        end else begin
            #(SPI_HALF);
            spi_sclk = 1'b0;
            #(cs_delay - SPI_HALF);
            spi_cs_n = 1'b1;
        end
        spi_mosi = 1'b0;
        #(2.0 * SPI_HALF);
    endtask

    task automatic spi_write(input logic [6:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        spi_transfer(1'b0, addr, wdata, 40, 20.0, unused);
    endtask

    task automatic spi_read(input logic [6:0] addr, output logic [31:0] rdata);
        spi_transfer(1'b1, addr, 32'd0, 48, 20.0, rdata);
        check(!miso_early_high, $sformatf("MISO low before edge 16, address %h", addr));
    endtask

    task automatic read_check(input logic [6:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] value;
        spi_read(addr, value);
        check_value(value, expected, what);
    endtask

    // Core-side inputs change on the falling edge, away from the sampling edge
    task automatic pulse(ref logic signal_ref, input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge core_clk);
            signal_ref = 1'b1;
            @(negedge core_clk);
            signal_ref = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------
    logic [31:0] config_values [14];
    logic [31:0] config_masks  [14];
    logic [6:0]  config_addrs  [14];
    logic [31:0] value;
    int          requests_before;
    logic        toggle_before;
    logic [63:0] record;

    initial begin
        for (int i = 0; i < 9; i++) begin
            config_addrs[i] = 7'h10 + 7'(i);
            config_masks[i] = 32'hFFFF_FFFF;
        end
        config_addrs[9]  = 7'h19;
        config_masks[9]  = 32'h0000_FFFF;
        config_addrs[10] = 7'h1A;
        config_masks[10] = 32'hFFFF_FFFF;
        config_addrs[11] = 7'h1B;
        config_masks[11] = 32'hFFFF_FFFF;
        config_addrs[12] = 7'h1C;
        config_masks[12] = 32'hFFFF_FFFF;
        config_addrs[13] = 7'h1D;
        config_masks[13] = 32'h0000_FFFF;

        // Reset
        #250;
        rst_n = 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        core_rst_n = 1'b1;
        #200;

        // Identification and reset values
        read_check(7'h00, {16'h5053, 8'h01, 8'(COLUMNS)}, "ID");
        for (int a = 1; a < 16; a++) begin
            read_check(7'(a), 32'd0, $sformatf("reset value %h", a));
        end
        for (int i = 0; i < 14; i++) begin
            read_check(config_addrs[i], 32'd0, $sformatf("staging reset %h", config_addrs[i]));
        end

        // CONTROL
        spi_write(7'h01, 32'hFFFF_FFFF);
        read_check(7'h01, 32'h0000_0707, "CONTROL all ones");
        check(capture_enable === 1'b1 && binning === 2'd3, "CONTROL outputs all ones");
        spi_write(7'h01, 32'h0000_0502);
        read_check(7'h01, 32'h0000_0502, "CONTROL pattern");
        check(capture_enable === 1'b0 && binning === 2'd1, "CONTROL outputs pattern");
        spi_write(7'h01, 32'h0000_0000);

        // Staging set, read back as written, active set untouched
        for (int i = 0; i < 14; i++) begin
            config_values[i] = $urandom();
            spi_write(config_addrs[i], config_values[i]);
        end
        for (int i = 0; i < 14; i++) begin
            read_check(config_addrs[i], config_values[i] & config_masks[i], $sformatf("staging %h", config_addrs[i]));
        end
        check(homography === '0 && scale === '0 && site_grid === '0 && site_enable === '0 && threshold === '0,
              "active set unchanged by staging writes");

        // Commit rule
        pulse(commit_take, 1);
        #50;
        check(homography === '0 && threshold === '0, "no copy without commit pending");
        spi_write(7'h02, 32'h0000_0001);
        read_check(7'h03, 32'h0000_0001, "STATUS commit pending");
        read_check(7'h02, 32'h0000_0000, "COMMAND reads 0");
        config_values[3] = 32'h8000_0001;
        spi_write(config_addrs[3], config_values[3]);
        check(homography === '0, "active set unchanged before frame end");
        pulse(commit_take, 1);
        #50;
        for (int i = 0; i < 9; i++) begin
            check_value(homography[i], config_values[i], $sformatf("active H%0d", i));
        end
        check_value(32'(scale), config_values[9] & 32'hFFFF, "active SCALE");
        check_value(site_grid, config_values[10], "active SITE_GRID");
        check_value(site_enable[31:0], config_values[11], "active SITE_ENABLE_LOW");
        check_value(site_enable[63:32], config_values[12], "active SITE_ENABLE_HIGH");
        check_value(32'(threshold), config_values[13] & 32'hFFFF, "active THRESHOLD");
        read_check(7'h03, 32'h0000_0000, "STATUS commit cleared by copy");
        spi_write(7'h10, 32'h1357_9BDF);
        pulse(commit_take, 1);
        #50;
        check_value(homography[0], config_values[0], "no second copy without commit");
        read_check(7'h10, 32'h1357_9BDF, "staging H0 after copy");

        // Soft reset
        soft_reset_pulses = 0;
        spi_write(7'h02, 32'h0000_0002);
        #100;
        check(soft_reset_pulses == 1, $sformatf("one soft reset pulse, saw %0d", soft_reset_pulses));
        read_check(7'h03, 32'h0000_0000, "soft reset sets no commit");

        // STATUS and input registers
        for (int b = 1; b < 10; b++) begin
            logic [9:0] pattern;
            pattern = 10'(1 << b);
            {newest_store, packet_busy, bist_fail, bist_done, bist_running, store_valid, capturing, pair_busy} =
                pattern[9:1];
            read_check(7'h03, 32'(pattern), $sformatf("STATUS bit %0d", b));
        end
        {newest_store, packet_busy, bist_fail, bist_done, bist_running, store_valid, capturing, pair_busy} = '0;
        newest_frame       = 16'h1234;
        latest_frame_start = 16'hFEDC;
        pair_count         = 16'hA55A;
        bist_fail_bits     = 11'h5A3;
        bist_done          = 1'b1;
        read_check(7'h05, 32'hFEDC_1234, "FRAME_NUMBERS");
        read_check(7'h06, 32'h0000_A55A, "PAIR_COUNT");
        read_check(7'h09, 32'h0001_05A3, "BIST_RESULT done");
        bist_fail = 1'b1;
        bist_fail_bits = 11'h25C;
        read_check(7'h09, 32'h0003_025C, "BIST_RESULT fail");
        bist_done = 1'b0;
        bist_fail = 1'b0;

        // Unlisted addresses and read-only registers
        spi_write(7'h0B, 32'hFFFF_FFFF);
        spi_write(7'h1E, 32'hFFFF_FFFF);
        spi_write(7'h3F, 32'hFFFF_FFFF);
        spi_write(7'h00, 32'hFFFF_FFFF);
        spi_write(7'h03, 32'hFFFF_FFFF);
        spi_write(7'h06, 32'hFFFF_FFFF);
        read_check(7'h0B, 32'd0, "unlisted 0B");
        read_check(7'h1E, 32'd0, "unlisted 1E");
        read_check(7'h3F, 32'd0, "unlisted 3F");
        read_check(7'h00, {16'h5053, 8'h01, 8'(COLUMNS)}, "ID after write");
        read_check(7'h01, 32'd0, "CONTROL untouched by other writes");

        // Interrupts
        pulse(event_pair_done, 1);
        #50;
        read_check(7'h04, 32'h0000_0001, "IRQ_STATUS pair done");
        check(irq === 1'b0, "irq low without enable");
        spi_write(7'h01, 32'h0000_0100);
        #50;
        check(irq === 1'b1, "irq with pair-done enable");
        spi_write(7'h04, 32'h0000_0006);
        read_check(7'h04, 32'h0000_0001, "W1C of clear bits leaves pair done");
        spi_write(7'h04, 32'h0000_0001);
        read_check(7'h04, 32'h0000_0000, "W1C clears pair done");
        check(irq === 1'b0, "irq low after clear");
        pulse(event_frame_dropped, 1);
        pulse(event_bist_done, 1);
        #50;
        read_check(7'h04, 32'h0000_0006, "IRQ_STATUS drop and BIST");
        check(irq === 1'b0, "irq low with other enable");
        spi_write(7'h01, 32'h0000_0200);
        #50;
        check(irq === 1'b1, "irq with drop enable");
        spi_write(7'h01, 32'h0000_0400);
        #50;
        check(irq === 1'b1, "irq with BIST enable");
        spi_write(7'h04, 32'h0000_0004);
        #50;
        check(irq === 1'b0, "irq low after BIST clear");
        read_check(7'h04, 32'h0000_0002, "IRQ_STATUS drop left");
        spi_write(7'h04, 32'h0000_0007);
        read_check(7'h04, 32'h0000_0000, "IRQ_STATUS all cleared");
        spi_write(7'h01, 32'h0000_0000);

        // Event counters and saturation
        read_check(7'h07, 32'h0000_0001, "DROP_COUNT after one drop");
        pulse(event_frame_dropped, 4);
        pulse(event_site_rejected, 7);
        pulse(event_site_flagged, 3);
        read_check(7'h07, 32'h0000_0005, "DROP_COUNT");
        read_check(7'h08, 32'h0003_0007, "SITE_COUNTS");
        @(negedge core_clk);
        event_frame_dropped = 1'b1;
        event_site_rejected = 1'b1;
        event_site_flagged  = 1'b1;
        repeat (65540) @(negedge core_clk);
        event_frame_dropped = 1'b0;
        event_site_rejected = 1'b0;
        event_site_flagged  = 1'b0;
        read_check(7'h07, 32'h0000_FFFF, "DROP_COUNT saturates");
        read_check(7'h08, 32'hFFFF_FFFF, "SITE_COUNTS saturate");
        read_check(7'h04, 32'h0000_0002, "drops set IRQ_STATUS");
        spi_write(7'h04, 32'h0000_0002);

        // Write completion against spi_cs_n rising after edge 40
        begin
            real delays [3] = '{0.0, 20.0, 40.0};
            for (int i = 0; i < 3; i++) begin
                logic [31:0] unused;
                logic [31:0] data;
                data = $urandom();
                spi_transfer(1'b0, 7'h11, data, 40, delays[i], unused);
                read_check(7'h11, data, $sformatf("write with spi_cs_n %0.0f ns after edge 40", delays[i]));
            end
        end

        // Cut transfers
        spi_write(7'h12, 32'h2468_ACE0);
        toggle_before = req_toggle;
        spi_transfer(1'b0, 7'h12, 32'h1111_1111, 39, 20.0, value);
        check(req_toggle === toggle_before, "write cut at edge 39 raises no request");
        read_check(7'h12, 32'h2468_ACE0, "write cut at edge 39 does nothing");
        toggle_before = req_toggle;
        spi_transfer(1'b1, 7'h45, 32'd0, 7, 20.0, value);
        check(req_toggle === toggle_before, "read cut at edge 7 raises no request");
        spi_transfer(1'b0, 7'h12, 32'h3333_3333, 1, 20.0, value);
        read_check(7'h12, 32'h2468_ACE0, "one-edge transfer does nothing");
        spi_transfer(1'b1, 7'h00, 32'd0, 12, 20.0, value);
        read_check(7'h00, {16'h5053, 8'h01, 8'(COLUMNS)}, "read after a cut read");
        spi_transfer(1'b1, 7'h00, 32'd0, 60, 20.0, value);
        check_value(value, {16'h5053, 8'h01, 8'(COLUMNS)}, "edges beyond 48 ignored");
        check(!miso_late_high, "MISO low after edge 48");
        spi_transfer(1'b0, 7'h13, 32'hFFFF_FFFF, 48, 20.0, value);
        check(!miso_late_high, "MISO low during a write");
        read_check(7'h13, 32'hFFFF_FFFF, "write with edges beyond 40");

        // Back to back transfers
        spi_write(7'h13, 32'hCAFE_F00D);
        read_check(7'h13, 32'hCAFE_F00D, "read right after write");

        // Record window
        for (int i = 0; i < 6; i++) begin
            logic [5:0] site;
            site = (i == 0) ? 6'd0 : (i == 1) ? 6'd63 : 6'($urandom());
            record_delay = 1 + i;
            record = record_of(site);
            read_check(7'h40 + 7'(site), record[31:0], $sformatf("record %0d low", site));
            read_check(7'h0A, record[63:32], $sformatf("record %0d RECORD_HIGH", site));
        end

        // Record reads during BIST
        bist_running = 1'b1;
        requests_before = record_requests;
        read_check(7'h47, 32'hFFFF_FFFF, "record read during BIST");
        read_check(7'h0A, 32'hFFFF_FFFF, "RECORD_HIGH during BIST");
        read_check(7'h03, 32'h0000_0020, "STATUS during BIST");
        check(record_requests == requests_before, "no record request during BIST");
        bist_running = 1'b0;
        record_delay = 2;
        record = record_of(6'd7);
        read_check(7'h47, record[31:0], "record read after BIST");
        read_check(7'h0A, record[63:32], "RECORD_HIGH after BIST");

        // BIST starting while a record read waits
        record_silent = 1'b1;
        fork
            begin
                @(posedge rec_rd_req);
                repeat (3) @(posedge core_clk);
                bist_running <= 1'b1;
            end
        join_none
        read_check(7'h52, 32'hFFFF_FFFF, "record read overtaken by BIST");
        read_check(7'h0A, 32'hFFFF_FFFF, "RECORD_HIGH overtaken by BIST");
        bist_running = 1'b0;
        record_silent = 1'b0;

        // Core in reset, then a chip reset
        core_rst_n = 1'b0;
        #100;
        read_check(7'h00, 32'hFFFF_FFFF, "read while the core is in reset");
        rst_n = 1'b0;
        #250;
        rst_n = 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        core_rst_n = 1'b1;
        #200;
        read_check(7'h11, 32'd0, "staging cleared by reset");
        read_check(7'h00, {16'h5053, 8'h01, 8'(COLUMNS)}, "ID after reset");

        check(worst_answer <= 20, $sformatf("answer within 20 core cycles, worst %0d", worst_answer));
        $display("worst answer latency %0d core cycles", worst_answer);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
