// ============================================================================
// scan_flush_tb.sv  Shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int    CHAINS = 8;
    localparam real   PERIOD = 40.0;

    logic        clock;
    logic        rst_n;
    logic [9:0]  pix_data;
    wire  [15:0] rpt_data;
    wire         irq;
    wire         rpt_valid;
    wire         spi_miso;
    wire         bist_done;
    wire         bist_fail;

    int length [CHAINS];
    int longest;
    int cycles;
    int errors;
    int seed;
    bit pattern [CHAINS][$];

    // Every clock pad in phase, as the tester drives them in shift. spi_cs_n
    // is held low, because its high level clears the SPI shift register.
    scan_flush_dut dut (
        .core_clk        (clock),
        .rst_n           (rst_n),
        .irq             (irq),
        .pix_clk         (clock),
        .pix_data        (pix_data),
        .pix_line_valid  (1'b0),
        .pix_frame_valid (1'b0),
        .rpt_clk         (clock),
        .rpt_data        (rpt_data),
        .rpt_valid       (rpt_valid),
        .rpt_ready       (1'b0),
        .spi_sclk        (clock),
        .spi_cs_n        (1'b0),
        .spi_mosi        (1'b0),
        .spi_miso        (spi_miso),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .bist_go         (1'b0),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    initial begin
        clock = 1'b0;
        forever #(PERIOD / 2) clock = ~clock;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("scan_flush: no length for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
        end
        cycles = longest + 64;
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++)
            for (int cycle = 0; cycle < cycles; cycle++)
                pattern[chain].push_back(1'($urandom));

        // Reset pulse, then shift; rising edges fall at 20 + 40k ns
        rst_n    = 1'b0;
        pix_data = '0;
        #(PERIOD);
        rst_n = 1'b1;
        @(negedge clock);

        errors = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                pix_data[chain] = pattern[chain][cycle];
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && rpt_data[chain] !== pattern[chain][cycle - length[chain]]) begin
                    if (errors < 20)
                        $display("scan_flush: chain %0d cycle %0d reads %b, expected %b", chain, cycle,
                                 rpt_data[chain], pattern[chain][cycle - length[chain]]);
                    errors++;
                end
            end
            @(negedge clock);
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("scan_flush: chain %0d length %0d", chain, length[chain]);
        if (errors == 0)
            $display("scan_flush: PASS, %0d cycles", cycles);
        else
            $display("scan_flush: FAIL, %0d mismatches", errors);
        $finish;
    end

endmodule
