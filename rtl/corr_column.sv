// ============================================================================
// corr_column.sv  One correlator column: MAC and pass sums
// ============================================================================

module corr_column (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        mac_enable,
    input  logic [7:0]  pixel_even,
    input  logic [7:0]  pixel_odd,
    input  logic        select_odd,
    input  logic [7:0]  template_pixel,
    input  logic        mac_first,
    input  logic        mac_last,
    output logic [15:0] pass_i,
    output logic [23:0] pass_ii,
    output logic [23:0] pass_ti
);

    logic mac_clk;
    logic handoff_clk;

    clock_gate u_mac_gate (
        .clk       (clk),
        .enable    (mac_enable),
        .test_mode (test_mode),
        .gclk      (mac_clk)
    );

    clock_gate u_handoff_gate (
        .clk       (clk),
        .enable    (mac_last),
        .test_mode (test_mode),
        .gclk      (handoff_clk)
    );

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    logic [7:0]  pixel;
    logic [15:0] square;
    logic [7:0]  pixel_q;
    logic [15:0] product_ti_q;
    logic [15:0] product_ii_q;

    assign pixel = select_odd ? pixel_odd : pixel_even;

    // Squaring adds each bit once and each pair of bits once, doubled, which
    // takes about a third fewer cells than a general multiplier.
    always_comb begin
        square = 16'd0;
        for (int i = 0; i < 8; i++) begin
            if (pixel[i]) begin
                square = square + (((16'(pixel) >> (i + 1)) << (2 * i + 2)) | (16'd1 << (2 * i)));
            end
        end
    end

    always_ff @(posedge mac_clk) begin
        pixel_q      <= pixel;
        product_ti_q <= template_pixel * pixel;
        product_ii_q <= square;
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    // The first product of a pass replaces the sum, so the sums never need a
    // reset and a pass may follow a gap of idle cycles.
    logic [15:0] sum_i_q;
    logic [23:0] sum_ii_q;
    logic [23:0] sum_ti_q;
    logic [15:0] sum_i;
    logic [23:0] sum_ii;
    logic [23:0] sum_ti;

    assign sum_i  = (mac_first ? 16'd0 : sum_i_q)  + 16'(pixel_q);
    assign sum_ii = (mac_first ? 24'd0 : sum_ii_q) + 24'(product_ii_q);
    assign sum_ti = (mac_first ? 24'd0 : sum_ti_q) + 24'(product_ti_q);

    always_ff @(posedge mac_clk) begin
        sum_i_q  <= sum_i;
        sum_ii_q <= sum_ii;
        sum_ti_q <= sum_ti;
    end

    // Pass results, taken with the last product
    always_ff @(posedge handoff_clk) begin
        pass_i  <= sum_i;
        pass_ii <= sum_ii;
        pass_ti <= sum_ti;
    end

endmodule
