// ============================================================================
// sram_fault_pkg.sv  Stuck read bits for the SRAM fault models
// ============================================================================

package sram_fault_pkg;

    // Raised by the bench, read by the models in tb/models
    bit stuck_on = 1'b0;

    // Macro instances and the read bit of each that sticks at 1
    localparam string BANK_PLACE   = "u_channel_2.u_bank_s1.u_macro";
    localparam int    BANK_BIT     = 37;
    localparam string RECORD_PLACE = "u_match_store.u_sram.u_macro";
    localparam int    RECORD_BIT   = 5;

    // The netlists keep the instance names, flattened into escaped ones
    function automatic bit path_has(string path, string place);
        for (int i = 0; i + place.len() <= path.len(); i++)
            if (path.substr(i, i + place.len() - 1) == place)
                return 1'b1;
        return 1'b0;
    endfunction

endpackage
