// ============================================================================
// correlator.sv  NCC search over 256 offsets per site
// ============================================================================

module correlator #(
    parameter int CORR_COLUMNS = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               test_mode,

    // Site control
    input  logic               start,
    input  logic [5:0]         site,
    input  logic [7:0]         corner_x,
    input  logic [7:0]         corner_y,
    input  logic               half,
    input  logic [2:0]         status_in,
    input  logic [15:0]        template_sum,
    input  logic [23:0]        template_sqsum,
    output logic               busy,
    output logic               done,

    // Current frame store
    output logic [3:0]         rd_en,
    output logic [3:0][10:0]   rd_addr,
    input  logic [3:0][63:0]   rd_data,

    // Template buffer port B
    output logic               tb_rd_en,
    output logic [7:0]         tb_rd_addr,
    input  logic [15:0]        tb_rd_data,

    // Score stream
    output logic               pf_start,
    output logic [5:0]         pf_site,
    output logic [7:0]         pf_corner_x,
    output logic [7:0]         pf_corner_y,
    output logic [2:0]         pf_status,
    output logic [32:0]        pf_den_t,
    output logic               pf_score_valid,
    output logic [7:0]         pf_score_index,
    output logic signed [24:0] pf_score,
    output logic               pf_end,
    input  logic               pf_busy
);

    localparam int COLUMNS      = CORR_COLUMNS;
    localparam int PASSES       = (256 + COLUMNS - 1) / COLUMNS;
    localparam int WINDOW       = 31;
    localparam int STAGE        = 38;
    localparam int ROWS         = (16 % COLUMNS == 0) ? 1 : 2;
    localparam int UNITS        = (COLUMNS + 1) / 2;
    localparam int SCORE_STEPS  = 81;

    localparam logic [8:0] COLUMN_STEP = 9'(COLUMNS);
    localparam logic [5:0] LAST_PASS   = 6'(PASSES - 1);
    localparam logic [3:0] LAST_COLUMN = 4'(COLUMNS - 1);
    localparam logic [3:0] LAST_FIRST  = 4'(UNITS - 1);

    localparam logic [2:0] OP_INIT   = 3'd0;
    localparam logic [2:0] OP_MUL_SI = 3'd1;
    localparam logic [2:0] OP_DEN_I  = 3'd2;
    localparam logic [2:0] OP_MUL_ST = 3'd3;
    localparam logic [2:0] OP_NUM    = 3'd4;
    localparam logic [2:0] OP_ABS    = 3'd5;
    localparam logic [2:0] OP_MUL_N  = 3'd6;
    localparam logic [2:0] OP_DIV    = 3'd7;

    typedef enum logic [2:0] {
        IDLE,
        SKIP,
        SKIP_END,
        RUN,
        FINISH,
        LAST
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Site registers
    // ------------------------------------------------------------------------
    logic [5:0]  site_q;
    logic [7:0]  corner_x_q;
    logic [7:0]  corner_y_q;
    logic        half_q;
    logic [2:0]  status_q;
    logic [15:0] sum_t_q;
    logic [23:0] sqsum_t_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            site_q     <= '0;
            corner_x_q <= '0;
            corner_y_q <= '0;
            half_q     <= 1'b0;
            status_q   <= '0;
            sum_t_q    <= '0;
            sqsum_t_q  <= '0;
        end else if (start && state == IDLE) begin
            site_q     <= site;
            corner_x_q <= corner_x;
            corner_y_q <= corner_y;
            half_q     <= half;
            status_q   <= status_in;
            sum_t_q    <= template_sum;
            sqsum_t_q  <= template_sqsum;
        end
    end

    // ------------------------------------------------------------------------
    // ST * ST for denT, shift-add
    // ------------------------------------------------------------------------
    logic [31:0] sq_t_q;
    logic [4:0]  sq_t_count;
    logic        sq_t_done;
    logic [16:0] sq_t_sum;

    assign sq_t_sum  = {1'b0, sq_t_q[31:16]} + (sq_t_q[0] ? {1'b0, sum_t_q} : 17'd0);
    assign sq_t_done = sq_t_count[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sq_t_q     <= '0;
            sq_t_count <= '0;
        end else if (start && state == IDLE) begin
            sq_t_q     <= {16'd0, template_sum};
            sq_t_count <= '0;
        end else if (state == RUN && !sq_t_done) begin
            sq_t_q     <= {sq_t_sum, sq_t_q[15:1]};
            sq_t_count <= sq_t_count + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Slot sequence
    // ------------------------------------------------------------------------
    // Each 16-cycle slot multiplies one template row (cur_*) while the image
    // rows of the next (load_*) are read into the staging windows.
    logic [3:0]  slot;
    logic        cur_valid;
    logic [3:0]  cur_row;
    logic [7:0]  cur_base;
    logic [COLUMNS-1:0] cur_select;
    logic        load_valid;
    logic [3:0]  load_row;
    logic [7:0]  load_base;
    logic [7:0]  load_image_row;
    logic [7:0]  load_image_x;
    logic        next_valid;
    logic [5:0]  next_pass;
    logic [3:0]  next_row;
    logic [8:0]  next_base;
    logic        pf_started;
    logic        load_allowed;
    logic [COLUMNS-1:0] load_select;
    logic        slot_end;

    assign slot_end = (slot == 4'd15);

    // A pass after the first waits for pf_start, because its end would
    // overwrite the scores of the pass before, which wait for the stream.
    assign load_allowed = next_valid && (next_row != 4'd0 || next_pass == 6'd0 || pf_started);

    // Columns past 16 - a take the row below, held in the other window
    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            load_select[c] = (ROWS == 2) && ((5'(c) + {1'b0, load_base[3:0]} >= 5'd16) ^ load_image_row[0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot           <= '0;
            cur_valid      <= 1'b0;
            cur_row        <= '0;
            cur_base       <= '0;
            cur_select     <= '0;
            load_valid     <= 1'b0;
            load_row       <= '0;
            load_base      <= '0;
            load_image_row <= '0;
            load_image_x   <= '0;
            next_valid     <= 1'b0;
            next_pass      <= '0;
            next_row       <= '0;
            next_base      <= '0;
        end else if (clear || state != RUN) begin
            slot           <= '0;
            cur_valid      <= 1'b0;
            load_valid     <= (start && state == IDLE && status_in == 3'd0 && !clear);
            load_row       <= '0;
            load_base      <= '0;
            load_image_row <= corner_y - 8'd8;
            load_image_x   <= corner_x - 8'd8;
            next_valid     <= 1'b1;
            next_pass      <= '0;
            next_row       <= 4'd1;
            next_base      <= '0;
        end else begin
            slot <= slot + 4'd1;
            if (slot_end) begin
                cur_valid  <= load_valid;
                cur_row    <= load_row;
                cur_base   <= load_base;
                cur_select <= load_select;
                load_valid <= load_allowed;
                if (load_allowed) begin
                    load_row       <= next_row;
                    load_base      <= next_base[7:0];
                    load_image_row <= corner_y_q - 8'd8 + {4'd0, next_base[7:4]} + {4'd0, next_row};
                    load_image_x   <= corner_x_q - 8'd8 + {4'd0, next_base[3:0]};
                    next_row       <= next_row + 4'd1;
                    if (next_row == 4'd15) begin
                        next_pass  <= next_pass + 6'd1;
                        next_base  <= next_base + COLUMN_STEP;
                        next_valid <= (next_pass != LAST_PASS);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame reads (E0)
    // ------------------------------------------------------------------------
    // Three reads per slot fetch word pairs 2, 1 and 0 of both image rows.
    // Banks 0 and 1 hold the even row and banks 2 and 3 the odd row. Row A
    // (load_image_row) starts at word pair w / 2, row B (the row below) one
    // pair earlier, so that both share the offset load_image_x mod 8.
    logic        read_slot;
    logic [1:0]  read_pair;
    logic [6:0]  even_row_half;
    logic [6:0]  odd_row_half;
    logic [3:0]  even_word_index;
    logic [3:0]  odd_word_index;
    logic [3:0]  even_bank_shift;
    logic [3:0]  odd_bank_shift;

    assign read_slot       = load_valid && (slot < 4'd3);
    assign read_pair       = 2'd2 - slot[1:0];
    assign even_row_half   = load_image_row[7:1] + {6'd0, load_image_row[0]};
    assign odd_row_half    = load_image_row[7:1];
    assign even_word_index = load_image_x[7:4] + {3'd0, load_image_x[3]} + {2'd0, read_pair};
    assign odd_word_index  = load_image_x[7:4] + {2'd0, read_pair};
    assign even_bank_shift = {3'd0, load_image_row[0]};
    assign odd_bank_shift  = {3'd0, ~load_image_row[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en   <= '0;
            rd_addr <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                rd_en[k] <= read_slot && state == RUN && !clear && (ROWS == 2 || k[1] == load_image_row[0]);
            end
            rd_addr[0] <= {even_row_half, even_word_index - even_bank_shift};
            rd_addr[1] <= {even_row_half, odd_word_index - even_bank_shift};
            rd_addr[2] <= {odd_row_half, even_word_index - odd_bank_shift};
            rd_addr[3] <= {odd_row_half, odd_word_index - odd_bank_shift};
        end
    end

    // ------------------------------------------------------------------------
    // Template reads
    // ------------------------------------------------------------------------
    // Pixel u of a row is requested four cycles before it is multiplied.
    logic [2:0] template_word;
    logic       template_ahead;

    assign template_word  = slot[3:1] + 3'd2;
    assign template_ahead = (slot >= 4'd12);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tb_rd_en   <= 1'b0;
            tb_rd_addr <= '0;
        end else begin
            tb_rd_en   <= (template_ahead ? load_valid : cur_valid) && state == RUN && !clear;
            tb_rd_addr <= {half_q, template_ahead ? load_row : cur_row, template_word};
        end
    end

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------
    logic window_clk;
    logic stage_clk;
    logic window_enable;
    logic stage_fill;
    logic stage_shift;
    logic stage_enable;

    assign window_enable = (state == RUN);
    assign stage_fill    = load_valid && slot >= 4'd4 && slot <= 4'd6;
    assign stage_shift   = load_valid && slot >= 4'd7 && (slot - 4'd7) < {1'b0, load_image_x[2:0]};
    assign stage_enable  = window_enable && (stage_fill || stage_shift);

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_enable),
        .test_mode (test_mode),
        .gclk      (window_clk)
    );

    clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_enable),
        .test_mode (test_mode),
        .gclk      (stage_clk)
    );

    // Staging: the staging registers are the E4 input registers. A fill
    // shifts the pixels up by one word pair and puts the new pair at the
    // bottom, then single-pixel shifts align the window start.
    logic [ROWS-1:0][127:0]            pair_in;
    logic [ROWS-1:0][STAGE-1:0][7:0]   stage_q;
    logic [ROWS-1:0][WINDOW-1:0][7:0]  window_q;

    // With 8 or 16 columns a pass never reaches the row below, so one window
    // holds row A from the banks of its parity. Otherwise window 0 holds
    // whichever of rows A and B is even and window 1 the odd one.
    if (ROWS == 1) begin : g_one_row
        logic [1:0][63:0] row_words;

        assign row_words  = load_image_row[0] ? {rd_data[3], rd_data[2]} : {rd_data[1], rd_data[0]};
        assign pair_in[0] = load_image_x[3] ? {row_words[0], row_words[1]} : row_words;
    end else begin : g_two_rows
        assign pair_in[0] = load_image_x[3] ? {rd_data[0], rd_data[1]} : {rd_data[1], rd_data[0]};
        assign pair_in[1] = load_image_x[3] ? {rd_data[2], rd_data[3]} : {rd_data[3], rd_data[2]};
    end

    always_ff @(posedge stage_clk) begin
        for (int w = 0; w < ROWS; w++) begin
            for (int p = 0; p < STAGE; p++) begin
                if (stage_fill) begin
                    stage_q[w][p] <= (p < 16) ? pair_in[w][8*(p%16) +: 8] : stage_q[w][(p+STAGE-16)%STAGE];
                end else begin
                    stage_q[w][p] <= stage_q[w][(p+1)%STAGE];
                end
            end
        end
    end

    // Active windows: column c taps position c while the window shifts down
    always_ff @(posedge window_clk) begin
        for (int w = 0; w < ROWS; w++) begin
            for (int p = 0; p < WINDOW; p++) begin
                if (load_valid && slot_end) begin
                    window_q[w][p] <= stage_q[w][p];
                end else begin
                    window_q[w][p] <= window_q[w][(p+1)%WINDOW];
                end
            end
        end
    end

    // Template pixel for the multiply: the word requested four cycles
    // earlier holds pixel slot + 1, which is even when the slot is odd.
    logic [7:0] template_pixel_q;

    always_ff @(posedge window_clk) begin
        template_pixel_q <= slot[0] ? tb_rd_data[7:0] : tb_rd_data[15:8];
    end

    // ------------------------------------------------------------------------
    // Columns
    // ------------------------------------------------------------------------
    logic mac_first_q;
    logic mac_last_q;
    logic post_active;
    logic [7:0] post_step;
    logic [2:0] post_op;

    logic [7:0] serial_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_first_q <= 1'b0;
            mac_last_q  <= 1'b0;
            serial_base <= '0;
        end else begin
            mac_first_q <= cur_valid && cur_row == 4'd0 && slot == 4'd0 && state == RUN && !clear;
            mac_last_q  <= cur_valid && cur_row == 4'd15 && slot_end && state == RUN && !clear;
            if (cur_valid && cur_row == 4'd15 && slot_end) begin
                serial_base <= cur_base;
            end
        end
    end

    logic [COLUMNS-1:0][15:0] pass_i;
    logic [COLUMNS-1:0][23:0] pass_ii;
    logic [COLUMNS-1:0][23:0] pass_ti;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        corr_column u_column (
            .clk            (clk),
            .test_mode      (test_mode),
            .mac_enable     (window_enable),
            .pixel_even     (window_q[0][c]),
            .pixel_odd      (window_q[ROWS-1][c]),
            .select_odd     (cur_select[c]),
            .template_pixel (template_pixel_q),
            .mac_first      (mac_first_q),
            .mac_last       (mac_last_q),
            .pass_i         (pass_i[c]),
            .pass_ii        (pass_ii[c]),
            .pass_ti        (pass_ti[c])
        );
    end

    // ------------------------------------------------------------------------
    // Scores
    // ------------------------------------------------------------------------
    // Unit u scores column u, then column u + UNITS. With an odd column
    // count the last unit repeats its first column and its second result
    // is never read.
    logic       post_second;
    logic       post_keep;
    logic [COLUMNS-1:0][22:0] score_magnitude;
    logic [COLUMNS-1:0]       score_negative;
    logic [COLUMNS-1:0]       score_zero;

    for (genvar u = 0; u < UNITS; u++) begin : g_score
        localparam int SECOND = (u + UNITS < COLUMNS) ? u + UNITS : u;

        logic [22:0] second_magnitude;
        logic        second_negative;
        logic        second_zero;

        corr_score u_score (
            .clk              (clk),
            .test_mode        (test_mode),
            .post_enable      (post_active),
            .post_op          (post_op),
            .post_second      (post_second),
            .post_keep        (post_keep),
            .template_sum     (sum_t_q),
            .first_i          (pass_i[u]),
            .first_ii         (pass_ii[u]),
            .first_ti         (pass_ti[u]),
            .second_i         (pass_i[SECOND]),
            .second_ii        (pass_ii[SECOND]),
            .second_ti        (pass_ti[SECOND]),
            .first_magnitude  (score_magnitude[u]),
            .first_negative   (score_negative[u]),
            .first_zero       (score_zero[u]),
            .second_magnitude (second_magnitude),
            .second_negative  (second_negative),
            .second_zero      (second_zero)
        );

        if (SECOND != u) begin : g_second
            assign score_magnitude[SECOND] = second_magnitude;
            assign score_negative[SECOND]  = second_negative;
            assign score_zero[SECOND]      = second_zero;
        end
    end

    // Step sequence, shared by all units. The step code is decoded from the
    // next step and registered, because it fans out to every unit.
    logic [7:0] next_step;
    logic       next_second;
    logic [6:0] next_local;
    logic [2:0] next_op;
    logic       post_last;

    assign next_step   = mac_last_q ? 8'd0 : post_step + 8'd1;
    assign next_second = (next_step >= 8'(SCORE_STEPS));
    assign next_local  = next_second ? 7'(next_step - 8'(SCORE_STEPS)) : next_step[6:0];
    assign post_last   = (post_step == 8'(2 * SCORE_STEPS - 1));

    always_comb begin
        if (next_local == 7'd0) begin
            next_op = OP_INIT;
        end else if (next_local <= 7'd16) begin
            next_op = OP_MUL_SI;
        end else if (next_local == 7'd17) begin
            next_op = OP_DEN_I;
        end else if (next_local <= 7'd33) begin
            next_op = OP_MUL_ST;
        end else if (next_local == 7'd34) begin
            next_op = OP_NUM;
        end else if (next_local == 7'd35) begin
            next_op = OP_ABS;
        end else if (next_local <= 7'd57) begin
            next_op = OP_MUL_N;
        end else begin
            next_op = OP_DIV;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_active <= 1'b0;
            post_step   <= '0;
            post_op     <= OP_INIT;
            post_second <= 1'b0;
            post_keep   <= 1'b0;
        end else if (clear) begin
            post_active <= 1'b0;
            post_step   <= '0;
            post_keep   <= 1'b0;
        end else if (mac_last_q || post_active) begin
            post_active <= mac_last_q || !post_last;
            post_step   <= next_step;
            post_op     <= next_op;
            post_second <= next_second;
            post_keep   <= (next_step == 8'(SCORE_STEPS));
        end
    end

    // ------------------------------------------------------------------------
    // Score stream
    // ------------------------------------------------------------------------
    logic        first_ready;
    logic        second_ready;
    logic [3:0]  serial_column;
    logic [8:0]  serial_index;
    logic        serial_go;
    logic        serial_final;
    logic        serial_wrap;
    logic [22:0] pick_magnitude;
    logic        pick_negative;
    logic        pick_zero;
    logic        den_t_zero;

    assign serial_index = {1'b0, serial_base} + {5'd0, serial_column};
    assign serial_go    = pf_started && ((serial_column <= LAST_FIRST) ? first_ready : second_ready);
    assign serial_final = (serial_index == 9'd255);
    assign serial_wrap  = serial_final || (serial_column == LAST_COLUMN);

    assign pick_magnitude = score_magnitude[serial_column];
    assign pick_negative  = score_negative[serial_column];
    assign pick_zero      = score_zero[serial_column] || den_t_zero;
    assign den_t_zero     = (pf_den_t == 33'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_ready    <= 1'b0;
            second_ready   <= 1'b0;
            serial_column  <= '0;
            pf_score_valid <= 1'b0;
            pf_score_index <= '0;
            pf_score       <= '0;
        end else if (clear) begin
            first_ready    <= 1'b0;
            second_ready   <= 1'b0;
            serial_column  <= '0;
            pf_score_valid <= 1'b0;
        end else begin
            pf_score_valid <= serial_go;
            if (mac_last_q) begin
                first_ready  <= 1'b0;
                second_ready <= 1'b0;
            end
            if (post_active && post_keep) begin
                first_ready <= 1'b1;
            end
            if (post_active && post_last) begin
                second_ready <= 1'b1;
            end
            if (serial_go) begin
                pf_score_index <= serial_index[7:0];
                if (pick_zero) begin
                    pf_score <= '0;
                end else if (pick_negative) begin
                    pf_score <= -$signed({2'b0, pick_magnitude});
                end else begin
                    pf_score <= $signed({2'b0, pick_magnitude});
                end
                serial_column <= serial_column + 4'd1;
                if (serial_wrap) begin
                    first_ready   <= 1'b0;
                    second_ready  <= 1'b0;
                    serial_column <= '0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    logic pf_start_ready;

    assign pf_start_ready = !pf_started && !pf_busy && ((state == RUN && sq_t_done) || state == SKIP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            busy        <= 1'b0;
            done        <= 1'b0;
            pf_start    <= 1'b0;
            pf_started  <= 1'b0;
            pf_end      <= 1'b0;
            pf_site     <= '0;
            pf_corner_x <= '0;
            pf_corner_y <= '0;
            pf_status   <= '0;
            pf_den_t    <= '0;
        end else if (clear) begin
            state      <= IDLE;
            busy       <= 1'b0;
            done       <= 1'b0;
            pf_start   <= 1'b0;
            pf_started <= 1'b0;
            pf_end     <= 1'b0;
        end else begin
            done     <= 1'b0;
            pf_start <= pf_start_ready;
            pf_end   <= 1'b0;
            if (pf_start_ready) begin
                pf_started  <= 1'b1;
                pf_site     <= site_q;
                pf_corner_x <= corner_x_q;
                pf_corner_y <= corner_y_q;
                pf_status   <= status_q;
                if (state == SKIP) begin
                    pf_den_t <= '0;
                end else begin
                    pf_den_t <= {1'b0, sqsum_t_q, 8'd0} - {1'b0, sq_t_q};
                end
            end
            case (state)
                IDLE: begin
                    pf_started <= 1'b0;
                    if (start) begin
                        busy  <= 1'b1;
                        state <= (status_in == 3'd0) ? RUN : SKIP;
                    end
                end
                SKIP: begin
                    if (pf_start_ready) begin
                        state <= SKIP_END;
                    end
                end
                RUN: begin
                    if (serial_go && serial_final) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    // SKIP_END and FINISH end the stream, LAST ends the site
                    if (state == LAST) begin
                        done  <= 1'b1;
                        busy  <= 1'b0;
                        state <= IDLE;
                    end else begin
                        pf_end <= 1'b1;
                        state  <= LAST;
                    end
                end
            endcase
        end
    end

endmodule
