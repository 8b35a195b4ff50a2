// ============================================================================
// report_port.sv  Report FIFO and valid/ready output stage
// ============================================================================

module report_port (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        wr_en,
    input  logic [15:0] wr_data,
    output logic        wr_full,

    input  logic        rpt_clk,
    input  logic        rpt_rst_n,
    output logic [15:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,

    input  logic        test_mode,
    input  logic [7:0]  scan_out
);

    logic        rd_en;
    logic [15:0] rd_data;
    logic        rd_empty;
    logic        load;
    logic [15:0] data_q;

    gray_fifo #(
        .WIDTH      (16),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .rd_clk   (rpt_clk),
        .rd_rst_n (rpt_rst_n),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty)
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    assign load  = ~rpt_valid | rpt_ready;
    assign rd_en = load & ~rd_empty;

    always_ff @(posedge rpt_clk or negedge rpt_rst_n) begin
        if (!rpt_rst_n) begin
            rpt_valid <= 1'b0;
            data_q    <= '0;
        end else if (load) begin
            rpt_valid <= ~rd_empty;
            if (!rd_empty) begin
                data_q <= rd_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scan chain outputs
    // ------------------------------------------------------------------------
    assign rpt_data[15:8] = data_q[15:8];

    for (genvar i = 0; i < 8; i++) begin : g_scan
        scan_out_mux u_scan_out_mux (
            .data_in   (data_q[i]),
            .scan_in   (scan_out[i]),
            .test_mode (test_mode),
            .data_out  (rpt_data[i])
        );
    end

endmodule
