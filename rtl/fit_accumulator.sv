// ============================================================================
// fit_accumulator.sv  Weighted fit sums and report packet
// ============================================================================

module fit_accumulator
    import pipestone_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clear,

    input  logic [15:0]       scale,

    input  logic              fit_valid,
    output logic              fit_ready,
    input  logic [2:0]        fit_status,
    input  logic signed [8:0] fit_ex,
    input  logic signed [8:0] fit_ey,
    input  logic [15:0]       fit_weight,
    input  logic [7:0]        fit_corner_x,
    input  logic [7:0]        fit_corner_y,

    input  logic              pair_start,
    input  logic              pair_last,
    input  logic [15:0]       pair_count,
    input  logic [15:0]       prev_frame,
    input  logic [15:0]       cur_frame,

    output logic              fifo_wr_en,
    output logic [15:0]       fifo_wr_data,
    input  logic              fifo_full,

    output logic              packet_busy,
    output logic              packet_done
);

    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        LOAD,
        MULTIPLY,
        STORE,
        RING,
        PACKET
    } state_t;

    localparam int LAST_OP     = 11;
    localparam int FIRST_SUM   = 5;
    localparam int LAST_STEP   = 19;
    localparam int CHECK_WORD  = PACKET_WORDS - 1;

    state_t             state_q;
    logic [3:0]         op_q;
    logic [4:0]         step_q;
    logic [2:0]         rotate_q;
    logic [7:0]         accepted_q;
    logic [7:0]         others_q;

    // Site operands
    logic [15:0]        weight_q;
    logic signed [8:0]  ex_q;
    logic signed [8:0]  ey_q;
    logic [8:0]         x_q;
    logic [8:0]         y_q;

    // Partial terms: w * A, X * ey - Y * ex, X * X + Y * Y
    logic [31:0]        weight_scale_q;
    logic signed [19:0] moment_q;
    logic signed [19:0] radius_q;

    // Shift-add multiplier: product register holds {partial, multiplier}
    logic signed [53:0] product_q;
    logic [31:0]        multiplicand;
    logic signed [19:0] multiplier;
    logic signed [33:0] preload;
    logic               subtract;
    logic               negate;
    logic [33:0]        addend;
    logic signed [33:0] partial_sum;

    // Sums S0 to S6, rotated so that the sum in use is always at index 0
    logic [63:0]        sum_q [7];
    logic [63:0]        ring_in;
    logic               rotate;
    logic               ring_add;
    logic [32:0]        low_sum;
    logic [31:0]        high_sum;
    logic               carry_q;

    // Packet
    logic [5:0]         word_q;
    logic [1:0]         part_q;
    logic [15:0]        check_q;
    logic [15:0]        word;
    logic               send;

    // ------------------------------------------------------------------------
    // Operation table
    // ------------------------------------------------------------------------
    always_comb begin
        multiplicand = {16'd0, weight_q};
        multiplier   = 20'sd0;
        preload      = 34'sd0;
        subtract     = 1'b0;
        case (op_q)
            4'd0: begin
                multiplier = $signed({4'd0, scale});
            end
            4'd1: begin
                multiplicand = {23'd0, x_q};
                multiplier   = 20'(ey_q);
            end
            4'd2: begin
                multiplicand = {23'd0, y_q};
                multiplier   = 20'(ex_q);
                preload      = 34'(moment_q);
                subtract     = 1'b1;
            end
            4'd3: begin
                multiplicand = {23'd0, x_q};
                multiplier   = $signed({11'd0, x_q});
            end
            4'd4: begin
                multiplicand = {23'd0, y_q};
                multiplier   = $signed({11'd0, y_q});
                preload      = 34'(radius_q);
            end
            4'd5: begin
                multiplier = 20'sd1;
            end
            4'd6: begin
                multiplicand = weight_scale_q;
                multiplier   = 20'(ex_q);
            end
            4'd7: begin
                multiplicand = weight_scale_q;
                multiplier   = 20'(ey_q);
            end
            4'd8: begin
                multiplier = $signed({11'd0, x_q});
            end
            4'd9: begin
                multiplier = $signed({11'd0, y_q});
            end
            4'd10: begin
                multiplicand = weight_scale_q;
                multiplier   = moment_q;
            end
            default: begin
                multiplier = radius_q;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Multiplier step
    // ------------------------------------------------------------------------
    // The top multiplier bit has negative weight, so the last step subtracts.
    assign negate      = subtract ^ (step_q == 5'(LAST_STEP));
    assign addend      = {2'd0, multiplicand} ^ {34{negate}};
    assign partial_sum = product_q[53:20] + (product_q[0] ? $signed(addend + 34'(negate)) : 34'sd0);

    always_ff @(posedge clk) begin
        case (state_q)
            LOAD: begin
                product_q <= {preload, multiplier};
            end
            MULTIPLY: begin
                product_q <= {partial_sum[33], partial_sum, product_q[19:1]};
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (state_q == STORE) begin
            case (op_q)
                4'd0: begin
                    weight_scale_q <= product_q[31:0];
                end
                4'd1, 4'd2: begin
                    moment_q <= product_q[19:0];
                end
                4'd3, 4'd4: begin
                    radius_q <= product_q[19:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sum ring
    // ------------------------------------------------------------------------
    // The 64-bit add takes two cycles: the low half is added in place at
    // STORE, and the high half with its carry at RING on the way round.
    assign ring_add  = (op_q >= 4'(FIRST_SUM));
    assign low_sum   = {1'b0, sum_q[0][31:0]} + {1'b0, product_q[31:0]};
    assign high_sum  = sum_q[0][63:32] + 32'($signed(product_q[53:32])) + {31'd0, carry_q};
    assign ring_in   = (state_q == CLEAR) ? 64'd0
                     : (state_q == RING) ? {high_sum, sum_q[0][31:0]}
                     : sum_q[0];
    assign rotate    = (state_q == CLEAR) | (state_q == RING)
                     | (send & (word_q >= 6'd5) & (part_q == 2'd3));

    always_ff @(posedge clk) begin
        if (rotate) begin
            for (int j = 0; j < 6; j++) begin
                sum_q[j] <= sum_q[j+1];
            end
            sum_q[6] <= ring_in;
        end else if ((state_q == STORE) & ring_add) begin
            sum_q[0][31:0] <= low_sum[31:0];
            carry_q        <= low_sum[32];
        end
    end

    // ------------------------------------------------------------------------
    // Site operands
    // ------------------------------------------------------------------------
    assign fit_ready = (state_q == IDLE) & ~packet_busy;

    always_ff @(posedge clk) begin
        if (fit_valid & fit_ready) begin
            weight_q <= fit_weight;
            ex_q     <= fit_ex;
            ey_q     <= fit_ey;
            x_q      <= {1'b0, fit_corner_x} + 9'd8;
            y_q      <= {1'b0, fit_corner_y} + 9'd8;
        end
    end

    // ------------------------------------------------------------------------
    // Packet words
    // ------------------------------------------------------------------------
    // pair_count, prev_frame and cur_frame are held by the sequencer until
    // packet_done, so they are read directly.
    always_comb begin
        case (part_q)
            2'd0:    word = sum_q[0][63:48];
            2'd1:    word = sum_q[0][47:32];
            2'd2:    word = sum_q[0][31:16];
            default: word = sum_q[0][15:0];
        endcase
        case (word_q)
            6'd0:             word = PACKET_HEADER;
            6'd1:             word = pair_count;
            6'd2:             word = prev_frame;
            6'd3:             word = cur_frame;
            6'd4:             word = {accepted_q, others_q};
            6'(CHECK_WORD):   word = check_q;
            default: begin
            end
        endcase
    end

    // The FIFO full flag counts a write one cycle after it, so words go out
    // every other cycle at most.
    assign send = (state_q == PACKET) & ~fifo_full & ~fifo_wr_en;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= IDLE;
            op_q         <= '0;
            step_q       <= '0;
            rotate_q     <= '0;
            accepted_q   <= '0;
            others_q     <= '0;
            word_q       <= '0;
            part_q       <= '0;
            check_q      <= '0;
            fifo_wr_en   <= 1'b0;
            fifo_wr_data <= '0;
            packet_busy  <= 1'b0;
            packet_done  <= 1'b0;
        end else if (clear) begin
            state_q     <= IDLE;
            fifo_wr_en  <= 1'b0;
            packet_busy <= 1'b0;
            packet_done <= 1'b0;
        end else begin
            fifo_wr_en  <= 1'b0;
            packet_done <= 1'b0;

            if (pair_last) begin
                packet_busy <= 1'b1;
            end

            case (state_q)
                IDLE: begin
                    if (pair_start) begin
                        state_q    <= CLEAR;
                        rotate_q   <= '0;
                        accepted_q <= '0;
                        others_q   <= '0;
                    end else if (packet_busy) begin
                        state_q <= PACKET;
                        word_q  <= '0;
                        part_q  <= '0;
                        check_q <= '0;
                    end else if (fit_valid) begin
                        if (fit_status == STATUS_ACCEPTED) begin
                            accepted_q <= accepted_q + 8'd1;
                            state_q    <= LOAD;
                            op_q       <= '0;
                        end else if (fit_status != STATUS_DISABLED) begin
                            others_q <= others_q + 8'd1;
                        end
                    end
                end

                CLEAR: begin
                    rotate_q <= rotate_q + 3'd1;
                    if (rotate_q == 3'd6) begin
                        state_q <= IDLE;
                    end
                end

                LOAD: begin
                    state_q <= MULTIPLY;
                    step_q  <= '0;
                end

                MULTIPLY: begin
                    step_q <= step_q + 5'd1;
                    if (step_q == 5'(LAST_STEP)) begin
                        state_q <= STORE;
                    end
                end

                STORE: begin
                    if (ring_add) begin
                        state_q <= RING;
                    end else begin
                        op_q    <= op_q + 4'd1;
                        state_q <= LOAD;
                    end
                end

                RING: begin
                    op_q <= op_q + 4'd1;
                    if (op_q == 4'(LAST_OP)) begin
                        state_q <= IDLE;
                    end else begin
                        state_q <= LOAD;
                    end
                end

                PACKET: begin
                    if (send) begin
                        fifo_wr_en   <= 1'b1;
                        fifo_wr_data <= word;
                        check_q      <= check_q ^ word;
                        word_q       <= word_q + 6'd1;
                        if (word_q >= 6'd5) begin
                            part_q <= part_q + 2'd1;
                        end
                        if (word_q == 6'(CHECK_WORD)) begin
                            state_q     <= IDLE;
                            packet_busy <= 1'b0;
                            packet_done <= 1'b1;
                        end
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

endmodule
