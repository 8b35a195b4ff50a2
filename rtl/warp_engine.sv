// ============================================================================
// warp_engine.sv  Homography warp of one template from the previous store
// ============================================================================

module warp_engine
    import pipestone_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    input  logic             start,
    // Site number, not needed by the warp
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]       site,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]       corner_x,
    input  logic [7:0]       corner_y,
    input  logic             half,
    input  logic [2:0]       status_in,
    input  logic [8:0][31:0] homography,
    input  logic [8:0]       prev_rows,

    output logic             busy,
    output logic             done,
    output logic [2:0]       status,
    output logic [15:0]      template_sum,
    output logic [23:0]      template_sqsum,

    output logic [3:0]       rd_en,
    output logic [3:0][10:0] rd_addr,
    input  logic [3:0][63:0] rd_data,

    output logic             tb_wr_en,
    output logic [7:0]       tb_wr_addr,
    output logic [15:0]      tb_wr_data
);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Every sample takes one slot of 16 cycles. Slot s divides sample s and
    // reads and blends sample s - 1, whose square runs on into slot s + 1.
    // Slots 256 and 257 only drain.
    typedef enum logic [1:0] {
        STATE_IDLE   = 2'd0,
        STATE_SETUP  = 2'd1,
        STATE_OFFSET = 2'd2,
        STATE_RUN    = 2'd3
    } state_t;

    localparam logic [3:0] PHASE_LOAD       = 4'd0;
    localparam logic [3:0] PHASE_RETURN     = 4'd1;
    localparam logic [3:0] PHASE_NEXT_ROW   = 4'd2;
    localparam logic [3:0] PHASE_SELECT     = 4'd2;
    localparam logic [3:0] PHASE_BLEND_X    = 4'd3;
    localparam logic [3:0] PHASE_ADD_X      = 4'd7;
    localparam logic [3:0] PHASE_BLEND_Y    = 4'd8;
    localparam logic [3:0] PHASE_ADD_Y      = 4'd12;
    localparam logic [3:0] PHASE_STORE      = 4'd13;
    localparam logic [3:0] PHASE_ISSUE      = 4'd14;
    localparam logic [3:0] PHASE_DEPTH_BACK = 4'd15;
    localparam logic [3:0] PHASE_SQ_LAST    = 4'd5;
    localparam logic [3:0] PHASE_FINISH     = 4'd6;

    localparam logic [1:0] SELECT_COLUMN    = 2'd0;
    localparam logic [1:0] SELECT_ROW       = 2'd1;
    localparam logic [1:0] SELECT_OFFSET    = 2'd2;
    localparam logic [1:0] SELECT_RETURN    = 2'd3;

    state_t      state;
    logic [3:0]  phase;
    logic [8:0]  slot;

    logic        accept;
    logic        bypass;
    logic        running;
    logic        sample_live;
    logic        issue;
    logic        flagged;
    logic [2:0]  flag_status;
    logic        finish_flag;
    logic        finish_last;

    assign accept      = (state == STATE_IDLE) && start && !clear && (status_in == STATUS_ACCEPTED);
    assign bypass      = (state == STATE_IDLE) && start && !clear && (status_in != STATUS_ACCEPTED);
    assign running     = (state == STATE_RUN);
    assign sample_live = running && !slot[8];
    assign issue       = sample_live && (phase == PHASE_ISSUE);
    assign finish_flag = issue && flagged;
    assign finish_last = running && (slot == 9'd257) && (phase == PHASE_FINISH);

    state_t      state_next;
    logic [3:0]  phase_next;
    logic [8:0]  slot_next;

    always_comb begin
        state_next = state;
        phase_next = phase + 4'd1;
        slot_next  = slot;
        case (state)
            STATE_IDLE: begin
                phase_next = '0;
                slot_next  = '0;
                if (accept) begin
                    state_next = STATE_SETUP;
                end
            end
            STATE_SETUP: begin
                if (phase == 4'd15) begin
                    state_next = STATE_OFFSET;
                end
            end
            STATE_OFFSET: begin
                phase_next = '0;
                state_next = STATE_RUN;
            end
            default: begin
                if (phase == 4'd15) begin
                    slot_next = slot + 9'd1;
                end
                if (finish_flag || finish_last) begin
                    state_next = STATE_IDLE;
                end
            end
        endcase
        if (clear) begin
            state_next = STATE_IDLE;
            phase_next = '0;
            slot_next  = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            phase <= '0;
            slot  <= '0;
        end else begin
            state <= state_next;
            phase <= phase_next;
            slot  <= slot_next;
        end
    end

    assign busy = (state != STATE_IDLE);

    // ------------------------------------------------------------------------
    // Site parameters
    // ------------------------------------------------------------------------
    logic [7:0] corner_x_q;
    logic [7:0] corner_y_q;
    logic       half_q;
    logic [8:0] prev_rows_q;

    always_ff @(posedge clk) begin
        if (accept) begin
            corner_x_q  <= corner_x;
            corner_y_q  <= corner_y;
            half_q      <= half;
            prev_rows_q <= prev_rows;
        end
    end

    // ------------------------------------------------------------------------
    // Homography rows
    // ------------------------------------------------------------------------
    // The first point is built MSB first from the corner bits, two cycles
    // per bit, then the offset is added. In a slot each row steps one column,
    // and at a row end goes back 16 columns and down one row. D steps after
    // the divide, so that the divisor holds through all 13 steps. The
    // controls are decoded from the next state, because each accumulator
    // registers them ahead of its operand select.
    logic [7:0]  corner_x_next;
    logic [7:0]  corner_y_next;
    logic [2:0]  corner_bit;
    logic        row_end_next;
    logic        row_start_next;

    logic        doubling_next;
    logic        point_add_next;
    logic [1:0]  point_select_next;
    logic        depth_add_next;
    logic [1:0]  depth_select_next;

    logic [42:0] point_x;
    logic [42:0] point_y;
    logic [42:0] point_d;

    assign corner_x_next  = accept ? corner_x : corner_x_q;
    assign corner_y_next  = accept ? corner_y : corner_y_q;
    assign corner_bit     = ~phase_next[3:1];
    assign row_end_next   = (slot_next[3:0] == 4'd15);
    assign row_start_next = (slot_next[3:0] == 4'd0) && (slot_next != 9'd0);

    always_comb begin
        doubling_next     = 1'b0;
        point_add_next    = 1'b0;
        point_select_next = SELECT_COLUMN;
        depth_add_next    = 1'b0;
        depth_select_next = SELECT_COLUMN;
        case (state_next)
            STATE_SETUP: begin
                doubling_next     = !phase_next[0];
                point_add_next    = phase_next[0] ? corner_y_next[corner_bit] : corner_x_next[corner_bit];
                point_select_next = phase_next[0] ? SELECT_ROW : SELECT_COLUMN;
                depth_add_next    = point_add_next;
                depth_select_next = point_select_next;
            end
            STATE_OFFSET: begin
                point_add_next    = 1'b1;
                point_select_next = SELECT_OFFSET;
                depth_add_next    = 1'b1;
                depth_select_next = SELECT_OFFSET;
            end
            STATE_RUN: begin
                case (phase_next)
                    PHASE_LOAD: begin
                        point_add_next    = 1'b1;
                        depth_add_next    = row_start_next;
                        depth_select_next = SELECT_ROW;
                    end
                    PHASE_RETURN: begin
                        point_add_next    = row_end_next;
                        point_select_next = SELECT_RETURN;
                    end
                    PHASE_NEXT_ROW: begin
                        point_add_next    = row_end_next;
                        point_select_next = SELECT_ROW;
                    end
                    PHASE_ISSUE: begin
                        depth_add_next    = 1'b1;
                    end
                    PHASE_DEPTH_BACK: begin
                        depth_add_next    = row_end_next;
                        depth_select_next = SELECT_RETURN;
                    end
                    default: begin
                    end
                endcase
            end
            default: begin
            end
        endcase
    end

    warp_accumulator u_point_x (
        .clk           (clk),
        .rst_n         (rst_n),
        .coef_column   (homography[0]),
        .coef_row      (homography[1]),
        .coef_offset   (homography[2]),
        .init          (accept),
        .doubling_next (doubling_next),
        .add_next      (point_add_next),
        .select_next   (point_select_next),
        .value         (point_x)
    );

    warp_accumulator u_point_y (
        .clk           (clk),
        .rst_n         (rst_n),
        .coef_column   (homography[3]),
        .coef_row      (homography[4]),
        .coef_offset   (homography[5]),
        .init          (accept),
        .doubling_next (doubling_next),
        .add_next      (point_add_next),
        .select_next   (point_select_next),
        .value         (point_y)
    );

    warp_accumulator u_point_d (
        .clk           (clk),
        .rst_n         (rst_n),
        .coef_column   (homography[6]),
        .coef_row      (homography[7]),
        .coef_offset   (homography[8]),
        .init          (accept),
        .doubling_next (doubling_next),
        .add_next      (depth_add_next),
        .select_next   (depth_select_next),
        .value         (point_d)
    );

    // ------------------------------------------------------------------------
    // Projective divide
    // ------------------------------------------------------------------------
    logic        divide_load;
    logic [11:0] quotient_x;
    logic [11:0] quotient_y;
    logic        overflow_x;
    logic        overflow_y;

    // Outside a run the dividers keep loading, which holds them quiet
    assign divide_load = !running || (phase == PHASE_LOAD);

    warp_divider u_divide_x (
        .clk       (clk),
        .load      (divide_load),
        .numerator (point_x),
        .divisor   (point_d[41:0]),
        .quotient  (quotient_x),
        .overflow  (overflow_x)
    );

    warp_divider u_divide_y (
        .clk       (clk),
        .load      (divide_load),
        .numerator (point_y),
        .divisor   (point_d[41:0]),
        .quotient  (quotient_y),
        .overflow  (overflow_y)
    );

    // ------------------------------------------------------------------------
    // Sample flags
    // ------------------------------------------------------------------------
    logic       divisor_bad;
    logic       outside;
    logic [8:0] row_below;
    logic       rows_short;

    assign divisor_bad = point_d[42] || (point_d == '0);
    assign outside     = overflow_x || overflow_y || (&quotient_x[11:4]) || (&quotient_y[11:4]);
    assign row_below   = {1'b0, quotient_y[11:4]} + 9'd1;
    assign rows_short  = !(row_below < prev_rows_q);
    assign flagged     = divisor_bad || outside || rows_short;

    always_comb begin
        if (divisor_bad) begin
            flag_status = STATUS_DENOMINATOR;
        end else if (outside) begin
            flag_status = STATUS_FRAME;
        end else begin
            flag_status = STATUS_ROWS;
        end
    end

    // ------------------------------------------------------------------------
    // Neighbourhood read
    // ------------------------------------------------------------------------
    // Rows y0 and y0 + 1 differ in parity, as do words x0 >> 3 and the one
    // after it, so each bank serves one of the four words.
    logic [6:0] row_half_even;
    logic [6:0] row_half_odd;
    logic [3:0] word_half_even;
    logic [3:0] word_half_odd;

    assign row_half_odd   = quotient_y[11:5];
    assign row_half_even  = quotient_y[11:5] + 7'(quotient_y[4]);
    assign word_half_odd  = quotient_x[11:8];
    assign word_half_even = quotient_x[11:8] + 4'(quotient_x[7]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= '0;
        end else if (clear) begin
            rd_en <= '0;
        end else begin
            rd_en <= {4{issue && !flagged}};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            rd_addr[0] <= {row_half_even, word_half_even};
            rd_addr[1] <= {row_half_even, word_half_odd};
            rd_addr[2] <= {row_half_odd, word_half_even};
            rd_addr[3] <= {row_half_odd, word_half_odd};
        end
    end

    // Sample fields for the blend
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic [2:0] lane;
    logic       word_odd;
    logic       row_odd;
    logic [7:0] sample_index;

    always_ff @(posedge clk) begin
        if (issue) begin
            frac_x       <= quotient_x[3:0];
            frac_y       <= quotient_y[3:0];
            lane         <= quotient_x[6:4];
            word_odd     <= quotient_x[7];
            row_odd      <= quotient_y[4];
            sample_index <= slot[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Pixel select at E4
    // ------------------------------------------------------------------------
    // The input register keeps only the four pixels. The select ahead of it
    // is a few mux levels on paths that otherwise carry wire alone. Each row
    // gives word x0 >> 3 and the first pixel of the next word, from which
    // pixels x0 and x0 + 1 are cut.
    logic [1:0][71:0] row_span;
    logic [1:0][15:0] row_window;

    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            if (word_odd) begin
                row_span[pair] = {rd_data[2 * pair][7:0], rd_data[2 * pair + 1]};
            end else begin
                row_span[pair] = {rd_data[2 * pair + 1][7:0], rd_data[2 * pair]};
            end
            row_window[pair] = 16'(row_span[pair] >> {lane, 3'b000});
        end
    end

    logic [7:0] pixel_00;
    logic [7:0] pixel_10;
    logic [7:0] pixel_01;
    logic [7:0] pixel_11;

    always_ff @(posedge clk) begin
        if (running && (phase == PHASE_SELECT)) begin
            {pixel_10, pixel_00} <= row_window[row_odd];
            {pixel_11, pixel_01} <= row_window[!row_odd];
        end
    end

    // ------------------------------------------------------------------------
    // Bilinear blend
    // ------------------------------------------------------------------------
    // (16 - f) a + f b + c is formed MSB first over the bits of f as the sum
    // of (f[k] ? b : a) << k, plus a once more, plus c. The rounding 128
    // enters as 16 in the first vertical step, which is then doubled 3 times.
    logic        blend_x;
    logic        blend_y;
    logic [1:0]  blend_step;
    logic        blend_first;
    logic        blend_last;
    logic        fraction_x;
    logic        fraction_y;

    logic [11:0] mix_top;
    logic [11:0] mix_bottom;
    logic [15:0] mix_vertical;
    logic [11:0] top_a;
    logic [7:0]  top_b;
    logic [11:0] bottom_a;
    logic [7:0]  bottom_b;
    logic [15:0] vertical_a;
    logic [11:0] vertical_b;

    assign blend_x     = running && (phase >= PHASE_BLEND_X) && (phase <= PHASE_ADD_X);
    assign blend_y     = running && (phase >= PHASE_BLEND_Y) && (phase <= PHASE_ADD_Y);
    assign blend_first = (phase == PHASE_BLEND_X) || (phase == PHASE_BLEND_Y);
    assign blend_last  = (phase == PHASE_ADD_X) || (phase == PHASE_ADD_Y);
    assign blend_step  = 2'(phase - (blend_y ? PHASE_BLEND_Y : PHASE_BLEND_X));
    assign fraction_x  = frac_x[~blend_step];
    assign fraction_y  = frac_y[~blend_step];

    always_comb begin
        top_a      = blend_first ? 12'd0 : (blend_last ? mix_top : {mix_top[10:0], 1'b0});
        bottom_a   = blend_first ? 12'd0 : (blend_last ? mix_bottom : {mix_bottom[10:0], 1'b0});
        vertical_a = blend_first ? 16'd16 : (blend_last ? mix_vertical : {mix_vertical[14:0], 1'b0});
        top_b      = (fraction_x && !blend_last) ? pixel_10 : pixel_00;
        bottom_b   = (fraction_x && !blend_last) ? pixel_11 : pixel_01;
        vertical_b = (fraction_y && !blend_last) ? mix_bottom : mix_top;
    end

    always_ff @(posedge clk) begin
        if (blend_x) begin
            mix_top    <= top_a + 12'(top_b);
            mix_bottom <= bottom_a + 12'(bottom_b);
        end
        if (blend_y) begin
            mix_vertical <= vertical_a + 16'(vertical_b);
        end
    end

    // ------------------------------------------------------------------------
    // Template store and sums
    // ------------------------------------------------------------------------
    // The square is formed by shift and add over the eight cycles after the
    // store, with the pixel register shifting out its own bits.
    logic        store;
    logic        square_live;
    logic        square_step;
    logic [7:0]  pixel_value;
    logic [14:0] square_term;
    logic [7:0]  pixel_even;
    logic [7:0]  pixel_new;

    assign pixel_new   = mix_vertical[15:8];
    assign store       = running && (slot != 9'd0) && (phase == PHASE_STORE);
    assign square_step = running && square_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_live <= 1'b0;
        end else if (store) begin
            square_live <= 1'b1;
        end else if (!running || (phase == PHASE_SQ_LAST)) begin
            square_live <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            pixel_value <= pixel_new;
            square_term <= {7'd0, pixel_new};
        end else if (square_step) begin
            pixel_value <= pixel_value >> 1;
            square_term <= square_term << 1;
        end
    end

    // The write address and the even pixel hold through the write cycle, so
    // their own registers drive port A.
    logic [7:0] pixel_odd;

    always_ff @(posedge clk) begin
        if (store) begin
            if (sample_index[0]) begin
                pixel_odd  <= pixel_new;
            end else begin
                pixel_even <= pixel_new;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tb_wr_en <= 1'b0;
        end else if (clear) begin
            tb_wr_en <= 1'b0;
        end else begin
            tb_wr_en <= store && sample_index[0];
        end
    end

    assign tb_wr_addr = {half_q, sample_index[7:1]};
    assign tb_wr_data = {pixel_odd, pixel_even};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_sum   <= '0;
            template_sqsum <= '0;
        end else if (accept || bypass || finish_flag) begin
            template_sum   <= '0;
            template_sqsum <= '0;
        end else begin
            if (store) begin
                template_sum <= template_sum + 16'(pixel_new);
            end
            if (square_step && pixel_value[0]) begin
                template_sqsum <= template_sqsum + 24'(square_term);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done   <= 1'b0;
            status <= STATUS_ACCEPTED;
        end else if (clear) begin
            done   <= 1'b0;
        end else begin
            done <= bypass || finish_flag || finish_last;
            if (bypass) begin
                status <= status_in;
            end else if (accept) begin
                status <= STATUS_ACCEPTED;
            end else if (finish_flag) begin
                status <= flag_status;
            end
        end
    end

endmodule
