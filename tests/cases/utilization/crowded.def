VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 7560 ) ;

ROW ROW_0 CoreSite 0 0 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 40 BY 1 STEP 480 0 ;

COMPONENTS 5 ;
- u_reg0 sg13g2_dfrbp_1 + PLACED ( 0 0 ) N ;
- u_buf sg13g2_buf_4 + PLACED ( 14400 0 ) N ;
- u_reg1 sg13g2_dfrbp_1 + PLACED ( 0 3780 ) FS ;
- u_inv sg13g2_inv_1 + PLACED ( 14400 3780 ) FS ;
- u_fill sg13g2_fill_1 + PLACED ( 18720 3780 ) FS ;
END COMPONENTS

END DESIGN
