VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdma_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 123.066 BY 60.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.512 0.000 61.536 0.400 ;
    END
  END clk
END tdma_channel

END LIBRARY
