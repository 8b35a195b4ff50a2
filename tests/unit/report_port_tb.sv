// ============================================================================
// report_port_tb.sv  Unit test of the report port across unrelated clocks
// ============================================================================

module report_port_tb;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        wr_en = 1'b0;
    logic [15:0] wr_data = '0;
    logic        wr_full;
    logic        rpt_clk = 1'b0;
    logic        rpt_rst_n = 1'b0;
    logic [15:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_ready = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_out = '0;

    int passed = 0;
    int failed = 0;

    report_port dut (.*);

    always #5.787 core_clk = ~core_clk;

    // The report clock runs at an unrelated period with a little jitter
    initial begin
        #3.3;
        forever begin
            #(11.3 + 0.05 * ($urandom % 10)) rpt_clk = ~rpt_clk;
        end
    end

    task automatic check(string what, longint got, longint expected);
        if (got == expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t %s: got %0h expected %0h", $time, what, got, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Writer: every other cycle as the fit accumulator does, or every cycle
    // while the FIFO has room
    // ------------------------------------------------------------------------
    logic [15:0] sent [$];
    int          to_send = 0;
    int          write_mode = 0;

    always @(posedge core_clk) begin
        if (wr_en) begin
            check("write while full", longint'(wr_full), 0);
        end
    end

    always @(negedge core_clk) begin
        if (to_send > 0 && !wr_full && !(write_mode == 0 && wr_en)) begin
            wr_en   = 1'b1;
            wr_data = 16'($urandom);
            sent.push_back(wr_data);
            to_send--;
        end else begin
            wr_en = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Receiver with random ready
    // ------------------------------------------------------------------------
    int          ready_percent = 50;
    int          received = 0;
    logic [15:0] held_data;
    logic        held = 1'b0;

    always @(posedge rpt_clk) begin
        if (rpt_rst_n && test_mode == 1'b0) begin
            if (held && rpt_valid == 1'b0) begin
                failed++;
                $display("FAIL rpt_valid dropped before acceptance");
            end
            if (held && rpt_data !== held_data) begin
                failed++;
                $display("FAIL rpt_data changed before acceptance");
            end
            if (rpt_valid && rpt_ready) begin
                if (sent.size() == 0) begin
                    failed++;
                    $display("FAIL word received with nothing sent");
                end else begin
                    check("word order", longint'(rpt_data), longint'(sent.pop_front()));
                end
                received++;
                held = 1'b0;
            end else begin
                held      = rpt_valid;
                held_data = rpt_data;
            end
        end
        #2;
        rpt_ready = ($urandom % 100) < ready_percent;
    end

    task automatic transfer(int count, int mode, int percent);
        int timeout;
        write_mode    = mode;
        ready_percent = percent;
        received      = 0;
        to_send       = count;
        timeout       = 0;
        while ((received < count) && timeout < 100000) begin
            @(posedge core_clk);
            timeout++;
        end
        check("words received", longint'(received), longint'(count));
    endtask

    initial begin
        #40;
        check("valid low in reset", longint'(rpt_valid), 0);
        core_rst_n = 1'b1;
        #57;
        rpt_rst_n = 1'b1;
        repeat (5) @(posedge core_clk);

        transfer(200, 0, 50);
        transfer(300, 1, 20);
        transfer(300, 1, 100);
        transfer(100, 0, 5);

        // Stalled receiver: the FIFO fills and the writer waits
        ready_percent = 0;
        to_send = 40;
        repeat (200) @(posedge core_clk);
        check("writer stalled", longint'(to_send > 0), 1);
        check("valid held", longint'(rpt_valid), 1);
        transfer(0, 1, 70);
        while (sent.size() > 0) @(posedge core_clk);
        repeat (20) @(posedge rpt_clk);
        check("valid low when empty", longint'(rpt_valid), 0);

        // Test mode selects the scan outputs on the low byte only
        @(negedge rpt_clk);
        scan_out  = 8'hA5;
        test_mode = 1'b1;
        #1;
        check("scan low byte", longint'(rpt_data[7:0]), 'hA5);
        scan_out = 8'h3C;
        #1;
        check("scan low byte again", longint'(rpt_data[7:0]), 'h3C);
        test_mode = 1'b0;

        // Report domain reset clears valid
        ready_percent = 0;
        to_send = 3;
        repeat (20) @(posedge rpt_clk);
        check("valid before reset", longint'(rpt_valid), 1);
        rpt_rst_n = 1'b0;
        #1;
        check("valid in reset", longint'(rpt_valid), 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
