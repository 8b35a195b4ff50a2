// ============================================================================
// match_store_tb.sv  Unit test of record writes, reads and their conflict
// ============================================================================

module match_store_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        wr_en = 1'b0;
    logic [5:0]  wr_addr = '0;
    logic [63:0] wr_data = '0;
    logic        rd_req = 1'b0;
    logic [5:0]  rd_addr = '0;
    logic        rd_valid;
    logic [63:0] rd_data;
    logic        bist_clear = 1'b0;
    logic        bist_en = 1'b0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    logic [10:0] bist_addr = '0;
    logic        bist_data = 1'b0;
    logic        bist_fail;

    int passed = 0;
    int failed = 0;

    match_store dut (.*);

    always #5.787 clk = ~clk;

    task automatic check(string what, longint got, longint expected);
        if (got == expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t %s: got %0h expected %0h", $time, what, got, expected);
        end
    endtask

    logic [63:0] image [64];

    // ------------------------------------------------------------------------
    // Functional port
    // ------------------------------------------------------------------------
    task automatic write(int address, logic [63:0] data);
        @(negedge clk);
        wr_en   = 1'b1;
        wr_addr = 6'(address);
        wr_data = data;
        image[address] = data;
        @(negedge clk);
        wr_en   = 1'b0;
        wr_data = {$urandom, $urandom};
    endtask

    task automatic read(int address, logic conflict, int expected_latency);
        int latency;
        @(negedge clk);
        rd_req  = 1'b1;
        rd_addr = 6'(address);
        if (conflict) begin
            wr_en   = 1'b1;
            wr_addr = 6'(address);
            wr_data = {$urandom, $urandom};
            image[address] = wr_data;
        end
        @(negedge clk);
        rd_req  = 1'b0;
        rd_addr = 6'($urandom);
        wr_en   = 1'b0;
        wr_data = {$urandom, $urandom};
        latency = 1;
        while (!rd_valid && latency < 10) begin
            @(negedge clk);
            latency++;
        end
        check("read latency", longint'(latency), longint'(expected_latency));
        check($sformatf("record %0d", address), longint'(rd_data), longint'(image[address]));
        @(negedge clk);
        check("valid is a pulse", longint'(rd_valid), 0);
    endtask

    // ------------------------------------------------------------------------
    // BIST bus
    // ------------------------------------------------------------------------
    task automatic bist_op(logic men, logic wen, logic ren, int address, logic data);
        @(negedge clk);
        bist_men  = men;
        bist_wen  = wen;
        bist_ren  = ren;
        bist_addr = 11'(address);
        bist_data = data;
    endtask

    task automatic bist_enable(logic level);
        bist_op(1'b0, 1'b0, 1'b0, 0, 1'b0);
        @(negedge clk);
        bist_en = level;
        @(negedge clk);
        @(negedge clk);
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int a = 0; a < 64; a++) begin
            write(a, {$urandom, $urandom} & ~64'hF);
        end
        for (int a = 0; a < 64; a++) begin
            read(a, 1'b0, 3);
        end

        // A read that meets a write follows it and sees the new record
        for (int i = 0; i < 8; i++) begin
            read(int'($urandom % 64), 1'b1, 4);
        end

        // Back-to-back writes and reads of other records
        for (int i = 0; i < 20; i++) begin
            write(int'($urandom % 64), {$urandom, $urandom});
            read(int'($urandom % 64), 1'b0, 3);
        end

        // BIST through the collar: ones written and read back pass
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        bist_enable(1'b1);
        for (int a = 0; a < 70; a++) begin
            bist_op(1'b1, 1'b1, 1'b0, a, 1'b1);
        end
        for (int a = 0; a < 70; a++) begin
            bist_op(1'b1, 1'b0, 1'b1, a, 1'b1);
        end
        bist_op(1'b0, 1'b0, 1'b0, 0, 1'b0);
        repeat (4) @(negedge clk);
        check("BIST pass", longint'(bist_fail), 0);

        // A wrong expected value sets the fail bit
        bist_op(1'b1, 1'b0, 1'b1, 3, 1'b0);
        bist_op(1'b0, 1'b0, 1'b0, 0, 1'b0);
        repeat (4) @(negedge clk);
        check("BIST fail", longint'(bist_fail), 1);
        bist_enable(1'b0);

        // Functional port works again after BIST
        write(9, 64'h1234_5678_9ABC_DEF0);
        read(9, 1'b0, 3);
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        check("BIST clear", longint'(bist_fail), 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
