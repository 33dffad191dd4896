VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdma_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.000 BY 60.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.000 0.000 30.024 0.400 ;
    END
  END clk
END tdma_channel

END LIBRARY
