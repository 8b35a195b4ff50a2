// ============================================================================
// bist_controller.sv  March C- sequencer for the memory BIST bus
// ============================================================================

module bist_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_go,

    output logic        bist_active,
    output logic        bist_clear,
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [10:0] bist_addr,
    output logic        bist_data,
    input  logic [10:0] fail_bits,

    output logic        bist_running,
    output logic        bist_done,
    output logic        bist_fail,
    output logic        event_bist_done
);

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    // QUIET_CYCLES keeps bist_men low for two cycles on each side of every
    // bist_en edge, one more than the kit needs. ENTRY is one cycle shorter
    // because the first operation reaches the bus one cycle after MARCH
    // starts. SETTLE covers the collar, SRAM and compare stages of the last
    // read.
    localparam logic [3:0] DRAIN_CYCLES  = 4'd8;
    localparam logic [3:0] QUIET_CYCLES  = 4'd2;
    localparam logic [3:0] SETTLE_CYCLES = 4'd8;
    localparam logic [2:0] LAST_ELEMENT  = 3'd5;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_DRAIN,
        STATE_ENTRY,
        STATE_MARCH,
        STATE_LEAVE,
        STATE_SETTLE
    } state_t;

    // ------------------------------------------------------------------------
    // Start detection
    // ------------------------------------------------------------------------
    logic go_sync;
    logic go_last;
    logic start;
    state_t state;

    sync_2ff u_go_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_go),
        .q     (go_sync)
    );

    assign start = go_sync & ~go_last & (state == STATE_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            go_last <= 1'b0;
        end else begin
            go_last <= go_sync;
        end
    end

    // ------------------------------------------------------------------------
    // March position
    // ------------------------------------------------------------------------
    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). Step 0 of a two-operation element is the read.
    logic [2:0]  element;
    logic        step;
    logic [10:0] address;
    logic        single;
    logic        descending;
    logic        next_descending;
    logic        last_address;
    logic        last_op;
    logic        op_write;
    logic        op_read;
    logic        op_data;

    assign single          = (element == 3'd0) | (element == LAST_ELEMENT);
    assign descending      = (element == 3'd3) | (element == 3'd4);
    assign next_descending = (element == 3'd2) | (element == 3'd3);
    assign last_address    = (address == {11{~descending}});
    assign last_op         = (single | step) & last_address;
    assign op_write        = (element == 3'd0) | (~single & step);
    assign op_read         = ~op_write;
    assign op_data         = ~single & (step ^ ((element == 3'd2) | (element == 3'd4)));

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    logic [3:0] timer;
    logic       timer_done;

    assign timer_done = (timer == 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            timer           <= '0;
            element         <= '0;
            step            <= 1'b0;
            address         <= '0;
            bist_active     <= 1'b0;
            bist_clear      <= 1'b0;
            bist_en         <= 1'b0;
            bist_men        <= 1'b0;
            bist_wen        <= 1'b0;
            bist_ren        <= 1'b0;
            bist_addr       <= '0;
            bist_data       <= 1'b0;
            bist_done       <= 1'b0;
            bist_fail       <= 1'b0;
            event_bist_done <= 1'b0;
        end else begin
            bist_clear      <= start;
            event_bist_done <= 1'b0;
            bist_men        <= 1'b0;
            bist_wen        <= 1'b0;
            bist_ren        <= 1'b0;

            if (~timer_done) begin
                timer <= timer - 4'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state       <= STATE_DRAIN;
                        timer       <= DRAIN_CYCLES - 4'd1;
                        element     <= '0;
                        step        <= 1'b0;
                        address     <= '0;
                        bist_active <= 1'b1;
                        bist_done   <= 1'b0;
                        bist_fail   <= 1'b0;
                    end
                end

                STATE_DRAIN: begin
                    if (timer_done) begin
                        state   <= STATE_ENTRY;
                        timer   <= QUIET_CYCLES - 4'd2;
                        bist_en <= 1'b1;
                    end
                end

                STATE_ENTRY: begin
                    if (timer_done) begin
                        state <= STATE_MARCH;
                    end
                end

                STATE_MARCH: begin
                    bist_men  <= 1'b1;
                    bist_wen  <= op_write;
                    bist_ren  <= op_read;
                    bist_addr <= address;
                    bist_data <= op_data;

                    if (last_op & (element == LAST_ELEMENT)) begin
                        state <= STATE_LEAVE;
                        timer <= QUIET_CYCLES;
                    end else if (last_op) begin
                        element <= element + 3'd1;
                        step    <= 1'b0;
                        address <= {11{next_descending}};
                    end else if (single | step) begin
                        step    <= 1'b0;
                        address <= descending ? address - 11'd1 : address + 11'd1;
                    end else begin
                        step <= 1'b1;
                    end
                end

                STATE_LEAVE: begin
                    if (timer_done) begin
                        state   <= STATE_SETTLE;
                        timer   <= SETTLE_CYCLES - 4'd1;
                        bist_en <= 1'b0;
                    end
                end

                STATE_SETTLE: begin
                    if (timer_done) begin
                        state           <= STATE_IDLE;
                        bist_active     <= 1'b0;
                        bist_done       <= 1'b1;
                        bist_fail       <= |fail_bits;
                        event_bist_done <= 1'b1;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign bist_running = bist_active;

endmodule
