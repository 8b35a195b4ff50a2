# ============================================================================
# floorplan_bad.def  Floorplan that breaks orientation, keep-out and pad rules
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pipestone ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3764000 3764000 ) ;

ROW ROW_0 CoreSite 370080 370440 N DO 6300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 370080 3386880 FS DO 6300 BY 1 STEP 480 0 ;

TRACKS X 0 DO 7841 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 8961 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 8961 STEP 420 LAYER Metal2 ;
TRACKS Y 0 DO 7841 STEP 480 LAYER Metal2 ;

COMPONENTS 4 ;
    - u_core.u_frame_store.u_channel_0.u_bank_s0.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 620160 370440 ) W ;
    - u_near_macro sg13g2_buf_1 + PLACED ( 625000 1160000 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 3444000 1800000 ) W ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1700000 3444000 ) S ;
END COMPONENTS

END DESIGN
