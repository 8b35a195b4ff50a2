// ============================================================================
// frame_store_tb.sv  Frame store: writes, role reads, latency, BIST
// ============================================================================

`timescale 1ns/1ps

module frame_store_tb;

    int passed = 0;
    int failed = 0;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             prev_store = 1'b0;
    logic             bist_active = 1'b0;
    logic             wr_en = 1'b0;
    logic             wr_store = 1'b0;
    logic [1:0]       wr_bank = '0;
    logic [10:0]      wr_addr = '0;
    logic [63:0]      wr_data = '0;
    logic [3:0]       warp_rd_en = '0;
    logic [3:0][10:0] warp_rd_addr = '0;
    logic [3:0][63:0] warp_rd_data;
    logic [3:0]       corr_rd_en = '0;
    logic [3:0][10:0] corr_rd_addr = '0;
    logic [3:0][63:0] corr_rd_data;
    logic             bist_clear = 1'b0;
    logic             bist_en = 1'b0;
    logic             bist_men = 1'b0;
    logic             bist_wen = 1'b0;
    logic             bist_ren = 1'b0;
    logic [10:0]      bist_addr = '0;
    logic             bist_data = 1'b0;
    logic [7:0]       bist_fail;

    always #5.787 clk = ~clk;

    frame_store u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .prev_store   (prev_store),
        .bist_active  (bist_active),
        .wr_en        (wr_en),
        .wr_store     (wr_store),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .warp_rd_en   (warp_rd_en),
        .warp_rd_addr (warp_rd_addr),
        .warp_rd_data (warp_rd_data),
        .corr_rd_en   (corr_rd_en),
        .corr_rd_addr (corr_rd_addr),
        .corr_rd_data (corr_rd_data),
        .bist_clear   (bist_clear),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Reference contents: store, bank, address
    // ------------------------------------------------------------------------
    localparam int ADDRESSES = 48;

    logic [63:0] contents [2][4][2048];
    logic [10:0] used [ADDRESSES];

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic write_word(input logic store, input logic [1:0] bank, input logic [10:0] addr,
                              input logic [63:0] data);
        @(negedge clk);
        wr_en    <= 1'b1;
        wr_store <= store;
        wr_bank  <= bank;
        wr_addr  <= addr;
        wr_data  <= data;
        @(negedge clk);
        wr_en    <= 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Read stream: requests driven as from a register at edge n, data checked after edge n+3
    // ------------------------------------------------------------------------
    logic [3:0]        warp_pending [4];
    logic [3:0][63:0]  warp_expect  [4];
    logic [3:0]        corr_pending [4];
    logic [3:0][63:0]  corr_expect  [4];

    // The testbench drives on the falling edge, so the kit models see its inputs as register outputs.
    int                read_errors = 0;
    int                reads_checked = 0;

    task automatic read_stream(input int cycles, input int idle_percent);
        for (int n = 0; n < cycles + 3; n++) begin
            @(negedge clk);
            for (int k = 0; k < 4; k++) begin
                if (warp_pending[2][k]) begin
                    reads_checked++;
                    if (warp_rd_data[k] !== warp_expect[2][k]) begin
                        read_errors++;
                    end
                end
                if (corr_pending[2][k]) begin
                    reads_checked++;
                    if (corr_rd_data[k] !== corr_expect[2][k]) begin
                        read_errors++;
                    end
                end
            end
            for (int i = 3; i > 0; i--) begin
                warp_pending[i] = warp_pending[i-1];
                warp_expect[i]  = warp_expect[i-1];
                corr_pending[i] = corr_pending[i-1];
                corr_expect[i]  = corr_expect[i-1];
            end
            for (int k = 0; k < 4; k++) begin
                logic [10:0] wa;
                logic [10:0] ca;
                logic        we;
                logic        ce;
                wa = used[$urandom_range(0, ADDRESSES - 1)];
                ca = used[$urandom_range(0, ADDRESSES - 1)];
                we = (n < cycles) && ($urandom_range(0, 99) >= idle_percent);
                ce = (n < cycles) && ($urandom_range(0, 99) >= idle_percent);
                warp_rd_en[k]   <= we;
                warp_rd_addr[k] <= wa;
                corr_rd_en[k]   <= ce;
                corr_rd_addr[k] <= ca;
                warp_pending[0][k] = we;
                warp_expect[0][k]  = contents[prev_store][k][wa];
                corr_pending[0][k] = ce;
                corr_expect[0][k]  = contents[~prev_store][k][ca];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // BIST bus, one operation per cycle
    // ------------------------------------------------------------------------
    task automatic bist_op(input logic men, input logic wen, input logic ren, input logic [10:0] addr,
                           input logic data);
        @(negedge clk);
        bist_men  <= men;
        bist_wen  <= wen;
        bist_ren  <= ren;
        bist_addr <= addr;
        bist_data <= data;
    endtask

    task automatic bist_enable(input logic value);
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        @(negedge clk);
        bist_en <= value;
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
    endtask

    initial begin
        for (int i = 0; i < 4; i++) begin
            warp_pending[i] = '0;
            corr_pending[i] = '0;
            warp_expect[i]  = '0;
            corr_expect[i]  = '0;
        end

        repeat (3) @(negedge clk);
        rst_n <= 1'b1;

        // Distinct addresses, the first four kept for BIST
        for (int i = 0; i < ADDRESSES; i++) begin
            used[i] = (i < 4) ? 11'(i) : 11'($urandom_range(4, 2047));
        end

        // Fill both stores through the front-end port
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < ADDRESSES; i++) begin
                    logic [63:0] data;
                    data = {$urandom(), $urandom()};
                    contents[s][k][used[i]] = data;
                    write_word(1'(s), 2'(k), used[i], data);
                end
            end
        end

        // Back-to-back reads, store 0 previous
        prev_store = 1'b0;
        read_errors = 0;
        reads_checked = 0;
        read_stream(400, 0);
        check(reads_checked > 3000 && read_errors == 0, "back-to-back reads, store 0 previous, four-cycle latency");

        // Swap roles
        @(negedge clk);
        prev_store <= 1'b1;
        @(negedge clk);
        read_errors = 0;
        reads_checked = 0;
        read_stream(400, 40);
        check(reads_checked > 1500 && read_errors == 0, "sparse reads, store 1 previous");

        @(negedge clk);
        prev_store <= 1'b0;
        @(negedge clk);
        read_errors = 0;
        reads_checked = 0;
        read_stream(200, 70);
        check(reads_checked > 300 && read_errors == 0, "sparse reads after swapping back");

        // Functional writes are blocked while BIST is active
        @(negedge clk);
        bist_active <= 1'b1;
        write_word(1'b0, 2'd2, used[10], ~contents[0][2][used[10]]);
        write_word(1'b1, 2'd1, used[11], ~contents[1][1][used[11]]);
        @(negedge clk);
        bist_active <= 1'b1;

        // BIST: ones into addresses 0 to 3 of every bank, read back
        @(negedge clk);
        bist_clear <= 1'b1;
        @(negedge clk);
        bist_clear <= 1'b0;
        bist_enable(1'b1);
        for (int a = 0; a < 4; a++) begin
            bist_op(1'b1, 1'b1, 1'b0, 11'(a), 1'b1);
        end
        for (int a = 0; a < 4; a++) begin
            bist_op(1'b1, 1'b0, 1'b1, 11'(a), 1'b1);
        end
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        repeat (4) @(negedge clk);
        check(bist_fail == 8'h00, "BIST reads of the written ones pass");

        // A read that expects zeros must fail in every bank
        bist_op(1'b1, 1'b0, 1'b1, 11'd2, 1'b0);
        bist_op(1'b0, 1'b0, 1'b0, 11'd0, 1'b0);
        repeat (4) @(negedge clk);
        check(bist_fail == 8'hFF, "BIST read with the wrong background fails in every bank");
        bist_enable(1'b0);
        @(negedge clk);
        bist_clear <= 1'b1;
        @(negedge clk);
        bist_clear <= 1'b0;
        @(negedge clk);
        check(bist_fail == 8'h00, "bist_clear clears the fail bits");
        bist_active <= 1'b0;

        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < 4; k++) begin
                for (int a = 0; a < 4; a++) begin
                    contents[s][k][a] = '1;
                end
            end
        end

        // Contents seen through the functional port
        @(negedge clk);
        read_errors = 0;
        reads_checked = 0;
        read_stream(300, 20);
        check(reads_checked > 1000 && read_errors == 0,
              "reads after BIST: blocked writes absent, BIST writes present");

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
