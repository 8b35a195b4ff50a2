# ============================================================================
# settings.tcl  Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology, cell and pad views are the platform's, as sign-off reads them.
# The SRAM views are the kit's: the platform's slow 2048x64 Liberty gives
# A_DOUT a max_capacitance of 6.4e-14 pF.
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs      [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]

set frame_bank_master     RM_IHPSG13_1P_2048x64_c2_bm_bist
set line_buffer_master    RM_IHPSG13_1P_256x16_c2_bm_bist
set template_master       RM_IHPSG13_2P_256x16_c2_bm_bist
set match_records_master  RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $frame_bank_master $line_buffer_master $template_master $match_records_master]

set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# Liberty by corner: standard cells, SRAMs, pads
set corner_names  {slow fast typ}
array set cell_corner  {slow slow_1p08V_125C   fast fast_1p32V_m40C   typ typ_1p20V_25C}
array set sram_corner  {slow slow_1p08V_125C   fast fast_1p32V_m55C   typ typ_1p20V_25C}
array set pad_corner   {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C typ typ_1p2V_3p3V_25C}

proc corner_libs {corner} {
    global kit_dir macro_masters cell_corner sram_corner pad_corner
    set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $macro_masters {
        lappend libs $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
    }
    lappend libs $kit_dir/sg13g2_io/lib/sg13g2_io_$pad_corner($corner).lib
    return $libs
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set top_module     pipestone
set flop_cell      sg13g2_dfrbp_1
set scan_flop_cell sg13g2_sdfrbp_1
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set synth_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1
                    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dllr*
                    sg13g2_dlh* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set buffer_cells   {sg13g2_buf_* sg13g2_dlygate*}
set tie_cells      {sg13g2_tiehi sg13g2_tielo}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name          CoreSite
set core_utilization   0.53
set row_height         3.78
set site_width         0.48

# Pad ring, from the die edge inwards: seal ring margin, bond pad, pad cell,
# then the core ring and a gap before the first row
set sealring_offset    70.0
set bondpad_size       70.0
set pad_length         180.0
set pad_to_core        50.0
set pad_margin         [expr {$sealring_offset + $bondpad_size + $pad_length + $pad_to_core}]

set corner_cell        sg13g2_Corner
set pad_fillers        {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads by side, listed west to east (north, south) or south to north (east, west)
set pads(north) {u_pad_iovdd_n0 u_pad_vdd_n0 u_pad_vss_n0 u_pad_rst_n u_pad_core_clk
                 u_pad_irq u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovss_n0}
set pads(west)  {u_pad_vss_w0 u_pad_vdd_w0 u_pad_pix_data_0 u_pad_pix_data_1 u_pad_pix_data_2
                 u_pad_pix_data_3 u_pad_pix_data_4 u_pad_pix_line_valid u_pad_iovdd_w0
                 u_pad_pix_clk u_pad_iovss_w0 u_pad_pix_frame_valid u_pad_pix_data_5
                 u_pad_pix_data_6 u_pad_pix_data_7 u_pad_pix_data_8 u_pad_pix_data_9
                 u_pad_vdd_w1 u_pad_vss_w1}
set pads(east)  {u_pad_vss_e0 u_pad_vdd_e0 u_pad_rpt_data_0 u_pad_rpt_data_1 u_pad_rpt_data_2
                 u_pad_rpt_data_3 u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_rpt_data_4 u_pad_rpt_data_5
                 u_pad_rpt_data_6 u_pad_rpt_data_7 u_pad_rpt_valid u_pad_rpt_clk u_pad_rpt_ready
                 u_pad_rpt_data_8 u_pad_rpt_data_9 u_pad_rpt_data_10 u_pad_rpt_data_11
                 u_pad_iovdd_e1 u_pad_iovss_e1 u_pad_rpt_data_12 u_pad_rpt_data_13
                 u_pad_rpt_data_14 u_pad_rpt_data_15 u_pad_vdd_e1 u_pad_vss_e1}
set pads(south) {u_pad_vss_s0 u_pad_vdd_s0 u_pad_bist_go u_pad_bist_done u_pad_bist_fail
                 u_pad_iovdd_s0 u_pad_iovss_s0 u_pad_spi_cs_n u_pad_spi_sclk u_pad_spi_mosi
                 u_pad_spi_miso u_pad_iovdd_s1 u_pad_iovss_s1 u_pad_scan_en u_pad_test_mode
                 u_pad_vdd_s1 u_pad_vss_s1}

# Frame banks: two columns of four, each channel holding bank k of both
# stores face to face (store s1 R0 above, store s0 MX below)
set bank_pattern       {u_core.u_frame_store.u_channel_%d.u_bank_%s.u_macro}
set bank_edge_inset    250.0
set channel_height     150.0
set bank_column(0)     west
set bank_column(1)     west
set bank_column(2)     east
set bank_column(3)     east
set bank_tier(0)       0
set bank_tier(1)       1
set bank_tier(2)       0
set bank_tier(3)       1

# Middle-band macros: name, position as fractions of the middle band and
# core height (centre of the macro), orientation
set line_buffer_inst   u_core.u_front_end.u_line_sram.u_macro
set template_inst      u_core.u_template_buffer.u_sram.u_macro
set match_records_inst u_core.u_match_store.u_sram.u_macro
set line_buffer_place  {0.30 0.15 R0}
set template_place     {0.50 0.55 R0}
set match_records_place {0.50 0.00 MX}

set macro_halo         10.0
set macro_orientations {R0 MX}

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

set signal_layers      {Metal2 Metal5}
set clock_layers       {Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set ring_layers        {TopMetal1 TopMetal2}
set ring_width         10.0
set ring_spacing       3.0
set ring_core_offset   6.0
set strap_m5_width     2.2
set strap_m5_pitch     30.0
set strap_top1_width   5.0
set strap_top1_pitch   75.6
set strap_top2_width   5.0
set strap_top2_pitch   75.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set place_dont_use     {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
                        sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_antennanp
                        sg13g2_decap_* sg13g2_fill_*}
set setup_derate_early 0.95
set setup_derate_late  1.05
set placement_wns_limit -0.58

# ----------------------------------------------------------------------------
# Clock trunk estimate
# ----------------------------------------------------------------------------

set trunk_buffer       sg13g2_buf_16
set trunk_step         400.0
set insertion_limit    3.5
