// ============================================================================
// pix_capture_tb.sv  Pixel capture: FIFO words and reset release
// ============================================================================

`timescale 1ns/1ps

module pix_capture_tb;

    int passed = 0;
    int failed = 0;

    logic        pix_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pix_rst_n;
    logic [9:0]  pix_data = '0;
    logic        pix_line_valid = 1'b0;
    logic        pix_frame_valid = 1'b0;
    logic        fifo_wr_en;
    logic [11:0] fifo_wr_data;
    logic        fifo_full = 1'b0;

    always #11.574 pix_clk = ~pix_clk;

    reset_sync u_reset (
        .clk        (pix_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (pix_rst_n)
    );

    pix_capture u_dut (
        .pix_clk         (pix_clk),
        .pix_rst_n       (pix_rst_n),
        .pix_data        (pix_data),
        .pix_line_valid  (pix_line_valid),
        .pix_frame_valid (pix_frame_valid),
        .fifo_wr_en      (fifo_wr_en),
        .fifo_wr_data    (fifo_wr_data),
        .fifo_full       (fifo_full)
    );

    // ------------------------------------------------------------------------
    // Word log
    // ------------------------------------------------------------------------
    logic [11:0] got [$];
    int          got_edge [$];
    logic [11:0] expected [$];
    int          edge_count = 0;

    always_ff @(posedge pix_clk) begin
        edge_count <= edge_count + 1;
        if (fifo_wr_en) begin
            got.push_back(fifo_wr_data);
            got_edge.push_back(edge_count);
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

    task automatic compare(input string name);
        bit same;
        repeat (3) @(negedge pix_clk);
        same = (got.size() == expected.size());
        for (int i = 0; same && i < got.size(); i++) begin
            same = (got[i] === expected[i]);
        end
        if (!same) begin
            $display("  got %0d words, expected %0d", got.size(), expected.size());
            for (int i = 0; i < got.size() && i < 12; i++) begin
                $display("  %0d: got %h expected %h", i, got[i], (i < expected.size()) ? expected[i] : 12'hxxx);
            end
        end
        check(same, name);
        got.delete();
        got_edge.delete();
        expected.delete();
    endtask

    // The reader takes a pixel word outside a frame as a frame start as well, so the log is
    // compared with the start word put back in front of such a word.
    task automatic compare_events(input string name);
        logic [11:0] words [$];
        bit          in_frame = 1'b0;
        repeat (3) @(negedge pix_clk);
        foreach (got[i]) begin
            if (got[i][11:10] == 2'd2) begin
                in_frame = 1'b1;
            end else if (got[i][11:10] == 2'd3) begin
                in_frame = 1'b0;
            end else if (!in_frame) begin
                words.push_back({2'd2, 10'h000});
                in_frame = 1'b1;
            end
            words.push_back(got[i]);
        end
        got = words;
        compare(name);
    endtask

    // ------------------------------------------------------------------------
    // Pixel port driver, one pix_clk cycle per call
    // ------------------------------------------------------------------------
    task automatic drive(input logic frame_valid, input logic line_valid, input logic [9:0] data);
        @(negedge pix_clk);
        pix_frame_valid = frame_valid;
        pix_line_valid  = line_valid;
        pix_data        = data;
    endtask

    // A frame of lines with blanking; expected words follow the interface rules. A pixel at the
    // rise carries the frame start in its line start word.
    task automatic frame(input int lines, input int width, input bit line_valid_early, input bit capture);
        int value;
        drive(~line_valid_early, line_valid_early, 10'h155);
        if (capture && !line_valid_early) begin
            expected.push_back({2'd2, 10'h000});
        end
        for (int i = 0; i < lines; i++) begin
            for (int j = 0; j < width; j++) begin
                value = $urandom_range(0, 1023);
                drive(1'b1, 1'b1, 10'(value));
                if (capture) begin
                    expected.push_back({(j == 0) ? 2'd1 : 2'd0, 10'(value)});
                end
            end
            drive(1'b1, 1'b0, 10'h2AA);
            drive(1'b1, 1'b0, 10'h0F0);
        end
        drive(1'b0, 1'b0, 10'h000);
        if (capture) begin
            expected.push_back({2'd3, 10'h000});
        end
        drive(1'b0, 1'b1, 10'h3FF);
        drive(1'b0, 1'b0, 10'h000);
        repeat (4) drive(1'b0, 1'b0, 10'h000);
    endtask

    // Random frames and blanking down to one edge, with the words of the interface rules
    task automatic random_frames(input int edges);
        bit frame_valid;
        bit line_valid;
        bit frame_before = 1'b0;
        bit pixel_before = 1'b0;
        int run = 0;
        logic [9:0] value;
        for (int k = 0; k < edges; k++) begin
            if (run == 0) begin
                frame_valid = ~frame_before;
                run = frame_valid ? $urandom_range(1, 12) : $urandom_range(1, 3);
            end
            run--;
            line_valid = ($urandom_range(0, 3) != 0);
            value = 10'($urandom_range(0, 1023));
            drive(frame_valid, line_valid, value);
            if (frame_valid && !frame_before) begin
                expected.push_back({2'd2, 10'h000});
            end
            if (!frame_valid && frame_before) begin
                expected.push_back({2'd3, 10'h000});
            end
            if (frame_valid && line_valid) begin
                expected.push_back({pixel_before ? 2'd0 : 2'd1, value});
            end
            pixel_before = frame_valid & line_valid;
            frame_before = frame_valid;
        end
        if (frame_before) begin
            drive(1'b0, 1'b0, 10'h000);
            expected.push_back({2'd3, 10'h000});
        end
        repeat (2) drive(1'b0, 1'b0, 10'h000);
    endtask

    // Reset whose release meets frame valid at a chosen edge: rise_edge = 0 raises frame valid
    // between the first and second pix_clk edges after rst_n rises, 1 between the second and third.
    task automatic reset_with_frame(input int rise_edge);
        drive(1'b0, 1'b0, 10'h000);
        rst_n = 1'b0;
        repeat (3) drive(1'b0, 1'b0, 10'h000);
        rst_n = 1'b1;
        repeat (rise_edge) drive(1'b0, 1'b0, 10'h000);
        drive(1'b1, 1'b1, 10'h111);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int empty_lengths [3] = '{1, 4, 20};
    int rise_edge;

    initial begin
        // Frame already running when reset ends: ignored to its end, the next one taken
        repeat (2) drive(1'b1, 1'b1, 10'h001);
        rst_n = 1'b1;
        repeat (6) drive(1'b1, 1'b1, 10'h002);
        drive(1'b1, 1'b0, 10'h003);
        repeat (3) drive(1'b1, 1'b1, 10'h004);
        repeat (3) drive(1'b0, 1'b0, 10'h005);
        compare("frame running at reset release gives no words");
        frame(3, 5, 1'b0, 1'b1);
        compare("frame after the ignored one: start, lines, end");

        // Line valid ahead of frame valid, and ignored pixels outside the frame
        frame(2, 4, 1'b1, 1'b1);
        compare("line valid high before frame valid: the first pixel as a line start, no frame start word");
        repeat (3) drive(1'b0, 1'b1, 10'h0AA);
        compare("line valid without frame valid gives no words");

        // Frames without pixels
        foreach (empty_lengths[k]) begin
            repeat (empty_lengths[k]) drive(1'b1, 1'b0, 10'h000);
            repeat (2) drive(1'b0, 1'b0, 10'h000);
            expected.push_back({2'd2, 10'h000});
            expected.push_back({2'd3, 10'h000});
            compare($sformatf("frame of %0d cycles without pixels gives a start and an end", empty_lengths[k]));
        end

        // Frame start word two edges after the rise, the first line ten edges later
        drive(1'b1, 1'b0, 10'h000);
        rise_edge = edge_count;
        repeat (10) drive(1'b1, 1'b0, 10'h000);
        drive(1'b1, 1'b1, 10'h101);
        drive(1'b1, 1'b1, 10'h102);
        drive(1'b0, 1'b0, 10'h000);
        repeat (2) drive(1'b0, 1'b0, 10'h000);
        expected = '{{2'd2, 10'h000}, {2'd1, 10'h101}, {2'd0, 10'h102}, {2'd3, 10'h000}};
        check(got_edge.size() > 0 && got_edge[0] == rise_edge + 2, "frame start word written at the rise, not at the first line");
        compare("late first line: start, line start, pixel, end");

        // Pixel at the rising edge: its line start word alone
        drive(1'b0, 1'b1, 10'h000);
        drive(1'b1, 1'b1, 10'h201);
        rise_edge = edge_count;
        drive(1'b1, 1'b1, 10'h202);
        drive(1'b1, 1'b1, 10'h203);
        drive(1'b1, 1'b0, 10'h000);
        drive(1'b1, 1'b1, 10'h204);
        repeat (3) drive(1'b0, 1'b0, 10'h000);
        expected = '{{2'd1, 10'h201}, {2'd0, 10'h202}, {2'd0, 10'h203}, {2'd1, 10'h204}, {2'd3, 10'h000}};
        check(got_edge.size() > 1 && got_edge[0] == rise_edge + 2 && got_edge[1] == rise_edge + 3,
              "pixel at the rise: line start word at the rise, next pixel one edge later");
        compare("pixel at the rise: line start, pixels, end");

        // Frame end for a line that frame valid cuts, line valid staying high two more edges
        drive(1'b1, 1'b0, 10'h000);
        drive(1'b1, 1'b1, 10'h301);
        drive(1'b1, 1'b1, 10'h302);
        repeat (2) drive(1'b0, 1'b1, 10'h303);
        repeat (2) drive(1'b0, 1'b0, 10'h000);
        expected = '{{2'd2, 10'h000}, {2'd1, 10'h301}, {2'd0, 10'h302}, {2'd3, 10'h000}};
        compare("line cut by the frame end: start, pixels, end");

        // Frames one edge apart
        drive(1'b1, 1'b1, 10'h401);
        drive(1'b1, 1'b1, 10'h402);
        drive(1'b1, 1'b0, 10'h000);
        drive(1'b0, 1'b0, 10'h000);
        drive(1'b1, 1'b1, 10'h411);
        drive(1'b1, 1'b1, 10'h412);
        drive(1'b1, 1'b0, 10'h000);
        drive(1'b0, 1'b0, 10'h000);
        drive(1'b1, 1'b0, 10'h000);
        repeat (3) drive(1'b0, 1'b0, 10'h000);
        expected = '{{2'd1, 10'h401}, {2'd0, 10'h402}, {2'd3, 10'h000},
                     {2'd1, 10'h411}, {2'd0, 10'h412}, {2'd3, 10'h000},
                     {2'd2, 10'h000}, {2'd3, 10'h000}};
        compare("frames one edge apart: every start and end");

        // One-line frames one edge apart with line valid never low
        drive(1'b1, 1'b1, 10'h501);
        drive(1'b1, 1'b1, 10'h502);
        drive(1'b1, 1'b1, 10'h503);
        drive(1'b0, 1'b1, 10'h000);
        drive(1'b1, 1'b1, 10'h511);
        drive(1'b1, 1'b1, 10'h512);
        drive(1'b1, 1'b1, 10'h513);
        repeat (4) drive(1'b0, 1'b0, 10'h000);
        expected = '{{2'd1, 10'h501}, {2'd0, 10'h502}, {2'd0, 10'h503}, {2'd3, 10'h000},
                     {2'd1, 10'h511}, {2'd0, 10'h512}, {2'd0, 10'h513}, {2'd3, 10'h000}};
        compare("one-line frames one edge apart: every pixel, start and end kept");

        // Random frames, one word per edge at most
        for (int seed = 0; seed < 4; seed++) begin
            random_frames(5000);
            compare_events($sformatf("random frames %0d: every start, pixel and end kept", seed));
        end

        // A full FIFO drops words
        fifo_full = 1'b1;
        frame(1, 3, 1'b0, 1'b0);
        fifo_full = 1'b0;
        compare("no writes while the FIFO is full");

        // Frame valid rising before the second edge after reset: ignored
        reset_with_frame(0);
        repeat (3) drive(1'b1, 1'b1, 10'h222);
        repeat (3) drive(1'b0, 1'b0, 10'h000);
        compare("frame starting before the second edge after reset is ignored");

        // Frame valid rising after the second edge after reset: taken
        reset_with_frame(1);
        expected.push_back({2'd1, 10'h111});
        drive(1'b1, 1'b1, 10'h222);
        expected.push_back({2'd0, 10'h222});
        repeat (3) drive(1'b0, 1'b0, 10'h000);
        expected.push_back({2'd3, 10'h000});
        compare("frame starting after the second edge after reset is taken");

        // Frame without pixels running at reset release: no words up to its end
        drive(1'b0, 1'b0, 10'h000);
        rst_n = 1'b0;
        repeat (3) drive(1'b1, 1'b0, 10'h000);
        rst_n = 1'b1;
        repeat (5) drive(1'b1, 1'b0, 10'h000);
        repeat (2) drive(1'b0, 1'b0, 10'h000);
        compare("frame without pixels running at reset release gives no words");
        repeat (3) drive(1'b1, 1'b0, 10'h000);
        repeat (2) drive(1'b0, 1'b0, 10'h000);
        expected = '{{2'd2, 10'h000}, {2'd3, 10'h000}};
        compare("frame without pixels after the ignored one gives a start and an end");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
