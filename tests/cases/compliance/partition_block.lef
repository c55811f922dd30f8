VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO partition_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN partition_block 0 0 ;
  SIZE 40.32 BY 30.24 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 19.82 0 20.02 0.72 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
      RECT 0 1 40.32 30.24 ;
    LAYER Metal4 ;
      RECT 0 1 40.32 30.24 ;
  END
END partition_block

END LIBRARY
