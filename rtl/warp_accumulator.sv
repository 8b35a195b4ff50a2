// ============================================================================
// warp_accumulator.sv  Incremental evaluation of one homography row
// ============================================================================

module warp_accumulator (
    input  logic               clk,
    input  logic               rst_n,

    input  logic signed [31:0] coef_column,
    input  logic signed [31:0] coef_row,
    input  logic signed [31:0] coef_offset,

    input  logic               init,
    input  logic               doubling_next,
    input  logic               add_next,
    input  logic [1:0]         select_next,

    output logic        [42:0] value
);

    localparam logic [1:0] SELECT_COLUMN = 2'd0;
    localparam logic [1:0] SELECT_ROW    = 2'd1;
    localparam logic [1:0] SELECT_OFFSET = 2'd2;
    localparam logic [1:0] SELECT_RETURN = 2'd3;

    // ------------------------------------------------------------------------
    // Operand controls
    // ------------------------------------------------------------------------
    // Registered one-hot a cycle ahead, so that each drives its 43 operand
    // bits straight from a flop.
    logic doubling;
    logic use_column;
    logic use_row;
    logic use_offset;
    logic use_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            doubling   <= 1'b0;
            use_column <= 1'b0;
            use_row    <= 1'b0;
            use_offset <= 1'b0;
            use_return <= 1'b0;
        end else begin
            doubling   <= doubling_next;
            use_column <= add_next && (select_next == SELECT_COLUMN);
            use_row    <= add_next && (select_next == SELECT_ROW);
            use_offset <= add_next && (select_next == SELECT_OFFSET);
            use_return <= add_next && (select_next == SELECT_RETURN);
        end
    end

    // ------------------------------------------------------------------------
    // Adder
    // ------------------------------------------------------------------------
    // Going back 16 columns adds the complement of 16 H with a carry-in, which
    // rides on an extra low bit so that the subtraction stays one adder. A
    // cycle without an operand loads the value back unchanged.
    logic [42:0] operand_a;
    logic [42:0] operand_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        operand_a = doubling ? {value[41:0], 1'b0} : value;
        operand_b = ({43{use_column}} & 43'(coef_column))
                  | ({43{use_row}} & 43'(coef_row))
                  | ({43{use_offset}} & 43'(coef_offset))
                  | ({43{use_return}} & ~{{7{coef_column[31]}}, coef_column, 4'b0000});
    end

    assign sum = {operand_a, 1'b1} + {operand_b, use_return};

    always_ff @(posedge clk) begin
        if (init) begin
            value <= '0;
        end else begin
            value <= sum[43:1];
        end
    end

endmodule
