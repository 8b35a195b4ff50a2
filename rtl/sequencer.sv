// ============================================================================
// sequencer.sv  Store roles, frame numbers and the site loop
// ============================================================================

module sequencer
    import pipestone_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_reset,
    input  logic        bist_active,
    output logic        pipe_clear,

    input  logic        capture_enable,
    output logic        capture_allow,
    output logic        capture_busy,
    output logic        capture_store,
    input  logic        frame_start,
    input  logic        frame_done,
    input  logic [8:0]  rows_written,
    output logic        commit_take,
    input  logic [31:0] site_grid,
    input  logic [63:0] site_enable,

    output logic        prev_store,
    output logic [1:0]  store_valid,
    output logic        newest_store,
    output logic [15:0] newest_frame,
    output logic [15:0] latest_frame_start,
    output logic [15:0] pair_count,
    output logic        pair_busy,
    output logic        event_pair_done,

    output logic        warp_start,
    output logic [5:0]  warp_site,
    output logic [7:0]  warp_corner_x,
    output logic [7:0]  warp_corner_y,
    output logic        warp_half,
    output logic [2:0]  warp_status_in,
    output logic [8:0]  prev_rows,
    // The loop tracks both engines from their start and done pulses
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        warp_busy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        warp_done,
    input  logic [2:0]  warp_status,
    input  logic [15:0] warp_template_sum,
    input  logic [23:0] warp_template_sqsum,

    output logic        corr_start,
    output logic [5:0]  corr_site,
    output logic [7:0]  corr_corner_x,
    output logic [7:0]  corr_corner_y,
    output logic        corr_half,
    output logic [2:0]  corr_status_in,
    output logic [15:0] corr_template_sum,
    output logic [23:0] corr_template_sqsum,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        corr_busy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        corr_done,

    input  logic        site_done,
    output logic        pair_start,
    output logic        pair_last,
    output logic [15:0] prev_frame,
    output logic [15:0] cur_frame,
    input  logic        packet_busy,
    input  logic        packet_done
);

    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        OPEN,
        SITES,
        PACKET
    } state_t;

    localparam logic [10:0] CORNER_LOW  = 11'd8;
    localparam logic [10:0] CORNER_HIGH = 11'd233;
    localparam logic [10:0] SEARCH_SPAN = 11'd22;

    state_t       state_q;
    logic [2:0]   clear_stretch_q;
    logic         bist_clear_q;
    logic         frame_seen_q;
    logic [8:0]   cur_rows_q;

    // Site loop
    logic [6:0]   next_site_q;
    logic [6:0]   done_count_q;
    logic         warp_active_q;
    logic         corr_active_q;
    logic         warp_pending_q;
    logic [10:0]  site_x_q;
    logic [10:0]  site_y_q;
    logic [7:0]   step_x;
    logic [7:0]   step_y;
    logic [2:0]   site_status;
    logic         advance;
    logic         last_column;

    assign step_x = site_grid[23:16];
    assign step_y = site_grid[31:24];

    // ------------------------------------------------------------------------
    // Pipeline clear
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_stretch_q <= '0;
            bist_clear_q    <= 1'b0;
            pipe_clear      <= 1'b0;
        end else begin
            clear_stretch_q <= {clear_stretch_q[1:0], soft_reset};
            bist_clear_q    <= bist_active;
            pipe_clear      <= soft_reset | (|clear_stretch_q) | bist_active;
        end
    end

    // A frame that starts while busy is dropped and counted. One that starts in the clear stretch
    // of a soft reset is neither captured nor counted: it meets the reset, which discards it. The
    // clear that BIST leaves for one cycle after its end counts as busy, so that only a soft reset
    // gives that outcome.
    assign capture_busy  = pair_busy | packet_busy | bist_active | bist_clear_q;
    assign capture_allow = capture_enable & ~capture_busy & ~pipe_clear;
    assign capture_store = (store_valid != 2'b00) & ~newest_store;
    assign prev_store    = ~newest_store;
    assign commit_take   = frame_done & ~pipe_clear;

    // ------------------------------------------------------------------------
    // Frame numbers and store roles
    // ------------------------------------------------------------------------
    // Frame numbers and the pair count run on from reset and survive a soft
    // reset, so the packet's frame interval stays meaningful.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen_q       <= 1'b0;
            latest_frame_start <= '0;
        end else if (frame_start) begin
            frame_seen_q       <= 1'b1;
            latest_frame_start <= frame_seen_q ? latest_frame_start + 16'd1 : 16'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid  <= '0;
            newest_store <= 1'b0;
            newest_frame <= '0;
            cur_rows_q   <= '0;
            prev_rows    <= '0;
            prev_frame   <= '0;
            cur_frame    <= '0;
        end else if (pipe_clear) begin
            store_valid <= '0;
        end else if (frame_done) begin
            store_valid[capture_store] <= 1'b1;
            newest_store               <= capture_store;
            newest_frame               <= latest_frame_start;
            cur_rows_q                 <= rows_written;
            if (store_valid[~capture_store]) begin
                prev_rows  <= cur_rows_q;
                prev_frame <= newest_frame;
                cur_frame  <= latest_frame_start;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Site corner and status
    // ------------------------------------------------------------------------
    assign last_column = (next_site_q[2:0] == 3'd7);

    always_comb begin
        if (!site_enable[next_site_q[5:0]]) begin
            site_status = STATUS_DISABLED;
        end else if ((site_x_q < CORNER_LOW) | (site_x_q > CORNER_HIGH)
                   | (site_y_q < CORNER_LOW) | (site_y_q > CORNER_HIGH)) begin
            site_status = STATUS_RANGE;
        end else if ((site_y_q + SEARCH_SPAN) >= {2'd0, cur_rows_q}) begin
            site_status = STATUS_ROWS;
        end else begin
            site_status = STATUS_ACCEPTED;
        end
    end

    // ------------------------------------------------------------------------
    // Site loop
    // ------------------------------------------------------------------------
    // Site s is correlated while site s + 1 is warped into the other half.
    // Both start together once the warp of s and the correlation of s - 1
    // have finished, which is also when the half of s + 1 has been read.
    assign advance = (state_q == SITES) & ~warp_active_q & ~corr_active_q & ~warp_pending_q
                   & (next_site_q != 7'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q             <= IDLE;
            pair_busy           <= 1'b0;
            pair_count          <= '0;
            pair_start          <= 1'b0;
            pair_last           <= 1'b0;
            event_pair_done     <= 1'b0;
            next_site_q         <= '0;
            done_count_q        <= '0;
            warp_active_q       <= 1'b0;
            corr_active_q       <= 1'b0;
            warp_pending_q      <= 1'b0;
            site_x_q            <= '0;
            site_y_q            <= '0;
            warp_start          <= 1'b0;
            warp_site           <= '0;
            warp_corner_x       <= '0;
            warp_corner_y       <= '0;
            warp_half           <= 1'b0;
            warp_status_in      <= '0;
            corr_start          <= 1'b0;
            corr_site           <= '0;
            corr_corner_x       <= '0;
            corr_corner_y       <= '0;
            corr_half           <= 1'b0;
            corr_status_in      <= '0;
            corr_template_sum   <= '0;
            corr_template_sqsum <= '0;
        end else if (pipe_clear) begin
            state_q         <= IDLE;
            pair_busy       <= 1'b0;
            pair_start      <= 1'b0;
            pair_last       <= 1'b0;
            event_pair_done <= 1'b0;
            warp_active_q   <= 1'b0;
            corr_active_q   <= 1'b0;
            warp_pending_q  <= 1'b0;
            warp_start      <= 1'b0;
            corr_start      <= 1'b0;
        end else begin
            pair_start      <= 1'b0;
            pair_last       <= 1'b0;
            event_pair_done <= 1'b0;
            warp_start      <= 1'b0;
            corr_start      <= 1'b0;

            if (warp_done) begin
                warp_active_q <= 1'b0;
            end
            if (corr_done) begin
                corr_active_q <= 1'b0;
            end
            if (site_done) begin
                done_count_q <= done_count_q + 7'd1;
            end

            // Warp of the next site, issued after the corner is computed
            if (warp_pending_q) begin
                warp_pending_q <= 1'b0;
                warp_active_q  <= 1'b1;
                warp_start     <= 1'b1;
                warp_site      <= next_site_q[5:0];
                warp_corner_x  <= site_x_q[7:0];
                warp_corner_y  <= site_y_q[7:0];
                warp_half      <= next_site_q[0];
                warp_status_in <= site_status;
                next_site_q    <= next_site_q + 7'd1;
                if (last_column) begin
                    site_x_q <= {3'd0, site_grid[7:0]};
                    site_y_q <= site_y_q + {3'd0, step_y};
                end else begin
                    site_x_q <= site_x_q + {3'd0, step_x};
                end
            end

            case (state_q)
                // The pair takes its number here, with the copy of a committed set, so that a
                // pair that a soft reset or BIST stops in SETTLE or OPEN keeps it
                IDLE: begin
                    if (frame_done & store_valid[~capture_store]) begin
                        state_q    <= SETTLE;
                        pair_busy  <= 1'b1;
                        pair_count <= pair_count + 16'd1;
                    end
                end

                // One cycle for the register file to copy the committed set
                SETTLE: begin
                    state_q <= OPEN;
                end

                OPEN: begin
                    state_q        <= SITES;
                    pair_start     <= 1'b1;
                    next_site_q    <= '0;
                    done_count_q   <= '0;
                    site_x_q       <= {3'd0, site_grid[7:0]};
                    site_y_q       <= {3'd0, site_grid[15:8]};
                    warp_pending_q <= 1'b1;
                end

                SITES: begin
                    if (advance) begin
                        corr_active_q       <= 1'b1;
                        corr_start          <= 1'b1;
                        corr_site           <= warp_site;
                        corr_corner_x       <= warp_corner_x;
                        corr_corner_y       <= warp_corner_y;
                        corr_half           <= warp_half;
                        corr_status_in      <= warp_status;
                        corr_template_sum   <= warp_template_sum;
                        corr_template_sqsum <= warp_template_sqsum;
                        if (next_site_q != 7'd64) begin
                            warp_pending_q <= 1'b1;
                        end else begin
                            next_site_q <= '0;
                        end
                    end
                    if (site_done & (done_count_q == 7'd63)) begin
                        state_q   <= PACKET;
                        pair_last <= 1'b1;
                    end
                end

                PACKET: begin
                    if (packet_done) begin
                        state_q         <= IDLE;
                        pair_busy       <= 1'b0;
                        event_pair_done <= 1'b1;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

endmodule
