// ============================================================================
// RM_IHPSG13_1P_64x64_c2_bm_bist.v  Kit SRAM core with a stuck read bit
// ============================================================================

// Stands in for the kit's model of the macro in every simulation. It wraps
// the kit's behavioural core unchanged and ORs one read bit to 1 while the
// bench raises sram_fault_pkg::stuck_on, in the one instance that the
// package names.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input          A_CLK,
    input          A_MEN,
    input          A_WEN,
    input          A_REN,
    input  [5:0]   A_ADDR,
    input  [63:0]  A_DIN,
    input          A_DLY,
    output [63:0]  A_DOUT,
    input  [63:0]  A_BM,
    input          A_BIST_CLK,
    input          A_BIST_EN,
    input          A_BIST_MEN,
    input          A_BIST_WEN,
    input          A_BIST_REN,
    input  [5:0]   A_BIST_ADDR,
    input  [63:0]  A_BIST_DIN,
    input  [63:0]  A_BIST_BM
);

    wire [63:0] core_dout;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (64),
        .P_ADDR_WIDTH (6)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (core_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // Stuck read bit
    reg [63:0] stuck_mask = '0;

    initial begin
        if (sram_fault_pkg::path_has($sformatf("%m"), sram_fault_pkg::RECORD_PLACE))
            stuck_mask[sram_fault_pkg::RECORD_BIT] = 1'b1;
    end

    assign A_DOUT = sram_fault_pkg::stuck_on ? (core_dout | stuck_mask) : core_dout;

endmodule
