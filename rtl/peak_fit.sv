// ============================================================================
// peak_fit.sv  Peak search, weak and border reject, subpixel fit
// ============================================================================

module peak_fit
    import pipestone_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,

    input  logic [15:0]        threshold,
    input  logic [7:0]         pair_count,

    input  logic               pf_start,
    input  logic [5:0]         pf_site,
    input  logic [7:0]         pf_corner_x,
    input  logic [7:0]         pf_corner_y,
    input  logic [2:0]         pf_status,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [32:0]        pf_den_t,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic               pf_score_valid,
    input  logic [7:0]         pf_score_index,
    input  logic signed [24:0] pf_score,
    input  logic               pf_end,
    output logic               pf_busy,

    output logic               rec_wr_en,
    output logic [5:0]         rec_wr_addr,
    output logic [63:0]        rec_wr_data,

    output logic               fit_valid,
    input  logic               fit_ready,
    output logic [2:0]         fit_status,
    output logic signed [8:0]  fit_ex,
    output logic signed [8:0]  fit_ey,
    output logic [15:0]        fit_weight,
    output logic [7:0]         fit_corner_x,
    output logic [7:0]         fit_corner_y,

    output logic               site_done,
    output logic               site_rejected,
    output logic               site_flagged
);

    typedef enum logic [2:0] {
        IDLE,
        STREAM,
        CHECK,
        SETUP,
        DIVIDE,
        WRITE,
        OFFER
    } state_t;

    state_t              state_q;
    logic [2:0]          status_q;
    logic                axis_q;
    logic [1:0]          step_q;
    logic [4:0]          multiply_count_q;

    // Score stream
    logic signed [24:0]  history_q [16];
    logic signed [24:0]  peak_q;
    logic [7:0]          peak_index_q;
    logic signed [24:0]  left_q;
    logic signed [24:0]  right_q;
    logic signed [24:0]  up_q;
    logic signed [24:0]  down_q;
    logic                new_peak;
    logic                right_hit;
    logic                down_hit;
    logic [7:0]          right_index;
    logic [8:0]          down_index;

    // Weak limit t * (denT >> 8)
    logic [40:0]         limit_q;
    logic [25:0]         limit_sum;
    logic                weak_peak;
    logic                border_peak;
    logic [8:0]          coarse_x;
    logic [8:0]          coarse_y;

    // Subpixel divider
    logic signed [24:0]  minus_score;
    logic signed [24:0]  plus_score;
    logic signed [25:0]  difference;
    logic signed [25:0]  difference_back;
    logic [25:0]         curvature;
    logic [28:0]         remainder_q;
    logic [28:0]         divisor_q;
    logic [2:0]          quotient_q;
    logic                negative_q;
    logic signed [29:0]  trial;
    logic [3:0]          quotient_next;
    logic signed [8:0]   fraction;
    logic signed [8:0]   coarse;

    logic signed [8:0]   ex_q;
    logic signed [8:0]   ey_q;

    // ------------------------------------------------------------------------
    // Peak and neighbours
    // ------------------------------------------------------------------------
    assign right_index = peak_index_q + 8'd1;
    assign down_index  = {1'b0, peak_index_q} + 9'd16;
    assign new_peak    = pf_score_valid & ((pf_score_index == 8'd0) | (pf_score > peak_q));
    assign right_hit   = pf_score_valid & (pf_score_index == right_index);
    assign down_hit    = pf_score_valid & ({1'b0, pf_score_index} == down_index);

    // The previous sixteen scores give the left and upper neighbours of a new peak.
    always_ff @(posedge clk) begin
        if (pf_score_valid) begin
            history_q[0] <= pf_score;
            for (int i = 1; i < 16; i++) begin
                history_q[i] <= history_q[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pf_start) begin
            peak_q       <= '0;
            peak_index_q <= '0;
        end else if (new_peak) begin
            peak_q       <= pf_score;
            peak_index_q <= pf_score_index;
            left_q       <= history_q[0];
            up_q         <= history_q[15];
        end else begin
            if (right_hit) begin
                right_q <= pf_score;
            end
            if (down_hit) begin
                down_q <= pf_score;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Weak limit, one multiplier bit per cycle
    // ------------------------------------------------------------------------
    assign limit_sum = {1'b0, limit_q[40:16]} + (limit_q[0] ? {1'b0, pf_den_t[32:8]} : 26'd0);

    always_ff @(posedge clk) begin
        if (pf_start) begin
            limit_q <= {25'd0, threshold};
        end else if (multiply_count_q != 5'd0) begin
            limit_q <= {limit_sum, limit_q[15:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------
    assign weak_peak   = peak_q[24] | ({1'b0, peak_q[23:0], 16'd0} < limit_q);
    assign border_peak = (peak_index_q[3:0] == 4'd0) | (peak_index_q[3:0] == 4'd15)
                       | (peak_index_q[7:4] == 4'd0) | (peak_index_q[7:4] == 4'd15);
    assign coarse_x    = {~peak_index_q[3], ~peak_index_q[3], peak_index_q[2:0], 4'd0};
    assign coarse_y    = {~peak_index_q[7], ~peak_index_q[7], peak_index_q[6:4], 4'd0};

    // ------------------------------------------------------------------------
    // Subpixel fit
    // ------------------------------------------------------------------------
    // The peak is strictly above every earlier score, so the curvature is
    // always positive and the quotient is at most 8.
    assign minus_score     = axis_q ? up_q : left_q;
    assign plus_score      = axis_q ? down_q : right_q;
    assign difference      = 26'(plus_score) - 26'(minus_score);
    assign difference_back = 26'(minus_score) - 26'(plus_score);
    assign curvature       = 26'(peak_q) + 26'(peak_q) - 26'(minus_score) - 26'(plus_score);

    assign trial         = $signed({1'b0, remainder_q}) - $signed({1'b0, divisor_q});
    assign quotient_next = {quotient_q, ~trial[29]};
    assign fraction      = negative_q ? -$signed({5'd0, quotient_next}) : $signed({5'd0, quotient_next});
    assign coarse        = axis_q ? ey_q : ex_q;

    always_ff @(posedge clk) begin
        case (state_q)
            SETUP: begin
                negative_q  <= difference[25];
                remainder_q <= {(difference[25] ? difference_back[25:0] : difference[25:0]), 3'd0};
                divisor_q   <= {curvature, 3'd0};
                quotient_q  <= '0;
            end
            DIVIDE: begin
                if (!trial[29]) begin
                    remainder_q <= trial[28:0];
                end
                divisor_q  <= {1'b0, divisor_q[28:1]};
                quotient_q <= quotient_next[2:0];
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q          <= IDLE;
            status_q         <= STATUS_ACCEPTED;
            axis_q           <= 1'b0;
            step_q           <= '0;
            multiply_count_q <= '0;
            ex_q             <= '0;
            ey_q             <= '0;
            pf_busy          <= 1'b0;
            rec_wr_en        <= 1'b0;
            fit_valid        <= 1'b0;
            site_done        <= 1'b0;
            site_rejected    <= 1'b0;
            site_flagged     <= 1'b0;
        end else if (clear) begin
            state_q          <= IDLE;
            multiply_count_q <= '0;
            pf_busy          <= 1'b0;
            rec_wr_en        <= 1'b0;
            fit_valid        <= 1'b0;
            site_done        <= 1'b0;
            site_rejected    <= 1'b0;
            site_flagged     <= 1'b0;
        end else begin
            rec_wr_en     <= 1'b0;
            site_done     <= 1'b0;
            site_rejected <= 1'b0;
            site_flagged  <= 1'b0;

            if (multiply_count_q != 5'd0) begin
                multiply_count_q <= multiply_count_q - 5'd1;
            end

            case (state_q)
                IDLE: begin
                    if (pf_start) begin
                        state_q          <= STREAM;
                        status_q         <= pf_status;
                        multiply_count_q <= 5'd16;
                        ex_q             <= '0;
                        ey_q             <= '0;
                        pf_busy          <= 1'b1;
                    end
                end

                STREAM: begin
                    if (pf_end) begin
                        if (status_q == STATUS_ACCEPTED) begin
                            state_q <= CHECK;
                        end else begin
                            state_q   <= WRITE;
                            rec_wr_en <= 1'b1;
                        end
                    end
                end

                CHECK: begin
                    ex_q <= coarse_x;
                    ey_q <= coarse_y;
                    if (weak_peak) begin
                        status_q  <= STATUS_WEAK;
                        state_q   <= WRITE;
                        rec_wr_en <= 1'b1;
                    end else if (border_peak) begin
                        status_q  <= STATUS_BORDER;
                        state_q   <= WRITE;
                        rec_wr_en <= 1'b1;
                    end else begin
                        state_q <= SETUP;
                        axis_q  <= 1'b0;
                    end
                end

                SETUP: begin
                    state_q <= DIVIDE;
                    step_q  <= '0;
                end

                DIVIDE: begin
                    step_q <= step_q + 2'd1;
                    if (step_q == 2'd3) begin
                        if (axis_q) begin
                            ey_q      <= coarse + fraction;
                            state_q   <= WRITE;
                            rec_wr_en <= 1'b1;
                        end else begin
                            ex_q    <= coarse + fraction;
                            axis_q  <= 1'b1;
                            state_q <= SETUP;
                        end
                    end
                end

                WRITE: begin
                    state_q   <= OFFER;
                    fit_valid <= 1'b1;
                end

                OFFER: begin
                    if (fit_ready) begin
                        state_q       <= IDLE;
                        fit_valid     <= 1'b0;
                        pf_busy       <= 1'b0;
                        site_done     <= 1'b1;
                        site_rejected <= (status_q == STATUS_WEAK) | (status_q == STATUS_BORDER);
                        site_flagged  <= (status_q[2] | (status_q == STATUS_FRAME)) & (status_q != STATUS_DISABLED);
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Record and fit outputs
    // ------------------------------------------------------------------------
    // Site, corner and status stay held by the correlator until its next
    // pf_start, which cannot come before pf_busy falls.
    assign rec_wr_addr  = pf_site;
    assign rec_wr_data  = {status_q, pair_count, ey_q, ex_q, peak_q, pf_site, 4'd0};
    assign fit_status   = status_q;
    assign fit_ex       = ex_q;
    assign fit_ey       = ey_q;
    assign fit_weight   = peak_q[23:8];
    assign fit_corner_x = pf_corner_x;
    assign fit_corner_y = pf_corner_y;

endmodule
