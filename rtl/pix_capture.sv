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
    logic        first_valid;
    logic [11:0] first_word;
    logic        second_valid;
    logic        pixel_lost;
    logic        word_valid_q;
    logic [11:0] word_q;
    logic        spare_valid_q;
    logic [11:0] spare_q;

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

            line_open_q <= pixel & ~pixel_lost;
        end
    end

    // ------------------------------------------------------------------------
    // Words of this edge
    // ------------------------------------------------------------------------
    // Frame words carry no pixel. A pixel at the rising edge of frame valid follows the frame
    // start as a second word.
    assign pixel_word = {line_open_q ? PIX_PIXEL : PIX_LINE_START, data_q};

    always_comb begin
        first_valid = frame_rise | frame_end | pixel;
        if (frame_rise) begin
            first_word = {PIX_FRAME_START, 10'd0};
        end else if (frame_end) begin
            first_word = {PIX_FRAME_END, 10'd0};
        end else begin
            first_word = pixel_word;
        end
    end

    assign second_valid = frame_rise & pixel;

    // ------------------------------------------------------------------------
    // FIFO word and spare word
    // ------------------------------------------------------------------------
    // The spare holds the second word until an edge without a word. It can still be full at the
    // next frame start only after a frame whose line valid never fell and a single edge of frame
    // blanking. A pixel at that rise is then lost, and the line starts at the following pixel.
    assign pixel_lost = spare_valid_q & second_valid;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            word_valid_q  <= 1'b0;
            spare_valid_q <= 1'b0;
        end else if (spare_valid_q) begin
            word_valid_q  <= 1'b1;
            spare_valid_q <= first_valid;
        end else begin
            word_valid_q  <= first_valid;
            spare_valid_q <= second_valid;
        end
    end

    always_ff @(posedge pix_clk) begin
        if (spare_valid_q) begin
            word_q  <= spare_q;
            spare_q <= first_word;
        end else begin
            word_q  <= first_word;
            spare_q <= pixel_word;
        end
    end

    // A word that meets a full FIFO is dropped. At the specified clock ratio that takes a single
    // pix_clk cycle of frame blanking, or a run of frames a few cycles long, because the reader
    // pauses after every frame end.
    assign fifo_wr_en   = word_valid_q & ~fifo_full;
    assign fifo_wr_data = word_q;

endmodule
