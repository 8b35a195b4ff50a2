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

    logic [9:0] data_q;
    logic       line_valid_q;
    logic       frame_valid_q;
    logic       frame_valid_d;
    logic       in_frame_q;
    logic       started_q;
    logic       line_open_q;
    logic       frame_rise;
    logic       frame_fall;
    logic       pixel;
    logic       frame_end;
    logic [1:0] kind;
    logic       word_valid_q;
    logic [1:0] word_kind_q;
    logic [9:0] word_data_q;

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
    assign frame_end  = frame_fall & started_q;

    always_comb begin
        if (frame_end) begin
            kind = PIX_FRAME_END;
        end else if (!started_q) begin
            kind = PIX_FRAME_START;
        end else if (!line_open_q) begin
            kind = PIX_LINE_START;
        end else begin
            kind = PIX_PIXEL;
        end
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            in_frame_q  <= 1'b0;
            started_q   <= 1'b0;
            line_open_q <= 1'b0;
        end else begin
            if (frame_rise) begin
                in_frame_q <= 1'b1;
            end else if (frame_fall) begin
                in_frame_q <= 1'b0;
            end

            if (frame_fall) begin
                started_q <= 1'b0;
            end else if (pixel) begin
                started_q <= 1'b1;
            end

            line_open_q <= line_valid_q & (line_open_q | pixel);
        end
    end

    // ------------------------------------------------------------------------
    // FIFO word
    // ------------------------------------------------------------------------
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            word_valid_q <= 1'b0;
            word_kind_q  <= PIX_PIXEL;
        end else begin
            word_valid_q <= pixel | frame_end;
            word_kind_q  <= kind;
        end
    end

    always_ff @(posedge pix_clk) begin
        word_data_q <= data_q;
    end

    // A word that meets a full FIFO is dropped. This cannot happen at the specified clock ratio.
    assign fifo_wr_en   = word_valid_q & ~fifo_full;
    assign fifo_wr_data = {word_kind_q, word_data_q};

endmodule
