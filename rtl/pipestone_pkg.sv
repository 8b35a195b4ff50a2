// ============================================================================
// pipestone_pkg.sv  Shared constants and codes
// ============================================================================

package pipestone_pkg;

    // Site status codes
    localparam logic [2:0] STATUS_ACCEPTED    = 3'd0;
    localparam logic [2:0] STATUS_WEAK        = 3'd1;
    localparam logic [2:0] STATUS_BORDER      = 3'd2;
    localparam logic [2:0] STATUS_FRAME       = 3'd3;
    localparam logic [2:0] STATUS_DENOMINATOR = 3'd4;
    localparam logic [2:0] STATUS_RANGE       = 3'd5;
    localparam logic [2:0] STATUS_ROWS        = 3'd6;
    localparam logic [2:0] STATUS_DISABLED    = 3'd7;

    // Pixel FIFO word kinds
    localparam logic [1:0] PIX_PIXEL       = 2'd0;
    localparam logic [1:0] PIX_LINE_START  = 2'd1;
    localparam logic [1:0] PIX_FRAME_START = 2'd2;
    localparam logic [1:0] PIX_FRAME_END   = 2'd3;

    // Report packet
    localparam logic [15:0] PACKET_HEADER = 16'h5AC3;
    localparam int          PACKET_WORDS  = 34;

    // Identification
    localparam logic [15:0] CHIP_ID      = 16'h5053;
    localparam logic [7:0]  CHIP_VERSION = 8'h01;

    // Frame bank geometry
    localparam int BANK_ADDR_W = 11;
    localparam int BANK_DATA_W = 64;

endpackage
