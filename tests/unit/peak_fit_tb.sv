// ============================================================================
// peak_fit_tb.sv  Unit test of peak_fit against the peak and fit formulas
// ============================================================================

module peak_fit_tb;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               clear = 1'b0;
    logic [15:0]        threshold = '0;
    logic [7:0]         pair_count = 8'd1;
    logic               pf_start = 1'b0;
    logic [5:0]         pf_site = '0;
    logic [7:0]         pf_corner_x = '0;
    logic [7:0]         pf_corner_y = '0;
    logic [2:0]         pf_status = '0;
    logic [32:0]        pf_den_t = '0;
    logic               pf_score_valid = 1'b0;
    logic [7:0]         pf_score_index = '0;
    logic signed [24:0] pf_score = '0;
    logic               pf_end = 1'b0;
    logic               pf_busy;
    logic               rec_wr_en;
    logic [5:0]         rec_wr_addr;
    logic [63:0]        rec_wr_data;
    logic               fit_valid;
    logic               fit_ready = 1'b0;
    logic [2:0]         fit_status;
    logic signed [8:0]  fit_ex;
    logic signed [8:0]  fit_ey;
    logic [15:0]        fit_weight;
    logic [7:0]         fit_corner_x;
    logic [7:0]         fit_corner_y;
    logic               site_done;
    logic               site_rejected;
    logic               site_flagged;

    int passed = 0;
    int failed = 0;

    peak_fit dut (.*);

    always #5.787 clk = ~clk;

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------
    longint scores [256];

    typedef struct {
        int     status;
        longint ex;
        longint ey;
        longint score;
    } result_t;

    function automatic longint subpixel(longint centre, longint low, longint high);
        longint curvature;
        curvature = 2 * centre - low - high;
        if (curvature == 0) begin
            return 0;
        end
        return (8 * (high - low)) / curvature;
    endfunction

    function automatic result_t reference(longint den_t, longint t, int status_in);
        result_t r;
        int      peak;
        longint  dx;
        longint  dy;
        r = '{status_in, 0, 0, 0};
        if (status_in != 0) begin
            return r;
        end
        peak = 0;
        for (int k = 1; k < 256; k++) begin
            if (scores[k] > scores[peak]) begin
                peak = k;
            end
        end
        dx = longint'(peak % 16) - 8;
        dy = longint'(peak / 16) - 8;
        r.score = scores[peak];
        r.ex    = 16 * dx;
        r.ey    = 16 * dy;
        if ((scores[peak] <<< 16) < t * (den_t >> 8)) begin
            r.status = 1;
        end else if (dx == -8 || dx == 7 || dy == -8 || dy == 7) begin
            r.status = 2;
        end else begin
            r.ex = 16 * dx + subpixel(scores[peak], scores[peak-1], scores[peak+1]);
            r.ey = 16 * dy + subpixel(scores[peak], scores[peak-16], scores[peak+16]);
        end
        return r;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task automatic check(string what, longint got, longint expected);
        if (got == expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %0d expected %0d", what, got, expected);
        end
    endtask

    int     records_seen;
    logic [63:0] record;
    int     done_seen;
    int     rejected_seen;
    int     flagged_seen;

    always @(posedge clk) begin
        if (rec_wr_en) begin
            records_seen++;
            record = rec_wr_data;
            if (rec_wr_addr != pf_site) begin
                failed++;
                $display("FAIL record address %0d for site %0d", rec_wr_addr, pf_site);
            end
        end
        if (site_done) begin
            done_seen++;
        end
        if (site_rejected) begin
            rejected_seen++;
        end
        if (site_flagged) begin
            flagged_seen++;
        end
    end

    // ------------------------------------------------------------------------
    // One site through the unit
    // ------------------------------------------------------------------------
    task automatic run_site(string name, int site, int status_in, longint den_t, int t, int gap);
        result_t     r;
        logic [63:0] expected_record;
        int          wait_cycles;
        logic        fit_seen;

        r = reference(den_t, t, status_in);
        records_seen  = 0;
        done_seen     = 0;
        rejected_seen = 0;
        flagged_seen  = 0;

        @(negedge clk);
        threshold   = 16'(t);
        pf_site     = 6'(site);
        pf_corner_x = 8'($urandom);
        pf_corner_y = 8'($urandom);
        pf_status   = 3'(status_in);
        pf_den_t    = 33'(den_t);
        pf_start    = 1'b1;
        @(negedge clk);
        pf_start = 1'b0;
        check({name, " busy after start"}, longint'(pf_busy), 1);

        if (status_in == 0) begin
            for (int k = 0; k < 256; k++) begin
                pf_score_valid = 1'b1;
                pf_score_index = 8'(k);
                pf_score       = 25'(scores[k]);
                @(negedge clk);
                pf_score_valid = 1'b0;
                pf_score       = 25'($urandom);
                pf_score_index = 8'($urandom);
                repeat ((gap > 0) ? ($urandom % (gap + 1)) : 0) @(negedge clk);
            end
            @(negedge clk);
        end
        pf_end = 1'b1;
        @(negedge clk);
        pf_end = 1'b0;

        // Fit handshake with a random delay on ready
        wait_cycles = 0;
        fit_seen    = 1'b0;
        while (!fit_seen && wait_cycles < 200) begin
            fit_ready = ($urandom % 3) == 0;
            @(posedge clk);
            if (fit_valid && fit_ready) begin
                fit_seen = 1'b1;
                check({name, " fit status"}, longint'(fit_status), longint'(r.status));
                if (r.status == 0) begin
                    check({name, " fit ex"}, longint'(fit_ex), r.ex);
                    check({name, " fit ey"}, longint'(fit_ey), r.ey);
                    check({name, " fit weight"}, longint'(fit_weight), r.score >>> 8);
                end
                check({name, " fit corner"}, longint'({fit_corner_x, fit_corner_y}),
                      longint'({pf_corner_x, pf_corner_y}));
                check({name, " record before fit"}, longint'(records_seen), 1);
            end
            @(negedge clk);
            wait_cycles++;
        end
        fit_ready = 1'b0;
        check({name, " fit offered"}, longint'(fit_seen), 1);
        repeat (3) @(negedge clk);

        expected_record = {3'(r.status), pair_count, 9'(r.ey), 9'(r.ex), 25'(r.score), 6'(site), 4'd0};
        check({name, " records written"}, longint'(records_seen), 1);
        if (record !== expected_record) begin
            failed++;
            $display("FAIL %s record %016h expected %016h", name, record, expected_record);
        end else begin
            passed++;
        end
        check({name, " site_done"}, longint'(done_seen), 1);
        check({name, " site_rejected"}, longint'(rejected_seen), longint'(r.status == 1 || r.status == 2));
        check({name, " site_flagged"}, longint'(flagged_seen), longint'(r.status >= 3 && r.status <= 6));
        check({name, " idle"}, longint'(pf_busy), 0);
    endtask

    // ------------------------------------------------------------------------
    // Score maps
    // ------------------------------------------------------------------------
    function automatic longint random_score(longint low, longint high);
        return low + longint'($urandom % 32'(high - low + 1));
    endfunction

    task automatic fill_random(longint low, longint high);
        for (int k = 0; k < 256; k++) begin
            scores[k] = random_score(low, high);
        end
    endtask

    task automatic place_peak(int px, int py, longint value);
        scores[16 * (py + 8) + (px + 8)] = value;
    endtask

    task automatic fill_smooth(int px, int py, longint peak, longint fall);
        for (int k = 0; k < 256; k++) begin
            longint dx;
            longint dy;
            dx = longint'(k % 16) - 8 - px;
            dy = longint'(k / 16) - 8 - py;
            scores[k] = peak - fall * (dx * dx + dy * dy) - random_score(0, fall / 2);
        end
        place_peak(px, py, peak);
    endtask

    localparam longint SCORE_MAX = (1 << 24) - 1;
    localparam longint SCORE_MIN = -(1 << 24);

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Interior peaks on smooth surfaces
        for (int i = 0; i < 12; i++) begin
            fill_smooth(int'($urandom % 14) - 7, int'($urandom % 14) - 7, random_score(1 << 20, SCORE_MAX), 4000);
            run_site("interior", i, 0, 64'd1 << 30, 100, i % 3);
        end

        // Right and lower neighbours equal to the peak, fraction 8
        fill_random(-1000, 1000);
        place_peak(2, -3, 500000);
        place_peak(3, -3, 500000);
        place_peak(2, -2, 500000);
        run_site("tie right", 12, 0, 64'd1 << 20, 0, 0);

        // Ties: the first peak in k order wins
        fill_random(0, 1000);
        place_peak(4, 4, 77777);
        place_peak(-3, -2, 77777);
        place_peak(1, -2, 77777);
        run_site("ties", 13, 0, 64'd1 << 20, 0, 1);

        // Border peaks on each edge
        fill_random(-50000, 50000);
        place_peak(-8, 0, 900000);
        run_site("border left", 14, 0, 64'd1 << 24, 1, 0);
        fill_random(-50000, 50000);
        place_peak(7, 3, 900000);
        run_site("border right", 15, 0, 64'd1 << 24, 1, 0);
        fill_random(-50000, 50000);
        place_peak(2, -8, 900000);
        run_site("border top", 16, 0, 64'd1 << 24, 1, 0);
        fill_random(-50000, 50000);
        place_peak(-4, 7, 900000);
        run_site("border bottom", 17, 0, 64'd1 << 24, 1, 0);

        // Weak peaks: below, at and just under the limit (256 << 16 = 2^24)
        fill_random(-5000, 100);
        place_peak(1, 1, 300);
        run_site("weak", 18, 0, 64'd1 << 32, 2, 0);
        place_peak(1, 1, 256);
        run_site("at limit", 19, 0, 64'd1 << 32, 1, 0);
        place_peak(1, 1, 255);
        run_site("below limit", 20, 0, 64'd1 << 32, 1, 0);
        fill_smooth(3, 3, SCORE_MAX, 100);
        run_site("large limit", 21, 0, (64'd1 << 33) - 1, 65535, 0);

        // Flat maps and negative scores
        for (int k = 0; k < 256; k++) scores[k] = 0;
        run_site("flat zero", 22, 0, 64'd0, 0, 0);
        run_site("flat weak", 23, 0, 64'd1 << 16, 1, 0);
        for (int k = 0; k < 256; k++) scores[k] = -12345;
        run_site("flat negative", 24, 0, 64'd1 << 16, 0, 0);
        fill_random(SCORE_MIN, -1);
        run_site("all negative", 25, 0, 64'd1 << 16, 0, 0);

        // Extremes of the score range
        fill_random(SCORE_MIN, SCORE_MIN + 10);
        place_peak(0, 0, SCORE_MAX);
        run_site("extreme", 26, 0, 64'd1 << 30, 0, 0);
        fill_random(SCORE_MIN, SCORE_MAX);
        run_site("random wide", 27, 0, 64'd1 << 30, 0, 0);

        // Statuses set before peak fit
        for (int s = 3; s < 8; s++) begin
            run_site("flagged", 28 + s, s, 64'd1 << 30, 5, 0);
        end

        // Random maps
        for (int i = 0; i < 20; i++) begin
            fill_random(random_score(SCORE_MIN, 0), random_score(1, SCORE_MAX));
            pair_count = 8'($urandom);
            run_site("random", 40 + i % 24, 0, 64'($urandom) << 1, int'($urandom % 256), 0);
        end

        // Clear in the middle of a stream
        fill_smooth(0, 0, 1 << 22, 1000);
        @(negedge clk);
        pf_status = 3'd0;
        pf_start  = 1'b1;
        @(negedge clk);
        pf_start = 1'b0;
        repeat (20) begin
            pf_score_valid = 1'b1;
            @(negedge clk);
        end
        pf_score_valid = 1'b0;
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        check("clear idle", longint'(pf_busy), 0);
        pf_score_index = '0;
        fill_smooth(-2, 3, 1 << 22, 1000);
        run_site("after clear", 63, 0, 64'd1 << 30, 10, 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
