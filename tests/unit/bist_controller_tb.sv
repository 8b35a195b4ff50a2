// ============================================================================
// bist_controller_tb.sv  Memory BIST controller unit testbench
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Behavioural collar and SRAM
// ============================================================================
// Registers the bus once, latches the request in the memory one edge later,
// captures the output in dout_q on the next edge and compares it two edges
// after the collar register, as the wrappers and collars do.
module bist_memory_model #(
    parameter int DEPTH = 2048,
    parameter int WIDTH = 8
) (
    input  logic        clk,
    input  logic        bist_clear,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic        bist_data,
    output logic        fail,
    output logic        quiet_error
);

    logic             clear_q = 1'b0;
    logic             en_q = 1'b0;
    logic             men_q = 1'b0;
    logic             wen_q = 1'b0;
    logic             ren_q = 1'b0;
    logic [10:0]      addr_q = '0;
    logic             data_q = 1'b0;
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] macro_out = '0;
    logic [WIDTH-1:0] dout_q = '0;
    logic             ren_d1 = 1'b0;
    logic             ren_d2 = 1'b0;
    logic             data_d1 = 1'b0;
    logic             data_d2 = 1'b0;
    logic             en_macro = 1'b0;
    logic             men_macro = 1'b0;
    logic             men_macro_last = 1'b0;
    logic             en_macro_last = 1'b0;

    // Stuck-at fault, applied on every write and read
    bit               fault_on = 1'b0;
    int               fault_addr = 0;
    int               fault_bit = 0;
    bit               fault_value = 1'b0;

    initial begin
        fail = 1'b0;
        quiet_error = 1'b0;
    end

    function automatic logic [WIDTH-1:0] faulty(input logic [WIDTH-1:0] word, input int address);
        logic [WIDTH-1:0] result;
        result = word;
        if (fault_on && address == fault_addr) begin
            result[fault_bit] = fault_value;
        end
        return result;
    endfunction

    always @(posedge clk) begin
        clear_q <= bist_clear;
        en_q    <= bist_en;
        men_q   <= bist_men & (32'(bist_addr) < DEPTH);
        wen_q   <= bist_wen;
        ren_q   <= bist_ren;
        addr_q  <= bist_addr;
        data_q  <= bist_data;

        if (en_q && men_q && wen_q) begin
            memory[addr_q] <= faulty({WIDTH{data_q}}, 32'(addr_q));
        end
        if (en_q && men_q && ren_q) begin
            macro_out <= faulty(memory[addr_q], 32'(addr_q));
        end
        dout_q <= macro_out;

        ren_d1  <= ren_q & men_q & en_q;
        ren_d2  <= ren_d1;
        data_d1 <= data_q;
        data_d2 <= data_d1;

        if (clear_q) begin
            fail <= 1'b0;
        end else if (ren_d2 && dout_q !== {WIDTH{data_d2}}) begin
            fail <= 1'b1;
        end

        // Kit rule at the macro pins: no access in the cycle before or after
        // a change of bist_en.
        en_macro       <= en_q;
        men_macro      <= men_q;
        en_macro_last  <= en_macro;
        men_macro_last <= men_macro;
        if (en_macro != en_macro_last && (men_macro || men_macro_last)) begin
            quiet_error <= 1'b1;
        end
    end

endmodule

// ============================================================================
// Testbench
// ============================================================================
module bist_controller_tb;

    localparam real CORE_PERIOD = 11.574;
    localparam int  OPS         = 10 * 2048;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic bist_go = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test and memories
    // ------------------------------------------------------------------------
    logic        bist_active;
    logic        bist_clear;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [10:0] bist_addr;
    logic        bist_data;
    logic [10:0] fail_bits;
    logic        bist_running;
    logic        bist_done;
    logic        bist_fail;
    logic        event_bist_done;
    logic        fail_large;
    logic        fail_small;
    logic        quiet_large;
    logic        quiet_small;
    logic        fail_bank;
    logic        fail_records;

    assign fail_bits = {7'd0, fail_records, fail_bank, fail_small, fail_large};

    bist_controller u_bist_controller (
        .clk             (clk),
        .rst_n           (rst_n),
        .bist_go         (bist_go),
        .bist_active     (bist_active),
        .bist_clear      (bist_clear),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .fail_bits       (fail_bits),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .event_bist_done (event_bist_done)
    );

    bist_memory_model #(.DEPTH(2048), .WIDTH(64)) u_large (
        .clk         (clk),
        .bist_clear  (bist_clear),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .fail        (fail_large),
        .quiet_error (quiet_large)
    );

    bist_memory_model #(.DEPTH(64), .WIDTH(16)) u_small (
        .clk         (clk),
        .bist_clear  (bist_clear),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .fail        (fail_small),
        .quiet_error (quiet_small)
    );

    // Collars with kit macros: a frame bank and the match records
    logic        bank_bist_en;
    logic        bank_bist_men;
    logic        bank_bist_wen;
    logic        bank_bist_ren;
    logic [10:0] bank_bist_addr;
    logic [63:0] bank_bist_din;
    logic [63:0] bank_dout_q;
    logic        records_bist_en;
    logic        records_bist_men;
    logic        records_bist_wen;
    logic        records_bist_ren;
    logic [5:0]  records_bist_addr;
    logic [63:0] records_bist_din;
    logic [63:0] records_dout_q;

    bist_collar #(
        .ADDR_W (11),
        .DATA_W (64),
        .DEPTH  (2048)
    ) u_bank_collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .sram_bist_en   (bank_bist_en),
        .sram_bist_men  (bank_bist_men),
        .sram_bist_wen  (bank_bist_wen),
        .sram_bist_ren  (bank_bist_ren),
        .sram_bist_addr (bank_bist_addr),
        .sram_bist_din  (bank_bist_din),
        .sram_dout_q    (bank_dout_q),
        .fail           (fail_bank)
    );

    sram_2048x64 u_bank (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      (11'd0),
        .din       (64'd0),
        .dout_q    (bank_dout_q),
        .bist_en   (bank_bist_en),
        .bist_men  (bank_bist_men),
        .bist_wen  (bank_bist_wen),
        .bist_ren  (bank_bist_ren),
        .bist_addr (bank_bist_addr),
        .bist_din  (bank_bist_din)
    );

    bist_collar #(
        .ADDR_W (6),
        .DATA_W (64),
        .DEPTH  (64)
    ) u_records_collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .sram_bist_en   (records_bist_en),
        .sram_bist_men  (records_bist_men),
        .sram_bist_wen  (records_bist_wen),
        .sram_bist_ren  (records_bist_ren),
        .sram_bist_addr (records_bist_addr),
        .sram_bist_din  (records_bist_din),
        .sram_dout_q    (records_dout_q),
        .fail           (fail_records)
    );

    sram_64x64 u_records (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      (6'd0),
        .din       (64'd0),
        .dout_q    (records_dout_q),
        .bist_en   (records_bist_en),
        .bist_men  (records_bist_men),
        .bist_wen  (records_bist_wen),
        .bist_ren  (records_bist_ren),
        .bist_addr (records_bist_addr),
        .bist_din  (records_bist_din)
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

    // ------------------------------------------------------------------------
    // Expected March C- operations
    // ------------------------------------------------------------------------
    // Each entry is {wen, ren, data, addr}
    logic [13:0] expected [OPS];

    initial begin
        int n;
        n = 0;
        for (int element = 0; element < 6; element++) begin
            for (int i = 0; i < 2048; i++) begin
                int address;
                address = (element == 3 || element == 4) ? 2047 - i : i;
                case (element)
                    0: begin
                        expected[n] = {1'b1, 1'b0, 1'b0, 11'(address)};
                        n++;
                    end
                    1, 3: begin
                        expected[n] = {1'b0, 1'b1, 1'b0, 11'(address)};
                        expected[n + 1] = {1'b1, 1'b0, 1'b1, 11'(address)};
                        n += 2;
                    end
                    2, 4: begin
                        expected[n] = {1'b0, 1'b1, 1'b1, 11'(address)};
                        expected[n + 1] = {1'b1, 1'b0, 1'b0, 11'(address)};
                        n += 2;
                    end
                    default: begin
                        expected[n] = {1'b0, 1'b1, 1'b0, 11'(address)};
                        n++;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus monitor
    // ------------------------------------------------------------------------
    // Samples the bus between edges. men_history holds bist_men of the last
    // cycles, bit 0 the newest.
    int       op_count = 0;
    int       op_errors = 0;
    int       quiet_errors = 0;
    int       clear_pulses = 0;
    int       done_pulses = 0;
    int       cycles_since_clear = 0;
    int       drain_cycles = -1;
    int       cycles_since_edge = 100;
    int       run_cycles = 0;
    bit       counting = 1'b0;
    logic     en_last = 1'b0;
    logic     men_recent = 1'b0;
    logic [1:0] men_history = '0;
    bit       clear_outside_start = 1'b0;
    bit       men_without_en = 1'b0;
    bit       running_mismatch = 1'b0;
    bit       active_low_in_run = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (bist_running !== bist_active) begin
                running_mismatch = 1'b1;
            end

            if (bist_clear) begin
                clear_pulses++;
                cycles_since_clear = 0;
            end else begin
                cycles_since_clear++;
            end

            if (event_bist_done) begin
                done_pulses++;
            end

            // Quiet cycles on both sides of each bist_en edge
            if (bist_en !== en_last) begin
                if (men_history != 2'b00 || bist_men) begin
                    quiet_errors++;
                end
                if (bist_en && drain_cycles < 0) begin
                    drain_cycles = cycles_since_clear;
                end
                cycles_since_edge = 0;
            end else begin
                cycles_since_edge++;
            end
            if (cycles_since_edge == 1 && bist_men) begin
                quiet_errors++;
            end
            if (bist_men && !bist_en) begin
                men_without_en = 1'b1;
            end

            // Operation order
            if (bist_men) begin
                if (op_count < OPS) begin
                    if ({bist_wen, bist_ren, bist_data, bist_addr} !== expected[op_count]) begin
                        if (op_errors < 5) begin
                            $display("op %0d: bus %b %b %b %0d, expected %b", op_count, bist_wen, bist_ren,
                                     bist_data, bist_addr, expected[op_count]);
                        end
                        op_errors++;
                    end
                end else begin
                    op_errors++;
                end
                op_count++;
            end

            if (bist_men && !bist_active) begin
                active_low_in_run = 1'b1;
            end

            if (counting) begin
                run_cycles++;
            end

            en_last     = bist_en;
            men_history = {men_history[0], bist_men};
        end
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    task automatic start_monitor();
        op_count     = 0;
        op_errors    = 0;
        quiet_errors = 0;
        clear_pulses = 0;
        done_pulses  = 0;
        drain_cycles = -1;
        run_cycles   = 0;
    endtask

    // Raises bist_go away from the clock edges, waits for bist_done and
    // checks the run and the cycles from bist_go to bist_done.
    task automatic run_bist(input string name, input bit expect_fail);
        start_monitor();
        #(CORE_PERIOD * 0.37);
        bist_go  = 1'b1;
        counting = 1'b1;
        #(CORE_PERIOD * 3.2);
        bist_go = 1'b0;
        fork
            begin
                @(posedge bist_done);
            end
            begin
                #(CORE_PERIOD * 60000.0);
                $display("FAIL %s: no bist_done", name);
            end
        join_any
        disable fork;
        counting = 1'b0;
        @(negedge clk);
        @(negedge clk);
        check(bist_done === 1'b1, $sformatf("%s: bist_done", name));
        check(bist_active === 1'b0, $sformatf("%s: bist_active low at the end", name));
        check(bist_fail === expect_fail, $sformatf("%s: bist_fail %b, expected %b", name, bist_fail, expect_fail));
        check(op_count == OPS, $sformatf("%s: %0d operations", name, op_count));
        check(op_errors == 0, $sformatf("%s: %0d operations out of order", name, op_errors));
        check(quiet_errors == 0, $sformatf("%s: %0d accesses next to a bist_en edge", name, quiet_errors));
        check(clear_pulses == 1, $sformatf("%s: %0d bist_clear pulses", name, clear_pulses));
        check(done_pulses == 1, $sformatf("%s: %0d event_bist_done pulses", name, done_pulses));
        check(drain_cycles >= 8, $sformatf("%s: %0d drain cycles before bist_en", name, drain_cycles));
        check(run_cycles < 50000, $sformatf("%s: %0d cycles", name, run_cycles));
        check(run_cycles > OPS && run_cycles < 20600, $sformatf("%s: %0d cycles near the expected", name, run_cycles));
        $display("%s: %0d cycles from bist_go to bist_done", name, run_cycles);
    endtask

    initial begin
        #(CORE_PERIOD * 10.3);
        rst_n = 1'b1;
        #(CORE_PERIOD * 10.0);
        check(bist_done === 1'b0 && bist_fail === 1'b0 && bist_active === 1'b0 && bist_en === 1'b0,
              "idle after reset");

        // Good memories
        run_bist("clean run", 1'b0);
        #(CORE_PERIOD * 100.0);
        check(bist_done === 1'b1 && bist_fail === 1'b0, "bist_done held after the run");

        // bist_go during a run is ignored
        fork
            run_bist("run with a second bist_go", 1'b0);
            begin
                #(CORE_PERIOD * 5000.3);
                bist_go = 1'b1;
                #(CORE_PERIOD * 4.0);
                bist_go = 1'b0;
            end
        join
        #(CORE_PERIOD * 50.0);
        check(bist_active === 1'b0 && bist_done === 1'b1, "no second run after an ignored bist_go");

        // Stuck-at 0 in the large memory
        u_large.fault_on    = 1'b1;
        u_large.fault_addr  = 1234;
        u_large.fault_bit   = 37;
        u_large.fault_value = 1'b0;
        fork
            begin
                @(posedge bist_active);
                #(CORE_PERIOD * 2.0);
                check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done and bist_fail clear at a new run");
            end
            run_bist("stuck-at 0", 1'b1);
        join
        check(fail_bits == 11'b0001, "stuck-at 0 in the large memory only");
        u_large.fault_on = 1'b0;

        // Stuck-at 1 in the small memory
        u_small.fault_on    = 1'b1;
        u_small.fault_addr  = 63;
        u_small.fault_bit   = 15;
        u_small.fault_value = 1'b1;
        run_bist("stuck-at 1", 1'b1);
        check(fail_bits == 11'b0010, "stuck-at 1 in the small memory only");
        u_small.fault_on = 1'b0;

        // Stuck-at 1 on a read data bit of the kit frame bank
        force u_bank.dout_q[17] = 1'b1;
        run_bist("kit bank read bit stuck at 1", 1'b1);
        check(fail_bits == 11'b0100, "stuck-at 1 in the kit bank only");
        release u_bank.dout_q[17];

        // Failure seen only by the last read
        fork
            begin
                wait (op_count == OPS - 40);
                u_large.memory[2047][0] = 1'b1;
            end
            run_bist("last read fails", 1'b1);
        join

        // Clean again
        run_bist("clean after failures", 1'b0);

        // Reset clears the result
        rst_n = 1'b0;
        #(CORE_PERIOD * 3.0);
        check(bist_done === 1'b0 && bist_fail === 1'b0, "reset clears bist_done and bist_fail");
        rst_n = 1'b1;

        check(!running_mismatch, "bist_running follows bist_active");
        check(!men_without_en, "bist_men only with bist_en");
        check(!active_low_in_run, "bist_active high during operations");
        check(!quiet_large && !quiet_small, "quiet cycles at the macro pins");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #10ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
