// ============================================================================
// corr_score.sv  Scores of two correlator columns, one after the other
// ============================================================================

module corr_score (
    input  logic        clk,
    input  logic        test_mode,

    // Step control, shared by all units
    input  logic        post_enable,
    input  logic [2:0]  post_op,
    input  logic        post_second,
    input  logic        post_keep,
    input  logic [15:0] template_sum,

    // Pass sums of the two columns
    input  logic [15:0] first_i,
    input  logic [23:0] first_ii,
    input  logic [23:0] first_ti,
    input  logic [15:0] second_i,
    input  logic [23:0] second_ii,
    input  logic [23:0] second_ti,

    // Scores as magnitude, sign and zero flag
    output logic [22:0] first_magnitude,
    output logic        first_negative,
    output logic        first_zero,
    output logic [22:0] second_magnitude,
    output logic        second_negative,
    output logic        second_zero
);

    localparam logic [2:0] OP_INIT   = 3'd0;
    localparam logic [2:0] OP_MUL_SI = 3'd1;
    localparam logic [2:0] OP_DEN_I  = 3'd2;
    localparam logic [2:0] OP_MUL_ST = 3'd3;
    localparam logic [2:0] OP_NUM    = 3'd4;
    localparam logic [2:0] OP_ABS    = 3'd5;
    localparam logic [2:0] OP_MUL_N  = 3'd6;
    localparam logic [2:0] OP_DIV    = 3'd7;

    logic post_clk;

    clock_gate u_post_gate (
        .clk       (clk),
        .enable    (post_enable),
        .test_mode (test_mode),
        .gclk      (post_clk)
    );

    logic [15:0] sum_i;
    logic [23:0] sum_ii;
    logic [23:0] sum_ti;

    assign sum_i  = post_second ? second_i  : first_i;
    assign sum_ii = post_second ? second_ii : first_ii;
    assign sum_ti = post_second ? second_ti : first_ti;

    // ------------------------------------------------------------------------
    // Shift-add products and restoring divide
    // ------------------------------------------------------------------------
    // With |num| <= sqrt(denT denI) < 2^30, |n| < 2^22, dI < 2^22 and the
    // score is below 2^23, so 24-bit arithmetic is exact. product_q holds the
    // multiplier in bits [22:0]. A 16-step product x ends at bits [38:7] and
    // the 22-step n * n at [45:1], so it is divided by 2 dI. The divide keeps
    // the remainder in [45:23] and shifts the quotient into [22:0].
    logic [45:0] product_q;
    logic [21:0] root_q;
    logic [21:0] den_i_q;
    logic        negative_q;
    logic        zero_q;

    logic [23:0] add_a;
    logic [23:0] add_b;
    logic        add_carry;
    logic [23:0] add_sum;
    logic        rounded_down;
    logic        quotient_bit;

    // num >>> 8 and denI >> 8 subtract ceil(x / 256)
    assign rounded_down = (product_q[14:7] == 8'd0);

    always_comb begin
        add_a     = {1'b0, product_q[45:23]};
        add_b     = 24'd0;
        add_carry = 1'b0;
        case (post_op)
            OP_MUL_SI: begin
                add_b = product_q[0] ? {8'd0, sum_i} : 24'd0;
            end
            OP_MUL_ST: begin
                add_b = product_q[0] ? {8'd0, template_sum} : 24'd0;
            end
            OP_MUL_N: begin
                add_b = product_q[0] ? {2'd0, root_q} : 24'd0;
            end
            OP_DEN_I: begin
                add_a     = sum_ii;
                add_b     = ~product_q[38:15];
                add_carry = rounded_down;
            end
            OP_NUM: begin
                add_a     = sum_ti;
                add_b     = ~product_q[38:15];
                add_carry = rounded_down;
            end
            OP_ABS: begin
                add_a     = 24'd0;
                add_b     = negative_q ? ~{2'd0, root_q} : {2'd0, root_q};
                add_carry = negative_q;
            end
            OP_DIV: begin
                add_a     = {product_q[45:23], product_q[22]};
                add_b     = ~{1'b0, den_i_q, 1'b0};
                add_carry = 1'b1;
            end
            default: begin
                add_b = 24'd0;
            end
        endcase
    end

    assign add_sum      = add_a + add_b + 24'(add_carry);
    assign quotient_bit = ~add_sum[23];

    // OP_NUM takes the shift step as well, because OP_ABS reloads the product
    always_ff @(posedge post_clk) begin
        case (post_op)
            OP_INIT, OP_DEN_I: begin
                product_q <= {30'd0, sum_i};
            end
            OP_ABS: begin
                product_q <= {24'd0, add_sum[21:0]};
            end
            OP_DIV: begin
                if (quotient_bit) begin
                    product_q <= {add_sum[22:0], product_q[21:0], 1'b1};
                end else begin
                    product_q <= {product_q[44:0], 1'b0};
                end
            end
            default: begin
                product_q <= {add_sum, product_q[22:1]};
            end
        endcase
    end

    always_ff @(posedge post_clk) begin
        if (post_op == OP_DEN_I) begin
            den_i_q <= add_sum[21:0];
        end
        if (post_op == OP_NUM) begin
            negative_q <= add_sum[23];
            zero_q     <= (den_i_q == 22'd0);
        end
        if (post_op == OP_NUM || post_op == OP_ABS) begin
            root_q <= add_sum[21:0];
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    always_ff @(posedge post_clk) begin
        if (post_keep) begin
            first_magnitude <= product_q[22:0];
            first_negative  <= negative_q;
            first_zero      <= zero_q;
        end
    end

    assign second_magnitude = product_q[22:0];
    assign second_negative  = negative_q;
    assign second_zero      = zero_q;

endmodule
