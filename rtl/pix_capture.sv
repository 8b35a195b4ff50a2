// ============================================================================
// pix_capture.sv  Pixel pad registers and pixel FIFO writes
// ============================================================================

module pix_capture
    import pipestone_pkg::*;
(
    input  logic        pix_clk,
    input  logic        pix_rst_n,

    input  logic [9:0]  pix_data,
    input  logic        pix_line_valid,
    input  logic        pix_frame_valid,

    output logic        fifo_wr_en,
    output logic [11:0] fifo_wr_data,
    input  logic        fifo_full
);

    logic [9:0]  data_q;
    logic        line_valid_q;
    logic        frame_valid_q;
    logic        frame_valid_d;
    logic        in_frame_q;
    logic        line_open_q;
    logic        frame_rise;
    logic        frame_fall;
    logic        pixel;
    logic        frame_end;
    logic [11:0] pixel_word;
    logic        word_valid_q;
    logic [11:0] word_q;

    // ------------------------------------------------------------------------
    // Pad registers
    // ------------------------------------------------------------------------
    // The pad registers sample in reset as well. frame_valid_d reads high in reset, so a frame
    // must be seen low at the edge that releases the reset to be taken.
    always_ff @(posedge pix_clk) begin
        data_q        <= pix_data;
        line_valid_q  <= pix_line_valid;
        frame_valid_q <= pix_frame_valid;
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            frame_valid_d <= 1'b1;
        end else begin
            frame_valid_d <= frame_valid_q;
        end
    end

    // ------------------------------------------------------------------------
    // Frame and line tracking
    // ------------------------------------------------------------------------
    assign frame_rise = frame_valid_q & ~frame_valid_d;
    assign frame_fall = ~frame_valid_q & frame_valid_d;
    assign pixel      = frame_valid_q & line_valid_q & (frame_rise | in_frame_q);
    assign frame_end  = frame_fall & in_frame_q;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            in_frame_q  <= 1'b0;
            line_open_q <= 1'b0;
        end else begin
            if (frame_rise) begin
                in_frame_q <= 1'b1;
            end else if (frame_fall) begin
                in_frame_q <= 1'b0;
            end

            line_open_q <= pixel;
        end
    end

    // ------------------------------------------------------------------------
    // Word of this edge
    // ------------------------------------------------------------------------
    // Every edge gives one word at most. A rise that carries a pixel writes only the line start
    // word, because the reader takes a pixel word outside a frame as the frame start as well.
    assign pixel_word = {line_open_q ? PIX_PIXEL : PIX_LINE_START, data_q};

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            word_valid_q <= 1'b0;
        end else begin
            word_valid_q <= frame_rise | frame_end | pixel;
        end
    end

    always_ff @(posedge pix_clk) begin
        if (pixel) begin
            word_q <= pixel_word;
        end else if (frame_rise) begin
            word_q <= {PIX_FRAME_START, 10'd0};
        end else begin
            word_q <= {PIX_FRAME_END, 10'd0};
        end
    end

    // A word that meets a full FIFO is dropped. At the specified clock ratio the FIFO does not
    // fill, because an edge gives one word at most and the reader takes one word per core cycle,
    // pausing only for four cycles after a captured frame and before line buffer writes.
    assign fifo_wr_en   = word_valid_q & ~fifo_full;
    assign fifo_wr_data = word_q;

endmodule
