// ============================================================================
// register_file.sv  Host registers, configuration sets and record reads
// ============================================================================

module register_file
    import pipestone_pkg::*;
#(
    parameter int CORR_COLUMNS = 16
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             req_toggle,
    input  logic             req_write,
    input  logic [6:0]       req_addr,
    input  logic [31:0]      req_wdata,
    output logic             ack_toggle,
    output logic [31:0]      ack_rdata,

    output logic             capture_enable,
    output logic [1:0]       binning,
    output logic [8:0][31:0] homography,
    output logic [15:0]      scale,
    output logic [31:0]      site_grid,
    output logic [63:0]      site_enable,
    output logic [15:0]      threshold,
    input  logic             commit_take,
    output logic             soft_reset,

    input  logic             pair_busy,
    input  logic             capturing,
    input  logic [1:0]       store_valid,
    input  logic             newest_store,
    input  logic             packet_busy,
    input  logic             bist_running,
    input  logic             bist_done,
    input  logic             bist_fail,
    input  logic [10:0]      bist_fail_bits,

    input  logic             event_pair_done,
    input  logic             event_frame_dropped,
    input  logic             event_bist_done,
    input  logic             event_site_rejected,
    input  logic             event_site_flagged,

    input  logic [15:0]      newest_frame,
    input  logic [15:0]      latest_frame_start,
    input  logic [15:0]      pair_count,

    output logic             rec_rd_req,
    output logic [5:0]       rec_rd_addr,
    input  logic             rec_rd_valid,
    input  logic [63:0]      rec_rd_data,

    output logic             irq
);

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------
    localparam logic [6:0] ADDR_ID               = 7'h00;
    localparam logic [6:0] ADDR_CONTROL          = 7'h01;
    localparam logic [6:0] ADDR_COMMAND          = 7'h02;
    localparam logic [6:0] ADDR_STATUS           = 7'h03;
    localparam logic [6:0] ADDR_IRQ_STATUS       = 7'h04;
    localparam logic [6:0] ADDR_FRAME_NUMBERS    = 7'h05;
    localparam logic [6:0] ADDR_PAIR_COUNT       = 7'h06;
    localparam logic [6:0] ADDR_DROP_COUNT       = 7'h07;
    localparam logic [6:0] ADDR_SITE_COUNTS      = 7'h08;
    localparam logic [6:0] ADDR_BIST_RESULT      = 7'h09;
    localparam logic [6:0] ADDR_RECORD_HIGH      = 7'h0A;
    localparam logic [6:0] ADDR_H0               = 7'h10;
    localparam logic [6:0] ADDR_H1               = 7'h11;
    localparam logic [6:0] ADDR_H2               = 7'h12;
    localparam logic [6:0] ADDR_H3               = 7'h13;
    localparam logic [6:0] ADDR_H4               = 7'h14;
    localparam logic [6:0] ADDR_H5               = 7'h15;
    localparam logic [6:0] ADDR_H6               = 7'h16;
    localparam logic [6:0] ADDR_H7               = 7'h17;
    localparam logic [6:0] ADDR_H8               = 7'h18;
    localparam logic [6:0] ADDR_SCALE            = 7'h19;
    localparam logic [6:0] ADDR_SITE_GRID        = 7'h1A;
    localparam logic [6:0] ADDR_SITE_ENABLE_LOW  = 7'h1B;
    localparam logic [6:0] ADDR_SITE_ENABLE_HIGH = 7'h1C;
    localparam logic [6:0] ADDR_THRESHOLD        = 7'h1D;

    localparam logic [7:0] COLUMNS = 8'(CORR_COLUMNS);

    // ------------------------------------------------------------------------
    // Request detection
    // ------------------------------------------------------------------------
    logic req_sync;
    logic req_seen;
    logic record_wait;
    logic request;
    logic record_window;
    logic write_strobe;
    logic read_now;
    logic read_record;
    logic record_done;
    logic record_blank;
    logic answer;

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    assign request       = (req_sync != req_seen) & ~record_wait;
    assign record_window = req_addr[6];
    assign write_strobe  = request & req_write;
    assign read_now      = request & ~req_write & (~record_window | bist_running);
    assign read_record   = request & ~req_write & record_window & ~bist_running;
    assign record_done   = record_wait & (rec_rd_valid | bist_running);
    assign record_blank  = (read_now & record_window) | (record_done & bist_running);
    assign answer        = write_strobe | read_now | record_done;

    // ------------------------------------------------------------------------
    // Write strobes
    // ------------------------------------------------------------------------
    logic       write_control;
    logic       write_command;
    logic       write_irq_status;
    logic [8:0] write_h;
    logic       write_scale;
    logic       write_site_grid;
    logic       write_enable_low;
    logic       write_enable_high;
    logic       write_threshold;

    assign write_control     = write_strobe & (req_addr == ADDR_CONTROL);
    assign write_command     = write_strobe & (req_addr == ADDR_COMMAND);
    assign write_irq_status  = write_strobe & (req_addr == ADDR_IRQ_STATUS);
    assign write_scale       = write_strobe & (req_addr == ADDR_SCALE);
    assign write_site_grid   = write_strobe & (req_addr == ADDR_SITE_GRID);
    assign write_enable_low  = write_strobe & (req_addr == ADDR_SITE_ENABLE_LOW);
    assign write_enable_high = write_strobe & (req_addr == ADDR_SITE_ENABLE_HIGH);
    assign write_threshold   = write_strobe & (req_addr == ADDR_THRESHOLD);

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            write_h[i] = write_strobe & (req_addr == ADDR_H0 + 7'(i));
        end
    end

    // ------------------------------------------------------------------------
    // Control, command and interrupts
    // ------------------------------------------------------------------------
    logic [2:0] irq_enable;
    logic [2:0] irq_status;
    logic [2:0] irq_events;
    logic [2:0] irq_clear;
    logic       commit_pending;
    logic       commit_copy;

    assign irq_events  = {event_bist_done, event_frame_dropped, event_pair_done};
    assign irq_clear   = {3{write_irq_status}} & req_wdata[2:0];
    assign commit_copy = commit_take & commit_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
            binning        <= '0;
            irq_enable     <= '0;
            commit_pending <= 1'b0;
            soft_reset     <= 1'b0;
            irq_status     <= '0;
            irq            <= 1'b0;
        end else begin
            if (write_control) begin
                capture_enable <= req_wdata[0];
                binning        <= req_wdata[2:1];
                irq_enable     <= req_wdata[10:8];
            end

            // A commit written in the cycle of a copy stays pending, so it is
            // never lost.
            if (write_command & req_wdata[0]) begin
                commit_pending <= 1'b1;
            end else if (commit_copy) begin
                commit_pending <= 1'b0;
            end

            soft_reset <= write_command & req_wdata[1];
            irq_status <= irq_events | (irq_status & ~irq_clear);
            irq        <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Staging set
    // ------------------------------------------------------------------------
    logic [8:0][31:0] h_staging;
    logic [15:0]      scale_staging;
    logic [31:0]      site_grid_staging;
    logic [63:0]      site_enable_staging;
    logic [15:0]      threshold_staging;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_staging           <= '0;
            scale_staging       <= '0;
            site_grid_staging   <= '0;
            site_enable_staging <= '0;
            threshold_staging   <= '0;
        end else begin
            for (int i = 0; i < 9; i++) begin
                if (write_h[i]) begin
                    h_staging[i] <= req_wdata;
                end
            end

            if (write_scale) begin
                scale_staging <= req_wdata[15:0];
            end

            if (write_site_grid) begin
                site_grid_staging <= req_wdata;
            end

            if (write_enable_low) begin
                site_enable_staging[31:0] <= req_wdata;
            end

            if (write_enable_high) begin
                site_enable_staging[63:32] <= req_wdata;
            end

            if (write_threshold) begin
                threshold_staging <= req_wdata[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Active set
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            homography  <= '0;
            scale       <= '0;
            site_grid   <= '0;
            site_enable <= '0;
            threshold   <= '0;
        end else if (commit_copy) begin
            homography  <= h_staging;
            scale       <= scale_staging;
            site_grid   <= site_grid_staging;
            site_enable <= site_enable_staging;
            threshold   <= threshold_staging;
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    logic [15:0] drop_count;
    logic [15:0] rejected_count;
    logic [15:0] flagged_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count     <= '0;
            rejected_count <= '0;
            flagged_count  <= '0;
        end else begin
            if (event_frame_dropped & (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 16'd1;
            end

            if (event_site_rejected & (rejected_count != 16'hFFFF)) begin
                rejected_count <= rejected_count + 16'd1;
            end

            if (event_site_flagged & (flagged_count != 16'hFFFF)) begin
                flagged_count <= flagged_count + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    logic [31:0] record_high;
    logic [31:0] read_data;
    logic [31:0] status_word;
    logic [31:0] control_word;
    logic [31:0] bist_word;

    assign status_word  = {22'd0, newest_store, packet_busy, bist_fail, bist_done, bist_running,
                           store_valid, capturing, pair_busy, commit_pending};
    assign control_word = {21'd0, irq_enable, 5'd0, binning, capture_enable};
    assign bist_word    = {14'd0, bist_fail, bist_done, 5'd0, bist_fail_bits};

    always_comb begin
        case (req_addr)
            ADDR_ID:               read_data = {CHIP_ID, CHIP_VERSION, COLUMNS};
            ADDR_CONTROL:          read_data = control_word;
            ADDR_STATUS:           read_data = status_word;
            ADDR_IRQ_STATUS:       read_data = {29'd0, irq_status};
            ADDR_FRAME_NUMBERS:    read_data = {latest_frame_start, newest_frame};
            ADDR_PAIR_COUNT:       read_data = {16'd0, pair_count};
            ADDR_DROP_COUNT:       read_data = {16'd0, drop_count};
            ADDR_SITE_COUNTS:      read_data = {flagged_count, rejected_count};
            ADDR_BIST_RESULT:      read_data = bist_word;
            ADDR_RECORD_HIGH:      read_data = record_high;
            ADDR_H0:               read_data = h_staging[0];
            ADDR_H1:               read_data = h_staging[1];
            ADDR_H2:               read_data = h_staging[2];
            ADDR_H3:               read_data = h_staging[3];
            ADDR_H4:               read_data = h_staging[4];
            ADDR_H5:               read_data = h_staging[5];
            ADDR_H6:               read_data = h_staging[6];
            ADDR_H7:               read_data = h_staging[7];
            ADDR_H8:               read_data = h_staging[8];
            ADDR_SCALE:            read_data = {16'd0, scale_staging};
            ADDR_SITE_GRID:        read_data = site_grid_staging;
            ADDR_SITE_ENABLE_LOW:  read_data = site_enable_staging[31:0];
            ADDR_SITE_ENABLE_HIGH: read_data = site_enable_staging[63:32];
            ADDR_THRESHOLD:        read_data = {16'd0, threshold_staging};
            default:               read_data = {32{record_window}};
        endcase
    end

    // ------------------------------------------------------------------------
    // Answers and record reads
    // ------------------------------------------------------------------------
    // A record read is answered with all ones while BIST runs, also when BIST
    // starts after the request went out, because the record memory may then
    // never answer. The read multiplexer gives all ones in the record window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen    <= 1'b0;
            record_wait <= 1'b0;
            rec_rd_req  <= 1'b0;
            rec_rd_addr <= '0;
            ack_toggle  <= 1'b0;
            ack_rdata   <= '0;
            record_high <= '0;
        end else begin
            if (request) begin
                req_seen <= req_sync;
            end

            if (read_record) begin
                record_wait <= 1'b1;
            end else if (record_done) begin
                record_wait <= 1'b0;
            end

            rec_rd_req <= read_record;

            if (read_record) begin
                rec_rd_addr <= req_addr[5:0];
            end

            if (answer) begin
                ack_toggle <= request ? req_sync : req_seen;
            end

            if (read_now) begin
                ack_rdata <= read_data;
            end else if (record_blank) begin
                ack_rdata <= 32'hFFFF_FFFF;
            end else if (record_done) begin
                ack_rdata <= rec_rd_data[31:0];
            end

            if (record_blank) begin
                record_high <= 32'hFFFF_FFFF;
            end else if (record_done) begin
                record_high <= rec_rd_data[63:32];
            end
        end
    end

endmodule
