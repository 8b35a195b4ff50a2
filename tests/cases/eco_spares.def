# ============================================================================
# eco_spares.def  One spare cluster, a logic cell near it and one 330 um away, in 16 rows
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 404160 75600 ) ;

ROW ROW_0 CoreSite 10080 7560 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 18900 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 22680 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 26460 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 30240 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 34020 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 37800 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 41580 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 45360 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 49140 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 52920 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 56700 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 60480 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 64260 FS DO 800 BY 1 STEP 480 0 ;

TRACKS X 0 DO 842 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 180 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 842 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 180 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 842 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 180 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 842 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 180 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 842 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 180 STEP 420 LAYER Metal5 ;

COMPONENTS 14 ;
    - spare_0_aoi21 sg13g2_a21oi_1 + PLACED ( 17760 15120 ) N ;
    - spare_0_buf2 sg13g2_buf_2 + PLACED ( 20640 7560 ) N ;
    - spare_0_buf8 sg13g2_buf_8 + PLACED ( 23040 7560 ) N ;
    - spare_0_flop sg13g2_sdfrbp_1 + PLACED ( 12000 11340 ) FS ;
    - spare_0_inv sg13g2_inv_2 + PLACED ( 12000 15120 ) N ;
    - spare_0_mux2 sg13g2_mux2_1 + PLACED ( 12000 7560 ) N ;
    - spare_0_nand2 sg13g2_nand2_1 + PLACED ( 13920 15120 ) N ;
    - spare_0_nor2 sg13g2_nor2_1 + PLACED ( 15840 15120 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 10080 7560 ) N ;
    - spare_0_tie_1 sg13g2_tielo + PLACED ( 10080 11340 ) FS ;
    - spare_0_tie_2 sg13g2_tielo + PLACED ( 10080 15120 ) N ;
    - spare_0_xor2 sg13g2_xor2_1 + PLACED ( 16800 7560 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 350400 37800 ) N ;
    - u_near sg13g2_buf_1 + PLACED ( 60000 37800 ) N ;
END COMPONENTS

PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -140 ) ( 480 140 ) + PLACED ( 0 39900 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -140 ) ( 480 140 ) + PLACED ( 403680 39900 ) N ;
END PINS

NETS 6 ;
    - in_a ( PIN in_a ) ( u_near A ) ;
    - n_data ( u_near X ) ( u_far A ) ;
    - out_y ( u_far Y ) ( PIN out_y ) ;
    - spare_0_tie_0_lo ( spare_0_tie_0 L_LO ) ( spare_0_mux2 A0 )
      ( spare_0_mux2 A1 ) ( spare_0_mux2 S ) ( spare_0_xor2 A )
      ( spare_0_xor2 B ) ( spare_0_buf2 A ) ( spare_0_buf8 A ) ;
    - spare_0_tie_1_lo ( spare_0_tie_1 L_LO ) ( spare_0_flop D )
      ( spare_0_flop SCD ) ( spare_0_flop SCE ) ( spare_0_flop RESET_B )
      ( spare_0_flop CLK ) ;
    - spare_0_tie_2_lo ( spare_0_tie_2 L_LO ) ( spare_0_inv A )
      ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A )
      ( spare_0_nor2 B ) ( spare_0_aoi21 A1 ) ( spare_0_aoi21 A2 )
      ( spare_0_aoi21 B1 ) ;
END NETS

END DESIGN
