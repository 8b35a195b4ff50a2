// ============================================================================
// bist_collar.sv  BIST bus register and read compare per macro
// ============================================================================

module bist_collar #(
    parameter int ADDR_W = 11,
    parameter int DATA_W = 64,
    parameter int DEPTH  = 2048
) (
    input  logic              clk,
    input  logic              rst_n,

    // Controller bus
    input  logic              bist_clear,
    input  logic              bist_en,
    input  logic              bist_men,
    input  logic              bist_wen,
    input  logic              bist_ren,
    input  logic [10:0]       bist_addr,
    input  logic              bist_data,

    // Macro BIST pins
    output logic              sram_bist_en,
    output logic              sram_bist_men,
    output logic              sram_bist_wen,
    output logic              sram_bist_ren,
    output logic [ADDR_W-1:0] sram_bist_addr,
    output logic [DATA_W-1:0] sram_bist_din,
    input  logic [DATA_W-1:0] sram_dout_q,

    output logic              fail
);

    localparam logic [11:0] DEPTH_LIMIT = 12'(DEPTH);

    logic in_range;
    logic data_q;
    logic check_1_q;
    logic check_2_q;
    logic expect_1_q;
    logic expect_2_q;
    logic mismatch;

    // Addresses beyond the macro are skipped
    assign in_range = ({1'b0, bist_addr} < DEPTH_LIMIT);

    // ------------------------------------------------------------------------
    // Bus register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_bist_en   <= 1'b0;
            sram_bist_men  <= 1'b0;
            sram_bist_wen  <= 1'b0;
            sram_bist_ren  <= 1'b0;
            sram_bist_addr <= '0;
            data_q         <= 1'b0;
        end else begin
            sram_bist_en   <= bist_en;
            sram_bist_men  <= bist_men & in_range;
            sram_bist_wen  <= bist_wen;
            sram_bist_ren  <= bist_ren;
            sram_bist_addr <= bist_addr[ADDR_W-1:0];
            data_q         <= bist_data;
        end
    end

    assign sram_bist_din = {DATA_W{data_q}};

    // ------------------------------------------------------------------------
    // Read compare, aligned with the capture register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_1_q  <= 1'b0;
            check_2_q  <= 1'b0;
            expect_1_q <= 1'b0;
            expect_2_q <= 1'b0;
        end else begin
            check_1_q  <= sram_bist_en & sram_bist_men & sram_bist_ren & ~sram_bist_wen;
            check_2_q  <= check_1_q;
            expect_1_q <= data_q;
            expect_2_q <= expect_1_q;
        end
    end

    assign mismatch = (sram_dout_q != {DATA_W{expect_2_q}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (check_2_q & mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
