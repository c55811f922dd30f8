VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN partition_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320160 151200 ) ;

ROW ROW_0 CoreSite 0 3780 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 84 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- u_block_buffer sg13g2_buf_4 + PLACED ( 4800 3780 ) N ;
- u_sram_buffer sg13g2_buf_4 + PLACED ( 14400 3780 ) N ;
- u_block partition_block + FIXED ( 10080 20160 ) N ;
- u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 60000 20160 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal4 ( -100 -100 ) ( 100 100 )
  + FIXED ( 2000 100 ) N ;
END PINS

NETS 3 ;
- clk ( PIN clk ) ( u_block_buffer A ) ( u_sram_buffer A ) + USE CLOCK
  + ROUTED Metal4 ( 2000 100 ) ( * 10920 )
  NEW Metal5 ( 2000 10920 ) ( 15000 * ) ;
- block_clk ( u_block_buffer X ) ( u_block clk ) + USE CLOCK
  + ROUTED Metal3 ( 5760 5670 ) ( 30000 * )
  NEW Metal4 ( 30000 5670 ) ( * 20160 ) ;
- sram_clk ( u_sram_buffer X ) ( u_sram A_CLK ) + USE CLOCK
  + ROUTED Metal3 ( 15360 5670 ) ( 172690 * )
  NEW Metal2 ( 172690 5670 ) ( * 20160 ) ;
END NETS

END DESIGN
