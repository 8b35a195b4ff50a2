// ============================================================================
// spi_slave.sv  SPI mode 0 slave with request toggle
// ============================================================================

module spi_slave (
    input  logic        spi_sclk,
    input  logic        rst_n,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        req_toggle,
    output logic        req_write,
    output logic [6:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] ack_rdata
);

    // ------------------------------------------------------------------------
    // Transfer reset
    // ------------------------------------------------------------------------
    // The bit counter and shift register clear asynchronously while spi_cs_n
    // is high, because spi_sclk does not run between transfers.
    logic transfer_rst_n;

    assign transfer_rst_n = rst_n & ~spi_cs_n;

    // ------------------------------------------------------------------------
    // Answer toggle
    // ------------------------------------------------------------------------
    logic ack_sync;

    sync_2ff u_ack_sync (
        .clk   (spi_sclk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Edge decode
    // ------------------------------------------------------------------------
    // Rising edges seen in this transfer, so edge n is decoded at count n - 1
    logic [5:0]  count;
    logic [30:0] shift;
    logic        advance;
    logic        edge_address;
    logic        edge_load;
    logic        edge_write;
    logic        edge_data;
    logic [31:0] answer;

    assign advance      = (count != 6'd48);
    assign edge_address = (count == 6'd7);
    assign edge_load    = (count == 6'd15) & ~req_write;
    assign edge_write   = (count == 6'd39) & req_write;
    assign edge_data    = (count >= 6'd16) & (count <= 6'd46) & ~req_write;
    assign answer       = (ack_sync == req_toggle) ? ack_rdata : 32'hFFFF_FFFF;

    // ------------------------------------------------------------------------
    // Bit counter, shift register and MISO
    // ------------------------------------------------------------------------
    always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            count    <= '0;
            shift    <= '0;
            spi_miso <= 1'b0;
        end else begin
            if (advance) begin
                count <= count + 6'd1;
            end

            if (edge_load) begin
                shift <= answer[30:0];
            end else if (advance) begin
                shift <= {shift[29:0], spi_mosi};
            end

            if (edge_load) begin
                spi_miso <= answer[31];
            end else if (edge_data) begin
                spi_miso <= shift[30];
            end else begin
                spi_miso <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------------------
    // Cleared by rst_n alone, so a write that reached edge 40 survives any
    // later rise of spi_cs_n.
    always_ff @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_addr   <= '0;
            req_wdata  <= '0;
        end else begin
            if (edge_address) begin
                req_write <= ~shift[6];
                req_addr  <= {shift[5:0], spi_mosi};
            end

            if (edge_write) begin
                req_wdata <= {shift[30:0], spi_mosi};
            end

            if ((edge_address & shift[6]) | edge_write) begin
                req_toggle <= ~req_toggle;
            end
        end
    end

endmodule
