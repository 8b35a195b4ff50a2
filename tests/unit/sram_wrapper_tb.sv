// ============================================================================
// sram_wrapper_tb.sv  Quiet-cycle assertions of the SRAM wrappers
// ============================================================================

`timescale 1ns / 1ps

module sram_wrapper_tb;

    localparam real PERIOD = 11.574;

    // Client ports: 0 sram_256x16, 1 sram_2048x64, 2 sram_64x64, 3 and 4
    // ports A and B of sram_2p_256x16
    localparam int PORTS = 5;
    localparam logic [PORTS-1:0] WRITERS = 5'b01111;
    localparam logic [PORTS-1:0] READERS = 5'b10111;
    localparam string PORT_NAME [PORTS] = '{"sram_256x16", "sram_2048x64", "sram_64x64",
                                            "sram_2p_256x16 port A", "sram_2p_256x16 port B"};

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Requests, set between edges
    // ------------------------------------------------------------------------
    logic [PORTS-1:0] set_men = '0;
    logic             set_wen = 1'b0;
    logic [10:0]      set_addr = '0;
    logic [63:0]      set_din = '0;
    logic             set_bist_en = 1'b0;
    logic             set_bist_men = 1'b0;
    logic             set_bist_wen = 1'b0;
    logic [10:0]      set_bist_addr = '0;
    logic [63:0]      set_bist_din = '0;

    // ------------------------------------------------------------------------
    // Client and collar registers
    // ------------------------------------------------------------------------
    logic [PORTS-1:0] men;
    logic             wen;
    logic [10:0]      addr;
    logic [63:0]      din;
    logic             bist_en;
    logic             bist_men;
    logic             bist_wen;
    logic [10:0]      bist_addr;
    logic [63:0]      bist_din;

    // Clients are not reset here, so a request can sit right next to rst_n
    always_ff @(posedge clk) begin
        men  <= set_men;
        wen  <= set_wen;
        addr <= set_addr;
        din  <= set_din;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en   <= 1'b0;
            bist_men  <= 1'b0;
            bist_wen  <= 1'b0;
            bist_addr <= '0;
            bist_din  <= '0;
        end else begin
            bist_en   <= set_bist_en;
            bist_men  <= set_bist_men;
            bist_wen  <= set_bist_wen;
            bist_addr <= set_bist_addr;
            bist_din  <= set_bist_din;
        end
    end

    // ------------------------------------------------------------------------
    // Wrappers
    // ------------------------------------------------------------------------
    logic [15:0] dout_256x16;
    logic [63:0] dout_2048x64;
    logic [63:0] dout_64x64;
    logic [15:0] dout_2p;

    sram_256x16 u_256x16 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men[0]),
        .wen       (wen),
        .ren       (~wen),
        .addr      (addr[7:0]),
        .din       (din[15:0]),
        .dout_q    (dout_256x16),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (~bist_wen),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din[15:0])
    );

    sram_2048x64 u_2048x64 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men[1]),
        .wen       (wen),
        .ren       (~wen),
        .addr      (addr),
        .din       (din),
        .dout_q    (dout_2048x64),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (~bist_wen),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_64x64 u_64x64 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men[2]),
        .wen       (wen),
        .ren       (~wen),
        .addr      (addr[5:0]),
        .din       (din),
        .dout_q    (dout_64x64),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (~bist_wen),
        .bist_addr (bist_addr[5:0]),
        .bist_din  (bist_din)
    );

    // Connected as in template_buffer: BIST writes on port A, reads on port B
    sram_2p_256x16 u_2p (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (men[3]),
        .a_wen       (men[3]),
        .a_addr      (addr[7:0]),
        .a_din       (din[15:0]),
        .b_men       (men[4]),
        .b_ren       (men[4]),
        .b_addr      (addr[7:0]),
        .b_dout_q    (dout_2p),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men & bist_wen),
        .a_bist_wen  (bist_wen),
        .a_bist_addr (bist_addr[7:0]),
        .a_bist_din  (bist_din[15:0]),
        .b_bist_en   (bist_en),
        .b_bist_men  (bist_men & ~bist_wen),
        .b_bist_ren  (~bist_wen),
        .b_bist_addr (bist_addr[7:0])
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
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    function automatic logic [63:0] pattern(input int seed, input int address);
        return {32'(seed * 32'h9E37_79B9 + address), 32'(address * 32'h85EB_CA6B ^ seed)};
    endfunction

    task automatic check_read(input string what, input logic [63:0] expected);
        check(dout_256x16 == expected[15:0], $sformatf("%s: sram_256x16 read %h", what, dout_256x16));
        check(dout_2048x64 == expected, $sformatf("%s: sram_2048x64 read %h", what, dout_2048x64));
        check(dout_64x64 == expected, $sformatf("%s: sram_64x64 read %h", what, dout_64x64));
        check(dout_2p == expected[15:0], $sformatf("%s: sram_2p_256x16 read %h", what, dout_2p));
    endtask

    // ------------------------------------------------------------------------
    // Client and BIST accesses, one request a cycle
    // ------------------------------------------------------------------------
    // Read data is in dout_q three negative edges after the request is set.
    task automatic client_pass(input string what, input int seed);
        for (int a = 0; a < 4; a++) begin
            set_men  = WRITERS;
            set_wen  = 1'b1;
            set_addr = 11'(a);
            set_din  = pattern(seed, a);
            @(negedge clk);
        end
        for (int a = 0; a < 6; a++) begin
            set_men  = (a < 4) ? READERS : '0;
            set_wen  = 1'b0;
            set_addr = 11'(a);
            @(negedge clk);
            if (a >= 2) begin
                check_read($sformatf("%s, address %0d", what, a - 2), pattern(seed, a - 2));
            end
        end
        @(negedge clk);
        check_read($sformatf("%s, address 3", what), pattern(seed, 3));
        set_men = '0;
    endtask

    task automatic bist_pass(input string what, input int seed);
        for (int a = 0; a < 4; a++) begin
            set_bist_men  = 1'b1;
            set_bist_wen  = 1'b1;
            set_bist_addr = 11'(a);
            set_bist_din  = pattern(seed, a);
            @(negedge clk);
        end
        for (int a = 0; a < 6; a++) begin
            set_bist_men  = (a < 4);
            set_bist_wen  = 1'b0;
            set_bist_addr = 11'(a);
            @(negedge clk);
            if (a >= 2) begin
                check_read($sformatf("%s, address %0d", what, a - 2), pattern(seed, a - 2));
            end
        end
        @(negedge clk);
        check_read($sformatf("%s, address 3", what), pattern(seed, 3));
        set_bist_men = 1'b0;
    endtask

    // BIST_EN changes with exactly one idle cycle on each side at the pins
    task automatic bist_enter();
        set_men = '0;
        @(negedge clk);
        set_bist_en = 1'b1;
        @(negedge clk);
        @(negedge clk);
    endtask

    task automatic bist_leave();
        set_bist_men = 1'b0;
        @(negedge clk);
        set_bist_en = 1'b0;
        @(negedge clk);
        @(negedge clk);
    endtask

    // March-like traffic with bist_men high in every cycle
    task automatic bist_traffic(input int cycles);
        set_bist_men = 1'b1;
        for (int i = 0; i < cycles; i++) begin
            set_bist_wen  = 1'($urandom);
            set_bist_addr = 11'($urandom);
            set_bist_din  = {$urandom, $urandom};
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // rst_n in the middle of BIST traffic
    // ------------------------------------------------------------------------
    // The BIST pins are enabled in the cycle before rst_n, and clients start
    // in the first cycle after release.
    task automatic reset_in_bist(input string what, input real low_ns, input real phase);
        bist_enter();
        bist_traffic(3 + int'($urandom % 40));
        #(phase * PERIOD);
        check(bist_en === 1'b1 && bist_men === 1'b1, $sformatf("%s: BIST pins busy before rst_n", what));
        rst_n = 1'b0;
        #0.1;
        check(bist_en === 1'b0, $sformatf("%s: BIST_EN cleared by rst_n", what));
        set_bist_en  = 1'b0;
        set_bist_men = 1'b0;
        set_men      = READERS;
        set_wen      = 1'b0;
        #(low_ns - 0.1);
        rst_n = 1'b1;
        @(negedge clk);
        @(negedge clk);
        set_men = '0;
        @(negedge clk);
        client_pass($sformatf("%s, clients after rst_n", what), $urandom);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    // Phases after the falling clock edge that keep a 2 ns pulse clear of the rising one
    localparam real SHORT_PHASE [6] = '{0.05, 0.15, 0.25, 0.55, 0.65, 0.75};

    int illegal_port;
    int reset_runs = 0;

    initial begin
        if (!$value$plusargs("illegal=%d", illegal_port)) begin
            illegal_port = -1;
        end

        #(PERIOD * 3.3);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Clients, BIST, clients again, with the tightest legal spacing
        client_pass("clients", 1);
        bist_enter();
        bist_pass("BIST", 2);
        bist_traffic(50);
        bist_leave();
        client_pass("clients after BIST", 3);

        // Long rst_n over many edges, then short ones between two edges
        for (int i = 0; i < 6; i++) begin
            reset_in_bist($sformatf("rst_n 200 ns, run %0d", i), 200.0, 0.1 + 0.15 * i);
            reset_runs++;
        end
        foreach (SHORT_PHASE[i]) begin
            reset_in_bist($sformatf("rst_n 2 ns, run %0d", i), 2.0, SHORT_PHASE[i]);
            reset_runs++;
        end

        // A legal BIST run straight after release is still checked and passes
        bist_enter();
        bist_pass("BIST after rst_n", 4);
        bist_leave();
        check(reset_runs == 12, "every rst_n case reached");

        // Negative run: the logic raises BIST_EN on the first edge after
        // release, next to a client request, and the assertion must stop it
        if (illegal_port >= 0 && illegal_port < PORTS) begin
            bist_enter();
            bist_traffic(10);
            #(0.1 * PERIOD);
            rst_n = 1'b0;
            set_bist_en  = 1'b0;
            set_bist_men = 1'b0;
            #(2.0);
            rst_n = 1'b1;
            set_bist_en = 1'b1;
            set_men     = '0;
            set_men[illegal_port] = 1'b1;
            set_wen     = (illegal_port != 4);
            $display("expecting the %s assertion to stop the run", PORT_NAME[illegal_port]);
            repeat (3) @(negedge clk);
            check(1'b0, $sformatf("%s: BIST_EN change next to a request not reported",
                                  PORT_NAME[illegal_port]));
        end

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
