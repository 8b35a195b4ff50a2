// ============================================================================
// scan_out_mux.sv  Test-mode select of one scan chain output
// ============================================================================

module scan_out_mux (
    input  logic data_in,
    input  logic scan_in,
    input  logic test_mode,
    output logic data_out
);

    // Kept although scan_in is tied low in the RTL, because scan insertion
    // connects the chain end to it later.
    (* keep *)
    sg13g2_mux2_1 u_mux (
        .X  (data_out),
        .A0 (data_in),
        .A1 (scan_in),
        .S  (test_mode)
    );

endmodule
