// ============================================================================
// fit_accumulator_tb.sv  Unit test of fit_accumulator packets and sums
// ============================================================================

module fit_accumulator_tb;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              clear = 1'b0;
    logic [15:0]       scale = '0;
    logic              fit_valid = 1'b0;
    logic              fit_ready;
    logic [2:0]        fit_status = '0;
    logic signed [8:0] fit_ex = '0;
    logic signed [8:0] fit_ey = '0;
    logic [15:0]       fit_weight = '0;
    logic [7:0]        fit_corner_x = '0;
    logic [7:0]        fit_corner_y = '0;
    logic              pair_start = 1'b0;
    logic              pair_last = 1'b0;
    logic [15:0]       pair_count = '0;
    logic [15:0]       prev_frame = '0;
    logic [15:0]       cur_frame = '0;
    logic              fifo_wr_en;
    logic [15:0]       fifo_wr_data;
    logic              fifo_full;
    logic              packet_busy;
    logic              packet_done;

    int passed = 0;
    int failed = 0;

    fit_accumulator dut (.*);

    always #5.787 clk = ~clk;

    // ------------------------------------------------------------------------
    // Report FIFO model: full counts a write from the next cycle on
    // ------------------------------------------------------------------------
    int          fifo_count = 0;
    logic [15:0] words [$];
    int          drain_rate = 2;
    int          dones = 0;

    assign fifo_full = (fifo_count == 16);

    always @(posedge clk) begin
        if (fifo_wr_en) begin
            if (fifo_full) begin
                failed++;
                $display("FAIL write while the FIFO is full");
            end
            words.push_back(fifo_wr_data);
        end
        if (packet_done) begin
            dones++;
        end
        fifo_count <= fifo_count + int'(fifo_wr_en && !fifo_full)
                    - int'(fifo_count > 0 && ($urandom % drain_rate) == 0);
    end

    // ------------------------------------------------------------------------
    // Reference sums
    // ------------------------------------------------------------------------
    longint sums [7];
    int     accepted;
    int     others;

    task automatic reference_add(int status, longint ex, longint ey, longint w, longint cx, longint cy);
        longint gx;
        longint gy;
        longint x;
        longint y;
        if (status == 7) begin
            return;
        end
        if (status != 0) begin
            others++;
            return;
        end
        accepted++;
        gx = ex * longint'(scale);
        gy = ey * longint'(scale);
        x  = cx + 8;
        y  = cy + 8;
        sums[0] += w;
        sums[1] += w * gx;
        sums[2] += w * gy;
        sums[3] += w * x;
        sums[4] += w * y;
        sums[5] += w * (x * gy - y * gx);
        sums[6] += w * (x * x + y * y);
    endtask

    task automatic check(string what, longint got, longint expected);
        if (got == expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %0h expected %0h", what, got, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Site and pair drivers
    // ------------------------------------------------------------------------
    task automatic send_site(int status, int ex, int ey, int w, int cx, int cy);
        @(negedge clk);
        fit_valid    = 1'b1;
        fit_status   = 3'(status);
        fit_ex       = 9'(ex);
        fit_ey       = 9'(ey);
        fit_weight   = 16'(w);
        fit_corner_x = 8'(cx);
        fit_corner_y = 8'(cy);
        do @(posedge clk); while (!fit_ready);
        reference_add(status, ex, ey, w, cx, cy);
        @(negedge clk);
        fit_valid    = 1'b0;
        fit_status   = 3'($urandom);
        fit_ex       = 9'($urandom);
        fit_weight   = 16'($urandom);
    endtask

    task automatic start_pair(int count, int previous, int current);
        @(negedge clk);
        pair_count = 16'(count);
        prev_frame = 16'(previous);
        cur_frame  = 16'(current);
        pair_start = 1'b1;
        @(negedge clk);
        pair_start = 1'b0;
        for (int j = 0; j < 7; j++) begin
            sums[j] = 0;
        end
        accepted = 0;
        others   = 0;
    endtask

    task automatic finish_pair(string name);
        logic [15:0] expected [34];
        logic [15:0] check_word;
        int          timeout;
        @(negedge clk);
        pair_last = 1'b1;
        @(negedge clk);
        pair_last = 1'b0;
        check({name, " packet_busy"}, longint'(packet_busy), 1);
        timeout = 0;
        while (dones == 0 && timeout < 5000) begin
            @(negedge clk);
            timeout++;
        end
        check({name, " packet_done"}, longint'(dones), 1);
        @(negedge clk);
        check({name, " packet_busy low"}, longint'(packet_busy), 0);

        expected[0] = 16'h5AC3;
        expected[1] = pair_count;
        expected[2] = prev_frame;
        expected[3] = cur_frame;
        expected[4] = {8'(accepted), 8'(others)};
        for (int j = 0; j < 7; j++) begin
            for (int p = 0; p < 4; p++) begin
                expected[5 + 4 * j + p] = 16'(sums[j] >> (48 - 16 * p));
            end
        end
        check_word = '0;
        for (int i = 0; i < 33; i++) begin
            check_word ^= expected[i];
        end
        expected[33] = check_word;

        check({name, " word count"}, longint'(words.size()), 34);
        for (int i = 0; i < 34 && i < words.size(); i++) begin
            check($sformatf("%s word %0d", name, i), longint'(words[i]), longint'(expected[i]));
        end
        words.delete();
        dones = 0;
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // A few sites, including flagged ones back to back
        scale = 16'd300;
        start_pair(1, 0, 1);
        send_site(0, 5, -3, 1000, 40, 60);
        send_site(7, 0, 0, 0, 0, 0);
        send_site(5, 0, 0, 0, 0, 0);
        send_site(0, -120, 104, 65535, 233, 8);
        send_site(1, -128, 16, 3, 1, 2);
        send_site(0, 0, 0, 0, 100, 100);
        finish_pair("small");

        // Extremes for the widths of every term
        scale = 16'hFFFF;
        drain_rate = 5;
        start_pair(16'hFFFF, 16'hFFF0, 16'h0003);
        for (int i = 0; i < 64; i++) begin
            send_site(0, (i % 2) ? -128 : 112, (i % 3) ? 112 : -128, 65535, 255, (i % 2) ? 0 : 255);
        end
        finish_pair("extreme");

        // Random pairs with random statuses
        for (int n = 0; n < 4; n++) begin
            scale = 16'($urandom);
            drain_rate = 1 + n;
            start_pair(2 + n, 10 * n, 10 * n + 3);
            for (int i = 0; i < 64; i++) begin
                send_site(($urandom % 3 == 0) ? int'($urandom % 8) : 0, int'($urandom % 241) - 120,
                          int'($urandom % 241) - 120, int'($urandom % 65536), int'($urandom % 256),
                          int'($urandom % 256));
            end
            finish_pair("random");
        end

        // A clear during the packet stops it
        start_pair(9, 1, 2);
        send_site(0, 1, 1, 100, 50, 50);
        @(negedge clk);
        pair_last = 1'b1;
        @(negedge clk);
        pair_last = 1'b0;
        while (words.size() < 8) @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        repeat (200) @(negedge clk);
        check("clear busy", longint'(packet_busy), 0);
        check("clear words", longint'(words.size() < 12), 1);
        check("clear done", longint'(dones), 0);
        words.delete();

        // The next pair after the clear is whole
        scale = 16'd7;
        start_pair(10, 2, 3);
        send_site(0, 17, -9, 4000, 77, 180);
        send_site(2, 0, 0, 0, 0, 0);
        finish_pair("after clear");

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
