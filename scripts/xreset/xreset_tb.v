// ============================================================================
// xreset_tb.v  Control outputs known during and after chip reset
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

    localparam integer CONTROLS = 5;

    // rst_n is held low for the interface minimum of 200 ns
    localparam real    RESET_NS     = 200.0;
    localparam integer RESET_SKIP   = 4;
    localparam real    SETTLE_NS    = 50.0;
    localparam integer RUN_CYCLES   = 400;
    localparam integer PRINT_LIMIT  = 3;

    reg         core_clk        = 1'b0;
    reg         rst_n           = 1'b0;
    reg         pix_clk         = 1'b0;
    reg  [9:0]  pix_data        = 10'd0;
    reg         pix_line_valid  = 1'b0;
    reg         pix_frame_valid = 1'b0;
    reg         rpt_clk         = 1'b0;
    reg         rpt_ready       = 1'b1;
    reg         spi_sclk        = 1'b0;
    reg         spi_cs_n        = 1'b1;
    reg         spi_mosi        = 1'b0;
    reg         scan_en         = 1'b0;
    reg         test_mode       = 1'b0;
    reg         bist_go         = 1'b0;
    wire        irq;
    wire [15:0] rpt_data;
    wire        rpt_valid;
    wire        spi_miso;
    wire        bist_done;
    wire        bist_fail;

    pipestone chip (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .irq             (irq),
        .pix_clk         (pix_clk),
        .pix_data        (pix_data),
        .pix_line_valid  (pix_line_valid),
        .pix_frame_valid (pix_frame_valid),
        .rpt_clk         (rpt_clk),
        .rpt_data        (rpt_data),
        .rpt_valid       (rpt_valid),
        .rpt_ready       (rpt_ready),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .bist_go         (bist_go),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    // Clocks
    // The periods are plusargs, read at time 0 before the first edge. The
    // phase offsets keep the edges of the four domains apart.
    real core_ns;
    real pix_ns;
    real rpt_ns;
    real spi_ns;

    initial begin
        #0.5;
        forever #(core_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #1.7;
        forever #(pix_ns / 2.0) pix_clk = ~pix_clk;
    end

    initial begin
        #3.9;
        forever #(rpt_ns / 2.0) rpt_clk = ~rpt_clk;
    end

    initial begin
        #7.3;
        forever #(spi_ns / 2.0) spi_sclk = ~spi_sclk;
    end

    // Samples
    localparam integer IN_RESET = 1;
    localparam integer RUNNING  = 2;

    integer window = 0;
    integer reset_samples = 0;
    integer run_samples = 0;
    integer reset_unknown [0:CONTROLS-1];
    integer run_unknown   [0:CONTROLS-1];
    integer index;

    function [8*10-1:0] control_name(input integer which);
        case (which)
            0: control_name = "irq";
            1: control_name = "rpt_valid";
            2: control_name = "bist_done";
            3: control_name = "bist_fail";
            default: control_name = "spi_miso";
        endcase
    endfunction

    wire [CONTROLS-1:0] controls = {spi_miso, bist_fail, bist_done, rpt_valid, irq};

    task sample;
        integer which;
        begin
            if (window == IN_RESET)
                reset_samples = reset_samples + 1;
            else
                run_samples = run_samples + 1;
            for (which = 0; which < CONTROLS; which = which + 1)
                if (controls[which] !== 1'b0 && controls[which] !== 1'b1) begin
                    if (window == IN_RESET) begin
                        reset_unknown[which] = reset_unknown[which] + 1;
                        if (reset_unknown[which] <= PRINT_LIMIT)
                            $display("xreset: unknown %0s %b at %0.3f ns during reset",
                                     control_name(which), controls[which], $realtime);
                    end else begin
                        run_unknown[which] = run_unknown[which] + 1;
                        if (run_unknown[which] <= PRINT_LIMIT)
                            $display("xreset: unknown %0s %b at %0.3f ns after release",
                                     control_name(which), controls[which], $realtime);
                    end
                end
        end
    endtask

    always @(core_clk)
        if (window != 0)
            sample;

    // Reset and run
    // rst_n rises only while spi_sclk is low, as the interface requires
    real release_ns;
    integer known;

    initial begin
        for (index = 0; index < CONTROLS; index = index + 1) begin
            reset_unknown[index] = 0;
            run_unknown[index] = 0;
        end
        if (!$value$plusargs("core_clk=%f", core_ns) || !$value$plusargs("pix_clk=%f", pix_ns) ||
            !$value$plusargs("rpt_clk=%f", rpt_ns) || !$value$plusargs("spi_sclk=%f", spi_ns)) begin
            $display("xreset: error, a clock period plusarg is missing");
            $finish(0);
        end
        $display("xreset: clocks core_clk %0.3f pix_clk %0.3f rpt_clk %0.3f spi_sclk %0.3f ns",
                 core_ns, pix_ns, rpt_ns, spi_ns);

        repeat (RESET_SKIP) @(posedge core_clk);
        window = IN_RESET;
        #(RESET_NS - $realtime);
        if (spi_sclk)
            @(negedge spi_sclk);
        #1.0;
        window = 0;
        rst_n = 1'b1;
        release_ns = $realtime;
        $display("xreset: rst_n low from 0.000 to %0.3f ns", release_ns);

        #(SETTLE_NS);
        window = RUNNING;
        repeat (RUN_CYCLES) @(posedge core_clk);
        window = 0;

        known = 0;
        for (index = 0; index < CONTROLS; index = index + 1) begin
            $display("xreset: %0s unknown in %0d of %0d samples during reset, %0d of %0d after release",
                     control_name(index), reset_unknown[index], reset_samples,
                     run_unknown[index], run_samples);
            if (reset_unknown[index] == 0)
                known = known + 1;
        end
        $display("xreset: %0d of %0d control outputs known during reset", known, CONTROLS);
        $display("xreset: done at %0.3f ns", $realtime);
        $finish(0);
    end

endmodule
