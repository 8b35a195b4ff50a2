// ============================================================================
// corr_column.sv  One correlator column: MAC and score
// ============================================================================

module corr_column (
    input  logic        clk,
    input  logic        test_mode,

    // Multiply-accumulate
    input  logic        mac_enable,
    input  logic [7:0]  pixel_even,
    input  logic [7:0]  pixel_odd,
    input  logic        select_odd,
    input  logic [7:0]  template_pixel,
    input  logic        mac_first,
    input  logic        mac_last,

    // Score
    input  logic        post_enable,
    input  logic [2:0]  post_op,
    input  logic [15:0] template_sum,
    output logic [23:0] score_magnitude,
    output logic        score_negative,
    output logic        score_zero
);

    localparam logic [2:0] OP_INIT   = 3'd0;
    localparam logic [2:0] OP_MUL_SI = 3'd1;
    localparam logic [2:0] OP_DEN_I  = 3'd2;
    localparam logic [2:0] OP_MUL_ST = 3'd3;
    localparam logic [2:0] OP_NUM    = 3'd4;
    localparam logic [2:0] OP_ABS    = 3'd5;
    localparam logic [2:0] OP_MUL_N  = 3'd6;
    localparam logic [2:0] OP_DIV    = 3'd7;

    logic mac_clk;
    logic handoff_clk;
    logic post_clk;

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

    clock_gate u_post_gate (
        .clk       (clk),
        .enable    (post_enable),
        .test_mode (test_mode),
        .gclk      (post_clk)
    );

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    logic [7:0]  pixel;
    logic [7:0]  pixel_q;
    logic [15:0] product_ti_q;
    logic [15:0] product_ii_q;

    assign pixel = select_odd ? pixel_odd : pixel_even;

    always_ff @(posedge mac_clk) begin
        pixel_q      <= pixel;
        product_ti_q <= template_pixel * pixel;
        product_ii_q <= pixel * pixel;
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
    logic [15:0] pass_i_q;
    logic [23:0] pass_ii_q;
    logic [23:0] pass_ti_q;

    always_ff @(posedge handoff_clk) begin
        pass_i_q  <= sum_i;
        pass_ii_q <= sum_ii;
        pass_ti_q <= sum_ti;
    end

    // ------------------------------------------------------------------------
    // Score: three shift-add products and a restoring divide
    // ------------------------------------------------------------------------
    // product_q holds the multiplier in its low half and the product when the
    // 24 steps are done; in the divide it holds the remainder above the
    // dividend, into which the quotient bits shift.
    logic [47:0] product_q;
    logic [23:0] root_q;
    logic [23:0] den_i_q;
    logic        negative_q;
    logic        zero_q;

    logic [24:0] add_a;
    logic [24:0] add_b;
    logic        add_carry;
    logic [24:0] add_sum;
    logic        rounded_down;
    logic        quotient_bit;

    // num >>> 8 and denI >> 8 subtract ceil(x / 256) of a 32-bit product x
    assign rounded_down = (product_q[7:0] == 8'd0);

    always_comb begin
        add_a     = {1'b0, product_q[47:24]};
        add_b     = 25'd0;
        add_carry = 1'b0;
        case (post_op)
            OP_MUL_SI: begin
                add_b = product_q[0] ? {9'd0, pass_i_q} : 25'd0;
            end
            OP_MUL_ST: begin
                add_b = product_q[0] ? {9'd0, template_sum} : 25'd0;
            end
            OP_MUL_N: begin
                add_b = product_q[0] ? {1'b0, root_q} : 25'd0;
            end
            OP_DEN_I: begin
                add_a     = {1'b0, pass_ii_q};
                add_b     = ~{1'b0, product_q[31:8]};
                add_carry = rounded_down;
            end
            OP_NUM: begin
                add_a     = {1'b0, pass_ti_q};
                add_b     = ~{1'b0, product_q[31:8]};
                add_carry = rounded_down;
            end
            OP_ABS: begin
                add_a     = 25'd0;
                add_b     = negative_q ? ~{1'b0, root_q} : {1'b0, root_q};
                add_carry = negative_q;
            end
            OP_DIV: begin
                add_a     = {product_q[47:24], product_q[23]};
                add_b     = ~{1'b0, den_i_q};
                add_carry = 1'b1;
            end
            default: begin
                add_b = 25'd0;
            end
        endcase
    end

    assign add_sum      = add_a + add_b + 25'(add_carry);
    assign quotient_bit = ~add_sum[24];

    // The sums of OP_DEN_I and OP_NUM go elsewhere; product_q takes the
    // shift step there as well, because the next step reloads it.
    always_ff @(posedge post_clk) begin
        case (post_op)
            OP_INIT: begin
                product_q <= {32'd0, pass_i_q};
            end
            OP_ABS: begin
                product_q <= {24'd0, add_sum[23:0]};
            end
            OP_DIV: begin
                if (quotient_bit) begin
                    product_q <= {add_sum[23:0], product_q[22:0], 1'b1};
                end else begin
                    product_q <= {product_q[46:0], 1'b0};
                end
            end
            default: begin
                product_q <= {add_sum, product_q[23:1]};
            end
        endcase
    end

    always_ff @(posedge post_clk) begin
        if (post_op == OP_INIT) begin
            zero_q <= (den_i_q == 24'd0);
        end
        if (post_op == OP_DEN_I) begin
            den_i_q <= add_sum[23:0];
        end
        if (post_op == OP_NUM) begin
            negative_q <= add_sum[24];
        end
        if (post_op == OP_NUM || post_op == OP_ABS) begin
            root_q <= add_sum[23:0];
        end
    end

    assign score_magnitude = product_q[23:0];
    assign score_negative  = negative_q;
    assign score_zero      = zero_q;

endmodule
