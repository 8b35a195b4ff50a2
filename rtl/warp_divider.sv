// ============================================================================
// warp_divider.sv  Restoring divide floor(16 N / D) with range bit
// ============================================================================

module warp_divider (
    input  logic        clk,

    input  logic        load,
    input  logic [42:0] numerator,
    input  logic [41:0] divisor,

    output logic [11:0] quotient,
    output logic        overflow
);

    // The first of 13 steps compares N >> 8 with D. It succeeds exactly when
    // 16 N >= 4096 D, so that quotient bit marks a sample past the frame and
    // the remaining 12 bits are exact whenever it is clear. Steps run in
    // every cycle without a load, and the quotient is taken after step 13.
    logic [41:0] remainder;
    logic [12:0] shift;
    logic        negative;

    logic [42:0] partial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits;

    // ------------------------------------------------------------------------
    // Trial subtraction
    // ------------------------------------------------------------------------
    always_comb begin
        partial    = {remainder, shift[12]};
        difference = {1'b0, partial} - {2'b00, divisor};
        fits       = !difference[43];
    end

    // ------------------------------------------------------------------------
    // Remainder and quotient
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (load) begin
            remainder <= {9'd0, numerator[41:9]};
            shift     <= {numerator[8:0], 4'd0};
            negative  <= numerator[42];
        end else begin
            remainder <= fits ? difference[41:0] : partial[41:0];
            shift     <= {shift[11:0], fits};
        end
    end

    assign quotient = shift[11:0];
    assign overflow = negative || shift[12];

endmodule
