// ============================================================================
// warp_engine_tb.sv  Unit testbench of the warp engine
// ============================================================================

`timescale 1ns/1ps

module warp_engine_tb;

    import pipestone_pkg::*;

    localparam int MODEL_WORDS = 145;
    localparam int MODEL_LIMIT = 64;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------
    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             clear = 1'b0;
    logic             start = 1'b0;
    logic [5:0]       site = '0;
    logic [7:0]       corner_x = '0;
    logic [7:0]       corner_y = '0;
    logic             half = 1'b0;
    logic [2:0]       status_in = '0;
    logic [8:0][31:0] homography = '0;
    logic [8:0]       prev_rows = '0;
    logic             busy;
    logic             done;
    logic [2:0]       status;
    logic [15:0]      template_sum;
    logic [23:0]      template_sqsum;
    logic [3:0]       rd_en;
    logic [3:0][10:0] rd_addr;
    logic [3:0][63:0] rd_data;
    logic             tb_wr_en;
    logic [7:0]       tb_wr_addr;
    logic [15:0]      tb_wr_data;

    always #5 clk = !clk;

    warp_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .start          (start),
        .site           (site),
        .corner_x       (corner_x),
        .corner_y       (corner_y),
        .half           (half),
        .status_in      (status_in),
        .homography     (homography),
        .prev_rows      (prev_rows),
        .busy           (busy),
        .done           (done),
        .status         (status),
        .template_sum   (template_sum),
        .template_sqsum (template_sqsum),
        .rd_en          (rd_en),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data),
        .tb_wr_en       (tb_wr_en),
        .tb_wr_addr     (tb_wr_addr),
        .tb_wr_data     (tb_wr_data)
    );

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Previous store, four banks
    // ------------------------------------------------------------------------
    // Address at E0 (edge t), bank latch E1, capture E2, swap E3. The data is
    // correct between edges t+3 and t+4 only and random at every other time,
    // so that a capture off by one edge reads garbage.
    logic [7:0]       frame [65536];
    logic [3:0]       e1_en;
    logic [3:0][10:0] e1_addr;
    logic [3:0]       e2_valid;
    logic [3:0][63:0] e2_data;
    logic [3:0][63:0] e3_data;
    int               bank_reads = 0;

    function automatic logic [63:0] bank_word(int bank, int address);
        int row;
        int word;
        logic [63:0] value;
        row  = 2 * (address >> 4) + (bank >> 1);
        word = 2 * (address & 15) + (bank & 1);
        for (int i = 0; i < 8; i++) begin
            value[8 * i +: 8] = frame[256 * row + 8 * word + i];
        end
        return value;
    endfunction

    always_ff @(posedge clk) begin
        e1_en   <= rd_en;
        e1_addr <= rd_addr;
        for (int k = 0; k < 4; k++) begin
            e2_valid[k] <= e1_en[k];
            e2_data[k]  <= bank_word(k, int'(e1_addr[k]));
            e3_data[k]  <= e2_valid[k] ? e2_data[k] : {$urandom, $urandom};
        end
        if (rd_en != 4'b0000) begin
            bank_reads++;
        end
    end

    assign rd_data = e3_data;

    // ------------------------------------------------------------------------
    // Template buffer port A
    // ------------------------------------------------------------------------
    logic [15:0] template_mem [256];
    int          template_writes = 0;

    always_ff @(posedge clk) begin
        if (tb_wr_en) begin
            template_mem[tb_wr_addr] <= tb_wr_data;
            template_writes++;
        end
    end

    // ------------------------------------------------------------------------
    // Reference warp, exact integers
    // ------------------------------------------------------------------------
    typedef struct {
        int          status;
        int          sum;
        longint      sqsum;
        int          flag_u;
        int          flag_v;
        logic [15:0] words [128];
    } expect_t;

    function automatic longint floor_divide(longint numerator, longint denominator);
        longint quotient;
        quotient = numerator / denominator;
        if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
            quotient = quotient - 1;
        end
        return quotient;
    endfunction

    function automatic expect_t reference(int h [9], int cx, int cy, int rows);
        expect_t result;
        int      pixels [256];
        result.status = 0;
        result.sum    = 0;
        result.sqsum  = 0;
        result.flag_u = -1;
        result.flag_v = -1;
        for (int n = 0; n < 256; n++) begin
            begin
                int     u;
                int     v;
                longint x;
                longint y;
                longint nx;
                longint ny;
                longint d;
                longint qx;
                longint qy;
                int     x0;
                int     y0;
                int     fx;
                int     fy;
                int     p00;
                int     p10;
                int     p01;
                int     p11;
                u = n % 16;
                v = n / 16;
                if (result.status == 0) begin
                    x  = cx + u;
                    y  = cy + v;
                    nx = longint'(h[0]) * x + longint'(h[1]) * y + longint'(h[2]);
                    ny = longint'(h[3]) * x + longint'(h[4]) * y + longint'(h[5]);
                    d  = longint'(h[6]) * x + longint'(h[7]) * y + longint'(h[8]);
                    if (d <= 0) begin
                        result.status = 4;
                    end else begin
                        qx = floor_divide(16 * nx, d);
                        qy = floor_divide(16 * ny, d);
                        if (qx < 0 || qx >= 4080 || qy < 0 || qy >= 4080) begin
                            result.status = 3;
                        end else begin
                            x0 = int'(qx >> 4);
                            y0 = int'(qy >> 4);
                            fx = int'(qx & 15);
                            fy = int'(qy & 15);
                            if (!(y0 + 1 < rows)) begin
                                result.status = 6;
                            end else begin
                                p00 = int'(frame[256 * y0 + x0]);
                                p10 = int'(frame[256 * y0 + x0 + 1]);
                                p01 = int'(frame[256 * (y0 + 1) + x0]);
                                p11 = int'(frame[256 * (y0 + 1) + x0 + 1]);
                                pixels[16 * v + u] = ((16 - fx) * (16 - fy) * p00 + fx * (16 - fy) * p10
                                                      + (16 - fx) * fy * p01 + fx * fy * p11 + 128) >> 8;
                            end
                        end
                    end
                    if (result.status != 0) begin
                        result.flag_u = u;
                        result.flag_v = v;
                    end
                end
            end
        end
        for (int i = 0; i < 128; i++) begin
            result.words[i] = '0;
        end
        if (result.status == 0) begin
            for (int i = 0; i < 256; i++) begin
                result.sum   += pixels[i];
                result.sqsum += longint'(pixels[i] * pixels[i]);
            end
            for (int i = 0; i < 128; i++) begin
                result.words[i] = {8'(pixels[2 * i + 1]), 8'(pixels[2 * i])};
            end
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    class site_case;
        string       name;
        int          h [9];
        int          cx;
        int          cy;
        bit          which;
        int          code;
        int          rows;
        bit          clear_before;
        bit          from_model;
        int          model_status;
        int          model_sum;
        int          model_sqsum;
        logic [15:0] model_words [128];
    endclass

    site_case cases [$];

    task automatic add(input string name, input int h [9], input int cx, input int cy, input bit which,
                       input int code, input int rows);
        site_case item;
        item       = new();
        item.name  = name;
        item.h     = h;
        item.cx    = cx;
        item.cy    = cy;
        item.which = which;
        item.code  = code;
        item.rows  = rows;
        cases.push_back(item);
    endtask

    // x' = s (cos a X - sin a Y) + tx, y' = s (sin a X + cos a Y) + ty, over 1 + g X + k Y
    function automatic int scaled(real value, real scale);
        return int'($rtoi(value * scale + (value >= 0.0 ? 0.5 : -0.5)));
    endfunction

    task automatic similarity(output int h [9], input real s, input real angle, input real tx, input real ty,
                              input real g, input real k, input real scale);
        h[0] = scaled(s * $cos(angle), scale);
        h[1] = scaled(-s * $sin(angle), scale);
        h[2] = scaled(tx, scale);
        h[3] = scaled(s * $sin(angle), scale);
        h[4] = scaled(s * $cos(angle), scale);
        h[5] = scaled(ty, scale);
        h[6] = scaled(g, scale);
        h[7] = scaled(k, scale);
        h[8] = scaled(1.0, scale);
    endtask

    task automatic add_own_cases();
        int h [9];
        int identity [9];
        int cx;
        int cy;
        real scale;

        identity = '{65536, 0, 0, 0, 65536, 0, 0, 0, 65536};

        // Plain mappings
        add("identity", identity, 40, 50, 1'b0, 0, 256);
        add("identity saturated", identity, 104, 110, 1'b1, 0, 256);
        add("identity dark", identity, 25, 165, 1'b0, 0, 256);
        similarity(h, 1.03, 0.07, 3.3, -2.7, 0.00002, -0.00003, 65536.0);
        add("rotation", h, 120, 90, 1'b1, 0, 256);
        similarity(h, 0.91, -0.21, 17.6, 9.2, -0.00011, 0.00007, 65536.0);
        add("rotation perspective", h, 60, 200, 1'b0, 0, 256);
        similarity(h, 1.2, 2.9, 300.5, 120.25, 0.0, 0.0, 65536.0);
        add("half turn", h, 100, 40, 1'b1, 0, 256);
        similarity(h, 1.0, 0.3, 5.0, -3.0, 0.0001, 0.0002, 4194304.0);
        add("large scale", h, 90, 90, 1'b0, 0, 256);

        // Extreme coefficients for the 43-bit sums
        h = '{32'h7fffffff, 32'h80000000, 32'h7fffffff, 32'h7fffffff, 32'h80000001, 32'h00000000,
              32'h7fffffff, 32'h7fffffff, 32'h80000000};
        add("extreme coefficients", h, 120, 20, 1'b1, 0, 256);

        // Frame edges, x and y, 4079 passes and 4080 is flagged
        h = '{65536, 0, 65536 * 239 + 61440, 0, 65536, 0, 0, 0, 65536};
        add("right edge inside", h, 0, 30, 1'b0, 0, 256);
        h[2] = 65536 * 239 + 65536;
        add("right edge outside", h, 0, 30, 1'b0, 0, 256);
        h = '{65536, 0, 0, 0, 65536, 65536 * 239 + 61440, 0, 0, 65536};
        add("bottom edge inside", h, 30, 0, 1'b1, 0, 256);
        h[5] = 65536 * 240;
        add("bottom edge outside", h, 30, 0, 1'b1, 0, 256);
        h = '{65536, 0, -65536 * 43, 0, 65536, 0, 0, 0, 65536};
        add("left edge outside", h, 40, 30, 1'b0, 0, 256);
        h = '{65536, 0, 0, 0, 65536, -1, 0, 0, 65536};
        add("top edge outside", h, 0, 0, 1'b0, 0, 256);
        h = '{65536, 0, 0, 0, 65536, 0, 0, 0, 1};
        add("range overflow", h, 30, 30, 1'b0, 0, 256);

        // Denominator
        h = '{0, 0, 10, 0, 0, 20, -1000, 0, 1000 * 55};
        add("denominator zero", h, 50, 60, 1'b1, 0, 256);
        h = '{65536, 0, 0, 0, 65536, 0, 0, 0, -1};
        add("denominator negative", h, 50, 60, 1'b1, 0, 256);
        h = '{65536, 0, 65536 * 300, 0, 0, 0, 0, -10000, 10000 * 25};
        add("frame before denominator", h, 20, 20, 1'b0, 0, 256);

        // Rows of the previous store
        add("rows short", identity, 40, 50, 1'b0, 0, 50 + 8);
        add("rows exact", identity, 40, 50, 1'b1, 0, 50 + 17);
        add("rows one short", identity, 40, 50, 1'b1, 0, 50 + 16);
        h = '{65536, 0, 0, 0, 65536, 65536 * 240, 0, 0, 65536};
        add("frame over rows", h, 30, 0, 1'b1, 0, 10);

        // Status given at start
        add("status range", identity, 40, 50, 1'b0, 5, 256);
        add("status disabled", identity, 40, 50, 1'b1, 7, 256);
        add("status rows", identity, 40, 50, 1'b1, 6, 256);

        // Random homographies
        for (int i = 0; i < 12; i++) begin
            cx = 8 + int'($urandom % 226);
            cy = 8 + int'($urandom % 226);
            scale = (i % 3 == 0) ? 16777216.0 : ((i % 3 == 1) ? 1048576.0 : 65536.0);
            similarity(h, 0.8 + 0.4 * real'($urandom % 1000) / 1000.0,
                       -0.5 + real'($urandom % 1000) / 1000.0,
                       real'(int'($urandom % 61)) - 30.0 + real'($urandom % 256) / 256.0,
                       real'(int'($urandom % 61)) - 30.0 + real'($urandom % 256) / 256.0,
                       (real'($urandom % 2001) - 1000.0) * 2.0e-7,
                       (real'($urandom % 2001) - 1000.0) * 2.0e-7, scale);
            for (int j = 0; j < 9; j++) begin
                h[j] = h[j] + int'($urandom % 7) - 3;
            end
            add($sformatf("random %0d", i), h, cx, cy, 1'($urandom), 0, (i == 5) ? cy + 12 : 256);
        end

        // Clear in the middle of a site, then a full site
        add("after clear", identity, 70, 80, 1'b0, 0, 256);
        cases[$].clear_before = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Python model cases
    // ------------------------------------------------------------------------
    logic [31:0] model_case [MODEL_LIMIT * MODEL_WORDS + 1];
    logic [7:0]  model_frame [65536];

    task automatic add_model_cases();
        int count;
        int base;
        int h [9];
        model_case[0] = 32'hffffffff;
        $readmemh("tests/cases/warp_engine/frame.hex", model_frame);
        $readmemh("tests/cases/warp_engine/cases.hex", model_case);
        count = int'(model_case[0]);
        check(count > 0 && count <= MODEL_LIMIT, $sformatf("model case file holds %0d cases", count));
        if (count <= 0 || count > MODEL_LIMIT) begin
            return;
        end
        for (int c = 0; c < count; c++) begin
            base = 1 + MODEL_WORDS * c;
            for (int i = 0; i < 9; i++) begin
                h[i] = int'(model_case[base + 5 + i]);
            end
            add($sformatf("model %0d", c), h, int'(model_case[base]), int'(model_case[base + 1]),
                model_case[base + 2][0], int'(model_case[base + 3]), int'(model_case[base + 4]));
            cases[$].from_model   = 1'b1;
            cases[$].model_status = int'(model_case[base + 14]);
            cases[$].model_sum    = int'(model_case[base + 15]);
            cases[$].model_sqsum  = int'(model_case[base + 16]);
            for (int i = 0; i < 128; i++) begin
                cases[$].model_words[i] = model_case[base + 17 + i][15:0];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Clear in the middle of a site
    // ------------------------------------------------------------------------
    task automatic abort_site();
        bit quiet;
        @(negedge clk);
        homography = '{65536, 0, 0, 0, 65536, 0, 0, 0, 65536};
        corner_x   = 8'd60;
        corner_y   = 8'd60;
        status_in  = 3'd0;
        prev_rows  = 9'd256;
        start      = 1'b1;
        @(negedge clk);
        start      = 1'b0;
        repeat (1500) @(negedge clk);
        check(busy, "busy before clear");
        clear = 1'b1;
        @(negedge clk);
        quiet = 1'b1;
        repeat (3) begin
            @(negedge clk);
            quiet &= !(busy || done || rd_en != 4'b0000 || tb_wr_en);
        end
        clear = 1'b0;
        repeat (20) begin
            @(negedge clk);
            quiet &= !(busy || done || rd_en != 4'b0000 || tb_wr_en);
        end
        check(quiet, "idle and quiet under clear");
    endtask

    // ------------------------------------------------------------------------
    // One site
    // ------------------------------------------------------------------------
    int cycles_worst = 0;
    int cycles_total = 0;
    int sites_full   = 0;
    int sites_run    = 0;

    task automatic run_site(input site_case item);
        expect_t     expected;
        int          cycles;
        int          writes_before;
        int          reads_before;
        logic [15:0] fill;
        bit          busy_seen;
        bit          finished;

        expected = reference(item.h, item.cx, item.cy, item.rows);
        if (item.code != 0) begin
            expected.status = item.code;
            expected.sum    = 0;
            expected.sqsum  = 0;
        end
        if (item.from_model) begin
            check(item.model_status == expected.status, $sformatf("%s: model status %0d, reference %0d",
                  item.name, item.model_status, expected.status));
            if (expected.status == 0) begin
                check(item.model_sum == expected.sum && longint'(item.model_sqsum) == expected.sqsum,
                      $sformatf("%s: model sums %0d %0d, reference %0d %0d",
                                item.name, item.model_sum, item.model_sqsum, expected.sum, expected.sqsum));
                for (int i = 0; i < 128; i++) begin
                    check(item.model_words[i] == expected.words[i], $sformatf("%s: model word %0d", item.name, i));
                end
            end
        end

        fill = 16'(32'h5a5a + 77 * sites_run);
        for (int i = 0; i < 256; i++) begin
            template_mem[i] = fill ^ 16'(i);
        end
        writes_before = template_writes;
        reads_before  = bank_reads;

        @(negedge clk);
        for (int i = 0; i < 9; i++) begin
            homography[i] = item.h[i];
        end
        corner_x  = 8'(item.cx);
        corner_y  = 8'(item.cy);
        half      = item.which;
        status_in = 3'(item.code);
        prev_rows = 9'(item.rows);
        site      = 6'(sites_run);
        start     = 1'b1;
        @(negedge clk);
        start     = 1'b0;
        corner_x  = ~corner_x;
        corner_y  = ~corner_y;
        half      = ~half;
        status_in = 3'd2;
        prev_rows = ~prev_rows;

        cycles    = 1;
        busy_seen = 1'b0;
        finished  = 1'b0;
        while (!finished && cycles < 6000) begin
            busy_seen |= busy;
            if (done) begin
                finished = 1'b1;
            end else begin
                @(negedge clk);
                cycles++;
            end
        end
        sites_run++;

        check(finished, $sformatf("%s: done within 6000 cycles", item.name));
        check(status == 3'(expected.status), $sformatf("%s: status %0d, expected %0d (first flag u %0d v %0d)",
              item.name, status, expected.status, expected.flag_u, expected.flag_v));
        check(template_sum == 16'(expected.sum), $sformatf("%s: sum %0d, expected %0d",
              item.name, template_sum, expected.sum));
        check(template_sqsum == 24'(expected.sqsum), $sformatf("%s: square sum %0d, expected %0d",
              item.name, template_sqsum, expected.sqsum));
        check(cycles <= 4400, $sformatf("%s: %0d cycles from start to done", item.name, cycles));

        if (item.code != 0) begin
            check(cycles <= 4, $sformatf("%s: bypass done after %0d cycles", item.name, cycles));
            check(!busy_seen, $sformatf("%s: busy during bypass", item.name));
            check(template_writes == writes_before, $sformatf("%s: writes during bypass", item.name));
            check(bank_reads == reads_before, $sformatf("%s: reads during bypass", item.name));
        end else begin
            check(busy_seen, $sformatf("%s: busy seen", item.name));
        end

        if (expected.status == 0) begin
            check(template_writes - writes_before == 128, $sformatf("%s: %0d writes",
                  item.name, template_writes - writes_before));
            for (int i = 0; i < 128; i++) begin
                check(template_mem[128 * int'(item.which) + i] == expected.words[i],
                      $sformatf("%s: word %0d is %h, expected %h", item.name, 128 * int'(item.which) + i,
                                template_mem[128 * int'(item.which) + i], expected.words[i]));
                check(template_mem[128 * int'(!item.which) + i] == (fill ^ 16'(128 * int'(!item.which) + i)),
                      $sformatf("%s: other half word %0d written", item.name, i));
            end
            cycles_total += cycles;
            sites_full++;
            if (cycles > cycles_worst) begin
                cycles_worst = cycles;
            end
        end

        // Outputs hold until the next start
        repeat (3) @(negedge clk);
        check(!done && !busy, $sformatf("%s: done is one pulse", item.name));
        check(status == 3'(expected.status) && template_sum == 16'(expected.sum),
              $sformatf("%s: results held", item.name));
        $display("site %-24s status %0d sum %5d sqsum %8d cycles %4d", item.name, status, template_sum,
                 template_sqsum, cycles);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int  seed;
        bit  model_loaded;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Random frame with a saturated block and a dark block
        for (int i = 0; i < 65536; i++) begin
            frame[i] = 8'($urandom);
        end
        for (int r = 96; r < 136; r++) begin
            for (int c = 96; c < 136; c++) begin
                frame[256 * r + c] = 8'hff;
            end
        end
        for (int r = 160; r < 190; r++) begin
            for (int c = 20; c < 50; c++) begin
                frame[256 * r + c] = 8'h00;
            end
        end

        add_own_cases();
        add_model_cases();

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        model_loaded = 1'b0;
        foreach (cases[n]) begin
            if (cases[n].from_model && !model_loaded) begin
                for (int i = 0; i < 65536; i++) begin
                    frame[i] = model_frame[i];
                end
                model_loaded = 1'b1;
            end
            if (cases[n].clear_before) begin
                abort_site();
            end
            run_site(cases[n]);
        end

        $display("cycles per site: worst %0d, mean %0d, %0d.%02d per template pixel",
                 cycles_worst, cycles_total / (sites_full > 0 ? sites_full : 1),
                 cycles_worst / 256, (cycles_worst % 256) * 100 / 256);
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
