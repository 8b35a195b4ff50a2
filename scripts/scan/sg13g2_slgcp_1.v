// ============================================================================
// sg13g2_slgcp_1.v  Clock gate model for netlist simulation
// ============================================================================

// Liberty gives this cell only a statetable, which read_liberty leaves out
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;
endmodule
