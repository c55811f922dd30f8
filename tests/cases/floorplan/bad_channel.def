VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dds_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;

ROW ROW_0 CoreSite 10080 10080 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 161700 N DO 791 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 165480 FS DO 791 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 286020 N DO 791 BY 1 STEP 480 0 ;

COMPONENTS 5 ;
- u_envelope_sram RM_IHPSG13_1P_256x16_c2_bm_bist + PLACED ( 20160 167000 ) FS ;
- flop_a sg13g2_sdfrbpq_1 + PLACED ( 100320 10080 ) N ;
- flop_b sg13g2_sdfrbpq_1 + PLACED ( 120480 10080 ) N ;
- flop_plain sg13g2_dfrbpq_1 + PLACED ( 140160 10080 ) N ;
- buffer_a sg13g2_buf_1 + PLACED ( 160320 10080 ) N ;
END COMPONENTS

PINS 6 ;
- smp_clk + NET smp_clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -150 0 ) ( 150 600 ) + PLACED ( 390000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 0 ) ( 150 600 ) + PLACED ( 385000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 0 ) ( 150 600 ) + PLACED ( 380000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 0 ) ( 150 600 ) + PLACED ( 375000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 0 ) ( 150 600 ) + PLACED ( 200000 300000 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 0 ) ( 150 600 ) + PLACED ( 370000 0 ) N ;
END PINS

NETS 8 ;
- smp_clk ( PIN smp_clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_plain CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) ;
- chain_a ( flop_a Q ) ( buffer_a A )
  + ROUTED TopMetal1 ( 105000 12000 ) ( 160500 12000 ) ;
- chain_b ( buffer_a X ) ( flop_b SCD ) ;
- scan_out[0] ( flop_b Q ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
END NETS

END DESIGN
