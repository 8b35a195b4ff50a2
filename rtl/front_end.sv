// ============================================================================
// front_end.sv  Pixel binning, line buffer and frame writes
// ============================================================================

module front_end
    import pipestone_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Pixel FIFO
    output logic        fifo_rd_en,
    input  logic [11:0] fifo_rd_data,
    input  logic        fifo_empty,

    // Capture control
    input  logic [1:0]  binning,
    input  logic        capture_enable,
    input  logic        capture_allow,
    input  logic        capture_busy,
    input  logic        capture_store,
    output logic        capturing,
    output logic        frame_start,
    output logic        frame_dropped,
    output logic        frame_done,
    output logic [8:0]  rows_written,

    // Frame writes
    output logic        wr_en,
    output logic        wr_store,
    output logic [1:0]  wr_bank,
    output logic [10:0] wr_addr,
    output logic [63:0] wr_data,

    // Memory BIST
    input  logic        bist_clear,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic        bist_data,
    output logic        bist_fail
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    logic [1:0]  head_kind;
    logic        head_pixel;
    logic        line_write_next;
    logic        done_pending;
    logic        head_read;
    logic        start_from_pixel;
    logic        read_in_frame_q;

    logic        word_valid_q;
    logic [1:0]  word_kind_q;
    logic [9:0]  word_pixel_q;

    logic        bin_2_q;
    logic        bin_4_q;
    logic        store_q;
    logic [10:0] column_q;
    logic [10:0] line_q;
    logic [8:0]  rows_q;
    logic [11:0] row_sum_q;

    logic        is_frame_start;
    logic        is_line_start;
    logic        is_frame_end;
    logic        is_pixel;
    logic [10:0] column;
    logic [10:0] line;
    logic [10:0] line_next;
    logic        column_in_range;
    logic        line_in_range;
    logic        column_first;
    logic        column_last;
    logic        line_first;
    logic        line_last;
    logic        row_done;
    logic [7:0]  out_column;
    logic [7:0]  out_row;
    logic        take;
    logic [11:0] row_sum;
    logic        line_read;

    logic        sum_valid_q [3];
    logic        sum_end_q   [3];
    logic [11:0] sum_value_q [3];
    logic [7:0]  sum_column_q [3];
    logic [7:0]  sum_row_q   [3];
    logic        sum_first_q [3];
    logic        sum_last_q  [3];

    logic        read_2_q;
    logic        read_3_q;
    logic [13:0] partial_q;
    logic [13:0] total;
    logic [7:0]  out_pixel;
    logic [55:0] pack_q;

    logic        line_men_q;
    logic        line_wen_q;
    logic [7:0]  line_addr_q;
    logic [15:0] line_din_q;
    logic [15:0] line_dout_q;

    logic        bist_en_sram;
    logic        bist_men_sram;
    logic        bist_wen_sram;
    logic        bist_ren_sram;
    logic [7:0]  bist_addr_sram;
    logic [15:0] bist_din_sram;

    // ------------------------------------------------------------------------
    // FIFO reads
    // ------------------------------------------------------------------------
    // No word is taken in the cycle before a line buffer write, so that the write never meets
    // the read of a new bin column. No word is taken while the end of a captured frame is on its
    // way to frame_done either, so that the sequencer has answered it (store roles, pair_busy)
    // before the next frame start is judged.
    assign head_kind       = fifo_rd_data[11:10];
    assign head_pixel      = (head_kind == PIX_PIXEL) | (head_kind == PIX_LINE_START);
    assign line_write_next = sum_valid_q[1] & ~sum_last_q[1];
    assign done_pending    = (is_frame_end & capturing) | sum_end_q[0] | sum_end_q[1] | sum_end_q[2];
    assign head_read       = ~fifo_empty & ~done_pending & ~line_write_next;

    // A pixel word outside a frame carries the frame start. The start is decoded first, and the
    // word stays in the FIFO to be taken as the line start in a later cycle.
    assign start_from_pixel = head_read & head_pixel & ~read_in_frame_q;
    assign fifo_rd_en       = head_read & ~start_from_pixel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_in_frame_q <= 1'b0;
        end else if (start_from_pixel || (fifo_rd_en && head_kind == PIX_FRAME_START)) begin
            read_in_frame_q <= 1'b1;
        end else if (fifo_rd_en && head_kind == PIX_FRAME_END) begin
            read_in_frame_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            word_kind_q  <= PIX_PIXEL;
        end else begin
            word_valid_q <= head_read;
            word_kind_q  <= start_from_pixel ? PIX_FRAME_START : head_kind;
        end
    end

    always_ff @(posedge clk) begin
        word_pixel_q <= fifo_rd_data[9:0];
    end

    // ------------------------------------------------------------------------
    // Word decode and position
    // ------------------------------------------------------------------------
    assign is_frame_start = word_valid_q & (word_kind_q == PIX_FRAME_START);
    assign is_line_start  = word_valid_q & (word_kind_q == PIX_LINE_START);
    assign is_frame_end   = word_valid_q & (word_kind_q == PIX_FRAME_END);
    assign is_pixel       = word_valid_q & ((word_kind_q == PIX_PIXEL) | is_line_start);

    // Positions stop at 1024, beyond every binning's range. line_q holds all ones from the frame
    // start to the first line start, which wraps it to line 0, so that no row is counted before
    // the first line and a stray pixel there falls outside every range.
    assign line_next = (line_q == 11'd1024) ? line_q : line_q + 11'd1;
    assign column    = is_line_start ? 11'd0 : column_q;
    assign line      = is_line_start ? line_next : line_q;

    always_comb begin
        if (bin_4_q) begin
            column_in_range = ~column[10];
            line_in_range   = ~line[10];
            column_first    = (column[1:0] == 2'd0);
            column_last     = (column[1:0] == 2'd3);
            line_first      = (line[1:0] == 2'd0);
            line_last       = (line[1:0] == 2'd3);
            out_column      = column[9:2];
            out_row         = line[9:2];
        end else if (bin_2_q) begin
            column_in_range = (column[10:9] == 2'd0);
            line_in_range   = (line[10:9] == 2'd0);
            column_first    = ~column[0];
            column_last     = column[0];
            line_first      = ~line[0];
            line_last       = line[0];
            out_column      = column[8:1];
            out_row         = line[8:1];
        end else begin
            column_in_range = (column[10:8] == 3'd0);
            line_in_range   = (line[10:8] == 3'd0);
            column_first    = 1'b1;
            column_last     = 1'b1;
            line_first      = 1'b1;
            line_last       = 1'b1;
            out_column      = column[7:0];
            out_row         = line[7:0];
        end
    end

    // The line that ends here completes an output row when it is the last line of its bin and
    // brought all 256 x b pixels. A line cut by the frame end leaves its row uncounted.
    always_comb begin
        if (bin_4_q) begin
            row_done = ~line_q[10] & (line_q[1:0] == 2'd3) & column_q[10];
        end else if (bin_2_q) begin
            row_done = (line_q[10:9] == 2'd0) & line_q[0] & (column_q[10:9] != 2'd0);
        end else begin
            row_done = (line_q[10:8] == 3'd0) & (column_q[10:8] != 3'd0);
        end
    end

    assign take      = is_pixel & capturing & column_in_range & line_in_range;
    assign row_sum   = (column_first ? 12'd0 : row_sum_q) + {2'b00, word_pixel_q};
    assign line_read = take & column_first & ~line_first;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing     <= 1'b0;
            frame_start   <= 1'b0;
            frame_dropped <= 1'b0;
            frame_done    <= 1'b0;
            bin_2_q       <= 1'b0;
            bin_4_q       <= 1'b0;
            store_q       <= 1'b0;
            column_q      <= 11'd0;
            line_q        <= 11'd0;
            rows_q        <= 9'd0;
        end else begin
            frame_start   <= is_frame_start;
            frame_dropped <= is_frame_start & capture_enable & capture_busy;
            frame_done    <= ~clear & sum_end_q[2];

            if (clear || sum_end_q[2]) begin
                capturing <= 1'b0;
            end else if (is_frame_start) begin
                capturing <= capture_allow;
            end

            if (is_frame_start) begin
                bin_2_q <= (binning == 2'd1);
                bin_4_q <= binning[1];
                store_q <= capture_store;
                line_q  <= '1;
            end else if (is_pixel) begin
                column_q <= column[10] ? column : column + 11'd1;
                line_q   <= line;
            end

            if (is_frame_start) begin
                rows_q <= 9'd0;
            end else if ((is_line_start || is_frame_end) && capturing && row_done) begin
                rows_q <= rows_q + 9'd1;
            end
        end
    end

    assign rows_written = rows_q;

    always_ff @(posedge clk) begin
        if (take) begin
            row_sum_q <= row_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Column sums: three stages while the line buffer read completes
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                sum_valid_q[i] <= 1'b0;
                sum_end_q[i]   <= 1'b0;
                sum_first_q[i] <= 1'b0;
                sum_last_q[i]  <= 1'b0;
            end
        end else if (clear) begin
            for (int i = 0; i < 3; i++) begin
                sum_valid_q[i] <= 1'b0;
                sum_end_q[i]   <= 1'b0;
            end
        end else begin
            sum_valid_q[0] <= take & column_last;
            sum_end_q[0]   <= is_frame_end & capturing;
            sum_first_q[0] <= line_first;
            sum_last_q[0]  <= line_last;
            for (int i = 1; i < 3; i++) begin
                sum_valid_q[i] <= sum_valid_q[i-1];
                sum_end_q[i]   <= sum_end_q[i-1];
                sum_first_q[i] <= sum_first_q[i-1];
                sum_last_q[i]  <= sum_last_q[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        sum_value_q[0]  <= row_sum;
        sum_column_q[0] <= out_column;
        sum_row_q[0]    <= out_row;
        for (int i = 1; i < 3; i++) begin
            sum_value_q[i]  <= sum_value_q[i-1];
            sum_column_q[i] <= sum_column_q[i-1];
            sum_row_q[i]    <= sum_row_q[i-1];
        end
    end

    // Partial column sum of the earlier lines of the bin, held from the capture register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_2_q <= 1'b0;
            read_3_q <= 1'b0;
        end else begin
            read_2_q <= line_men_q & ~line_wen_q;
            read_3_q <= read_2_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read_3_q) begin
            partial_q <= line_dout_q[13:0];
        end
    end

    assign total = {2'b00, sum_value_q[2]} + (sum_first_q[2] ? 14'd0 : partial_q);

    always_comb begin
        if (bin_4_q) begin
            out_pixel = total[13:6];
        end else if (bin_2_q) begin
            out_pixel = total[11:4];
        end else begin
            out_pixel = total[9:2];
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer requests: a write from the last stage, else a read for a new bin column
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_men_q <= 1'b0;
            line_wen_q <= 1'b0;
        end else begin
            line_men_q <= ~clear & ((sum_valid_q[2] & ~sum_last_q[2]) | line_read);
            line_wen_q <= sum_valid_q[2] & ~sum_last_q[2];
        end
    end

    always_ff @(posedge clk) begin
        line_addr_q <= (sum_valid_q[2] & ~sum_last_q[2]) ? sum_column_q[2] : out_column;
        line_din_q  <= {2'b00, total};
    end

    sram_256x16 u_line_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (line_men_q),
        .wen       (line_wen_q),
        .ren       (~line_wen_q),
        .addr      (line_addr_q),
        .din       (line_din_q),
        .dout_q    (line_dout_q),
        .bist_en   (bist_en_sram),
        .bist_men  (bist_men_sram),
        .bist_wen  (bist_wen_sram),
        .bist_ren  (bist_ren_sram),
        .bist_addr (bist_addr_sram),
        .bist_din  (bist_din_sram)
    );

    bist_collar #(
        .ADDR_W (8),
        .DATA_W (16),
        .DEPTH  (256)
    ) u_line_collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .sram_bist_en   (bist_en_sram),
        .sram_bist_men  (bist_men_sram),
        .sram_bist_wen  (bist_wen_sram),
        .sram_bist_ren  (bist_ren_sram),
        .sram_bist_addr (bist_addr_sram),
        .sram_bist_din  (bist_din_sram),
        .sram_dout_q    (line_dout_q),
        .fail           (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Word packing and frame writes
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (sum_valid_q[2] && sum_last_q[2]) begin
            pack_q <= {out_pixel, pack_q[55:8]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= ~clear & sum_valid_q[2] & sum_last_q[2] & (sum_column_q[2][2:0] == 3'd7);
        end
    end

    // Held between writes to keep the bank inputs quiet
    always_ff @(posedge clk) begin
        if (sum_valid_q[2] && sum_last_q[2] && sum_column_q[2][2:0] == 3'd7) begin
            wr_store <= store_q;
            wr_bank  <= {sum_row_q[2][0], sum_column_q[2][3]};
            wr_addr  <= {sum_row_q[2][7:1], sum_column_q[2][7:4]};
            wr_data  <= {out_pixel, pack_q};
        end
    end

endmodule
