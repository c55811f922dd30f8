VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;

ROW ROW_0 CoreSite 0 3780 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 84 BY 1 STEP 480 0 ;

COMPONENTS 5 ;
- u_root sg13g2_buf_4 + PLACED ( 4800 3780 ) N ;
- u_neigh sg13g2_inv_1 + PLACED ( 14400 3780 ) N ;
- u_reg0 sg13g2_dfrbp_1 + PLACED ( 15840 3780 ) N ;
- u_reg1 sg13g2_dfrbp_1 + PLACED ( 9600 7560 ) FS ;
- u_fill sg13g2_fill_1 + PLACED ( 23520 7560 ) FS ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -100 ) ( 100 100 )
  + FIXED ( 100 5000 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK
  + ROUTED Metal2 ( 100 5000 ) ( 20000 * ) ;
- clknet ( u_root X ) ( u_reg0 CLK ) ( u_reg1 CLK ) + USE CLOCK ;
- on_track ( u_neigh Y ) ( u_reg0 D )
  + ROUTED Metal5 ( 2000 10080 ) ( 30000 * ) ;
- clear_track ( u_reg0 Q ) ( u_neigh A )
  + ROUTED Metal5 ( 2000 10920 ) ( 30000 * ) ;
- next_to_track ( u_reg1 Q )
  + ROUTED Metal5 ( 2000 11340 ) ( 30000 * ) ;
- within_spacing ( u_reg1 D )
  + ROUTED Metal5 ( 2000 13080 ) ( 30000 * ) ;
END NETS

END DESIGN
