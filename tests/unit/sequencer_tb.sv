// ============================================================================
// sequencer_tb.sv  Unit test of the sequencer with behavioural engines
// ============================================================================

module sequencer_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        soft_reset = 1'b0;
    logic        bist_active = 1'b0;
    logic        pipe_clear;
    logic        capture_enable = 1'b1;
    logic        capture_allow;
    logic        capture_busy;
    logic        capture_store;
    logic        frame_start = 1'b0;
    logic        frame_done = 1'b0;
    logic [8:0]  rows_written = '0;
    logic        commit_take;
    logic [31:0] site_grid = '0;
    logic [63:0] site_enable = '1;
    logic        prev_store;
    logic [1:0]  store_valid;
    logic        newest_store;
    logic [15:0] newest_frame;
    logic [15:0] latest_frame_start;
    logic [15:0] pair_count;
    logic        pair_busy;
    logic        event_pair_done;
    logic        warp_start;
    logic [5:0]  warp_site;
    logic [7:0]  warp_corner_x;
    logic [7:0]  warp_corner_y;
    logic        warp_half;
    logic [2:0]  warp_status_in;
    logic [8:0]  prev_rows;
    logic        warp_busy = 1'b0;
    logic        warp_done = 1'b0;
    logic [2:0]  warp_status = '0;
    logic [15:0] warp_template_sum = '0;
    logic [23:0] warp_template_sqsum = '0;
    logic        corr_start;
    logic [5:0]  corr_site;
    logic [7:0]  corr_corner_x;
    logic [7:0]  corr_corner_y;
    logic        corr_half;
    logic [2:0]  corr_status_in;
    logic [15:0] corr_template_sum;
    logic [23:0] corr_template_sqsum;
    logic        corr_busy = 1'b0;
    logic        corr_done = 1'b0;
    logic        site_done = 1'b0;
    logic        pair_start;
    logic        pair_last;
    logic [15:0] prev_frame;
    logic [15:0] cur_frame;
    logic        packet_busy = 1'b0;
    logic        packet_done = 1'b0;

    int passed = 0;
    int failed = 0;

    sequencer dut (.*);

    always #5.787 clk = ~clk;

    task automatic check(string what, longint got, longint expected);
        if (got == expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t %s: got %0d expected %0d", $time, what, got, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected site statuses for the pair
    // ------------------------------------------------------------------------
    int expected_status [64];
    int expected_x      [64];
    int expected_y      [64];
    int warp_result     [64];
    int warp_sum        [64];
    int warp_sqsum      [64];

    function automatic void plan_sites(int current_rows);
        for (int s = 0; s < 64; s++) begin
            int cx;
            int cy;
            cx = int'(site_grid[7:0]) + (s % 8) * int'(site_grid[23:16]);
            cy = int'(site_grid[15:8]) + (s / 8) * int'(site_grid[31:24]);
            expected_x[s] = cx;
            expected_y[s] = cy;
            if (!site_enable[s]) begin
                expected_status[s] = 7;
            end else if (cx < 8 || cx > 233 || cy < 8 || cy > 233) begin
                expected_status[s] = 5;
            end else if (cy + 22 >= current_rows) begin
                expected_status[s] = 6;
            end else begin
                expected_status[s] = 0;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Behavioural warp engine, correlator, peak fit and packet
    // ------------------------------------------------------------------------
    int   warp_next;
    int   corr_next;
    int   warp_timer;
    int   corr_timer;
    int   done_timer;
    int   packet_timer;
    int   site_dones;
    int   pair_starts;
    int   pair_lasts;
    int   warp_site_q;
    int   corr_site_q;
    logic half_full [2];
    logic warp_running;
    logic corr_running;
    int   expected_prev_rows;
    int   max_warp_gap;

    always @(posedge clk) begin
        warp_done   <= 1'b0;
        corr_done   <= 1'b0;
        site_done   <= 1'b0;
        packet_done <= 1'b0;

        if (pipe_clear) begin
            warp_running = 1'b0;
            corr_running = 1'b0;
            warp_busy    <= 1'b0;
            corr_busy    <= 1'b0;
            half_full[0] = 1'b0;
            half_full[1] = 1'b0;
            done_timer   = 0;
            packet_timer = 0;
            packet_busy  <= 1'b0;
        end else begin
            if (pair_start) begin
                pair_starts++;
                warp_next  = 0;
                corr_next  = 0;
                site_dones = 0;
            end

            // Warp engine
            if (warp_start) begin
                check("warp while warping", longint'(warp_running), 0);
                check("warp site order", longint'(warp_site), longint'(warp_next));
                check("warp half", longint'(warp_half), longint'(warp_next % 2));
                check("warp into a full half", longint'(half_full[warp_half]), 0);
                check($sformatf("site %0d status", warp_next), longint'(warp_status_in),
                      longint'(expected_status[warp_next]));
                check("warp corner", longint'({warp_corner_x, warp_corner_y}),
                      longint'({8'(expected_x[warp_next]), 8'(expected_y[warp_next])}));
                check("previous rows", longint'(prev_rows), longint'(expected_prev_rows));
                warp_site_q  = warp_site;
                warp_running = 1'b1;
                half_full[warp_half] = 1'b1;
                warp_busy  <= 1'b1;
                warp_timer = (warp_status_in != 0) ? 1 + int'($urandom % 4) : 5 + int'($urandom % max_warp_gap);
                warp_result[warp_site] = (warp_status_in != 0) ? int'(warp_status_in)
                                       : (($urandom % 6) == 0) ? 3 + int'($urandom % 2) : 0;
                warp_sum[warp_site]    = int'($urandom % 65536);
                warp_sqsum[warp_site]  = int'($urandom % (1 << 24));
                warp_next++;
            end else if (warp_running) begin
                warp_timer--;
                if (warp_timer == 0) begin
                    warp_running = 1'b0;
                    warp_busy           <= 1'b0;
                    warp_done           <= 1'b1;
                    warp_status         <= 3'(warp_result[warp_site_q]);
                    warp_template_sum   <= 16'(warp_sum[warp_site_q]);
                    warp_template_sqsum <= 24'(warp_sqsum[warp_site_q]);
                end
            end

            // Correlator and peak fit
            if (corr_start) begin
                check("correlate while correlating", longint'(corr_running), 0);
                check("correlator site order", longint'(corr_site), longint'(corr_next));
                check("correlator half", longint'(corr_half), longint'(corr_next % 2));
                check("correlate before warp", longint'(corr_next < warp_next
                      && !(warp_running && warp_site_q == corr_next)), 1);
                check("correlator status", longint'(corr_status_in), longint'(warp_result[corr_next]));
                check("correlator sums", longint'({corr_template_sum, corr_template_sqsum}),
                      longint'({16'(warp_sum[corr_next]), 24'(warp_sqsum[corr_next])}));
                check("correlator corner", longint'({corr_corner_x, corr_corner_y}),
                      longint'({8'(expected_x[corr_next]), 8'(expected_y[corr_next])}));
                corr_site_q  = corr_site;
                corr_running = 1'b1;
                corr_busy  <= 1'b1;
                corr_timer = (corr_status_in != 0) ? 2 + int'($urandom % 3) : 20 + int'($urandom % 60);
                corr_next++;
            end else if (corr_running) begin
                corr_timer--;
                if (corr_timer == 0) begin
                    corr_running = 1'b0;
                    corr_busy <= 1'b0;
                    corr_done <= 1'b1;
                    half_full[corr_site_q % 2] = 1'b0;
                    done_timer = 1;
                end
            end else if (done_timer > 0) begin
                done_timer--;
                if (done_timer == 0) begin
                    site_done <= 1'b1;
                    site_dones++;
                end
            end

            // Packet
            if (pair_last) begin
                pair_lasts++;
                check("pair_last after 64 sites", longint'(site_dones), 64);
                packet_busy  <= 1'b1;
                packet_timer = 30 + int'($urandom % 40);
            end else if (packet_timer > 0) begin
                packet_timer--;
                if (packet_timer == 0) begin
                    packet_busy <= 1'b0;
                    packet_done <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    int frame_number = 0;
    int commits = 0;
    int pair_dones = 0;

    always @(posedge clk) begin
        if (commit_take) begin
            commits++;
        end
        if (event_pair_done) begin
            pair_dones++;
        end
    end

    task automatic frame(int rows, logic expect_capture, int expected_store);
        @(negedge clk);
        check("capture_allow", longint'(capture_allow), longint'(expect_capture));
        if (expect_capture) begin
            check("capture store", longint'(capture_store), longint'(expected_store));
        end
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        check("latest frame start", longint'(latest_frame_start), longint'(frame_number));
        repeat (20) @(negedge clk);
        if (expect_capture) begin
            rows_written = 9'(rows);
            frame_done   = 1'b1;
            #1;
            check("commit_take", longint'(commit_take), 1);
            @(negedge clk);
            frame_done   = 1'b0;
            rows_written = 9'($urandom);
            check("store valid", longint'(store_valid[expected_store]), 1);
            check("newest store", longint'(newest_store), longint'(expected_store));
            check("newest frame", longint'(newest_frame), longint'(frame_number));
            check("previous store", longint'(prev_store), longint'(!expected_store));
        end
        frame_number++;
    endtask

    task automatic wait_pair(string name, int count, int previous, int current);
        int timeout;
        timeout = 0;
        while (pair_dones == 0 && timeout < 100000) begin
            @(negedge clk);
            timeout++;
        end
        check({name, " pair done"}, longint'(pair_dones), 1);
        check({name, " pair count"}, longint'(pair_count), longint'(count));
        check({name, " previous frame"}, longint'(prev_frame), longint'(previous));
        check({name, " current frame"}, longint'(cur_frame), longint'(current));
        check({name, " sites warped"}, longint'(warp_next), 64);
        check({name, " sites correlated"}, longint'(corr_next), 64);
        check({name, " pair starts"}, longint'(pair_starts), 1);
        check({name, " pair lasts"}, longint'(pair_lasts), 1);
        @(negedge clk);
        check({name, " pair busy low"}, longint'(pair_busy), 0);
        pair_dones  = 0;
        pair_starts = 0;
        pair_lasts  = 0;
    endtask

    // ------------------------------------------------------------------------
    // Pair stopped by a clear before its sites
    // ------------------------------------------------------------------------
    // The clear source leads pipe_clear by one register, so it is set at
    // delay - 1 to put the first pipe_clear cycle delay cycles after frame_done.
    task automatic stopped_pair(string name, int delay, bit by_bist);
        int   count_before;
        int   commits_before;
        logic busy_seen;

        frame(256, 1'b1, 0);
        @(negedge clk);
        check({name, " capture_allow"}, longint'(capture_allow), 1);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        repeat (20) @(negedge clk);

        count_before   = int'(pair_count);
        commits_before = commits;
        pair_starts    = 0;
        busy_seen      = 1'b0;
        for (int i = -1; i <= 2; i++) begin
            frame_done   = (i == 0);
            rows_written = 9'd256;
            if (by_bist) begin
                bist_active = (i >= delay - 1);
            end else begin
                soft_reset = (i == delay - 1);
            end
            if (i >= 0) begin
                check($sformatf("%s pipe_clear %0d cycles after frame_done", name, i),
                      longint'(pipe_clear), longint'(i >= delay));
            end
            if (i == 0) begin
                #1;
                check({name, " commit_take"}, longint'(commit_take), longint'(delay != 0));
            end
            if (i >= 1) begin
                busy_seen |= pair_busy;
            end
            @(negedge clk);
        end
        frame_done  = 1'b0;
        soft_reset  = 1'b0;
        repeat (4) @(negedge clk);
        bist_active = 1'b0;
        repeat (3) @(negedge clk);
        frame_number++;

        check({name, " commits"}, longint'(commits - commits_before), longint'(delay != 0));
        check({name, " pair count"}, longint'(pair_count), longint'(count_before + int'(delay != 0)));
        check({name, " pair busy before the clear"}, longint'(busy_seen), longint'(delay != 0));
        check({name, " pair busy after the clear"}, longint'(pair_busy), 0);
        check({name, " stores invalid"}, longint'(store_valid), 0);
        check({name, " no pair start"}, longint'(pair_starts), 0);
        check({name, " no pair done"}, longint'(pair_dones), 0);
    endtask

    // ------------------------------------------------------------------------
    // capture_busy against its sources
    // ------------------------------------------------------------------------
    // The cycle of pipe_clear that BIST leaves after its end counts as busy, so a clear without
    // busy comes from a soft reset alone
    bit   skip_capture_busy;
    int   busy_mismatches = 0;
    int   busy_alone [3] = '{0, 0, 0};
    int   quiet_clears = 0;
    logic bist_before = 1'b0;
    logic [3:0] soft_before = '0;

    // Sampled at the clock edge, as the front end samples them
    always @(posedge clk) begin
        bist_before <= bist_active;
        soft_before <= {soft_before[2:0], soft_reset};
        if (rst_n && !skip_capture_busy) begin
            if (capture_busy !== (pair_busy | packet_busy | bist_active | bist_before)) begin
                busy_mismatches++;
            end
            if (pipe_clear && !capture_busy && soft_before == 4'd0) begin
                quiet_clears++;
            end
            case ({pair_busy, packet_busy, bist_active})
                3'b100:  busy_alone[0]++;
                3'b010:  busy_alone[1]++;
                3'b001:  busy_alone[2]++;
                default: ;
            endcase
        end
    end

    // Every pipe_clear cycle of a soft reset blocks capture without counting as busy
    task automatic clear_stretch(string name, int busy_cycles);
        int stretch;
        int idle_stretch;

        soft_reset = 1'b1;
        @(negedge clk);
        soft_reset   = 1'b0;
        stretch      = 0;
        idle_stretch = 0;
        while (pipe_clear) begin
            check({name, " capture_allow in the clear"}, longint'(capture_allow), 0);
            if (stretch >= busy_cycles) begin
                check({name, " capture_busy in the clear"}, longint'(capture_busy), 0);
                idle_stretch++;
            end
            stretch++;
            @(negedge clk);
        end
        check({name, " clear cycles"}, longint'(stretch), 4);
        check({name, " clear cycles not busy"}, longint'(idle_stretch), longint'(4 - busy_cycles));
        check({name, " capture_busy after the clear"}, longint'(capture_busy), 0);
        check({name, " capture_allow after the clear"}, longint'(capture_allow), 1);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    int clear_cycles;
    int count_now;

    initial begin
        skip_capture_busy = $test$plusargs("skip_capture_busy");
        max_warp_gap = 60;
        site_grid    = {8'd28, 8'd28, 8'd8, 8'd8};
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check("no store after reset", longint'(store_valid), 0);

        // First frame fills store 0 without a pair, the second starts pair 1
        frame(256, 1'b1, 0);
        repeat (10) @(negedge clk);
        check("no pair from one store", longint'(pair_busy), 0);
        plan_sites(256);
        expected_prev_rows = 256;
        frame(256, 1'b1, 1);
        check("pair busy", longint'(pair_busy), 1);
        @(negedge clk);
        check("capture blocked in a pair", longint'(capture_allow), 0);
        frame(256, 1'b0, 0);
        wait_pair("first", 1, 0, 1);

        // Short frame: sites low in the frame fail the rows check, others are disabled
        site_enable = 64'hF0F0_FFFF_0FF0_FF7E;
        plan_sites(142);
        expected_prev_rows = 256;
        frame(142, 1'b1, 0);
        wait_pair("rows", 2, 1, 3);

        // Corners outside the range, computed without wrap
        site_grid   = {8'd40, 8'd33, 8'd200, 8'd3};
        site_enable = '1;
        max_warp_gap = 4;
        plan_sites(256);
        expected_prev_rows = 142;
        frame(256, 1'b1, 1);
        wait_pair("range", 3, 3, 4);

        // Dropped frames still count, capture disabled gives no capture
        capture_enable = 1'b0;
        frame(256, 1'b0, 0);
        capture_enable = 1'b1;
        site_grid    = {8'd25, 8'd26, 8'd10, 8'd9};
        max_warp_gap = 90;
        plan_sites(200);
        expected_prev_rows = 256;
        frame(200, 1'b1, 0);
        wait_pair("after drop", 4, 4, 6);

        // Packet waiting blocks capture
        packet_busy = 1'b1;
        @(negedge clk);
        check("capture blocked by packet", longint'(capture_allow), 0);
        packet_busy = 1'b0;

        // Soft reset in the middle of a pair
        plan_sites(256);
        expected_prev_rows = 200;
        frame(256, 1'b1, 1);
        repeat (500) @(negedge clk);
        soft_reset = 1'b1;
        @(negedge clk);
        soft_reset   = 1'b0;
        clear_cycles = 0;
        repeat (8) begin
            clear_cycles += int'(pipe_clear);
            @(negedge clk);
        end
        check("clear cycles", longint'(clear_cycles), 4);
        check("stores invalid", longint'(store_valid), 0);
        check("pair stopped", longint'(pair_busy), 0);
        pair_starts = 0;
        repeat (300) @(negedge clk);
        check("no pair after clear", longint'(pair_dones), 0);

        // After the clear the first frame only fills store 0
        frame(256, 1'b1, 0);
        plan_sites(256);
        expected_prev_rows = 256;
        frame(256, 1'b1, 1);
        wait_pair("after clear", 6, 8, 9);

        // BIST clears the pipeline while active
        bist_active = 1'b1;
        repeat (2) @(negedge clk);
        check("BIST clear", longint'(pipe_clear), 1);
        check("BIST blocks capture", longint'(capture_allow), 0);
        check("BIST invalidates stores", longint'(store_valid), 0);
        bist_active = 1'b0;
        #1;
        check("last BIST clear", longint'(pipe_clear), 1);
        check("last BIST clear busy", longint'(capture_busy), 1);
        repeat (2) @(negedge clk);
        check("BIST released", longint'(pipe_clear), 0);
        check("busy after BIST", longint'(capture_busy), 0);
        check("commits", longint'(commits), 8);

        // A pair that a clear stops in SETTLE or OPEN keeps its number, and a
        // frame_done met by pipe_clear commits nothing
        stopped_pair("soft reset 1 cycle after frame_done", 1, 1'b0);
        stopped_pair("soft reset 2 cycles after frame_done", 2, 1'b0);
        stopped_pair("BIST 1 cycle after frame_done", 1, 1'b1);
        stopped_pair("BIST 2 cycles after frame_done", 2, 1'b1);
        stopped_pair("soft reset with frame_done", 0, 1'b0);
        stopped_pair("BIST with frame_done", 0, 1'b1);
        count_now = int'(pair_count);
        check("stopped pairs numbered", longint'(count_now), 10);
        frame(256, 1'b1, 0);
        plan_sites(256);
        expected_prev_rows = 256;
        frame(256, 1'b1, 1);
        wait_pair("after stopped pairs", count_now + 1, frame_number - 2, frame_number - 1);

        if (!skip_capture_busy) begin
            // Each source alone
            check("capture_busy idle", longint'(capture_busy), 0);
            packet_busy = 1'b1;
            #1;
            check("capture_busy by packet", longint'(capture_busy), 1);
            @(negedge clk);
            packet_busy = 1'b0;
            bist_active = 1'b1;
            #1;
            check("capture_busy by BIST", longint'(capture_busy), 1);
            check("capture_allow with BIST before pipe_clear", longint'(capture_allow), 0);
            @(negedge clk);
            bist_active = 1'b0;
            repeat (2) @(negedge clk);
            check("capture_busy after BIST", longint'(capture_busy), 0);

            // Soft reset while idle, then in a pair, whose busy flag the
            // clear removes after its first cycle
            clear_stretch("idle", 0);
            frame(256, 1'b1, 0);
            frame(256, 1'b1, 1);
            repeat (100) @(negedge clk);
            check("capture_busy in a pair", longint'(capture_busy), 1);
            clear_stretch("pair", 1);

            check("capture_busy = pair_busy | packet_busy | bist_active, one cycle longer for BIST",
                  longint'(busy_mismatches), 0);
            check("pipe_clear without capture_busy only in a soft reset", longint'(quiet_clears), 0);
            check("capture_busy by pair_busy seen", longint'(busy_alone[0] > 0), 1);
            check("capture_busy by packet_busy seen", longint'(busy_alone[1] > 0), 1);
            check("capture_busy by bist_active seen", longint'(busy_alone[2] > 0), 1);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
