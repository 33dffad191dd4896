VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdma_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1090554 83700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20195 BY 310 STEP 54 270 ;
COMPONENTS 8 ;
    - u_chan0 tdma_channel + FIXED ( 12000 11880 ) N ;
    - u_chan1 tdma_channel + FIXED ( 146784 11880 ) N ;
    - u_chan2 tdma_channel + FIXED ( 281568 11880 ) N ;
    - u_chan3 tdma_channel + FIXED ( 416352 11880 ) N ;
    - u_chan4 tdma_channel + FIXED ( 551136 11880 ) N ;
    - u_chan5 tdma_channel + FIXED ( 685920 11880 ) N ;
    - u_chan6 tdma_channel + FIXED ( 820704 11880 ) N ;
    - u_chan7 tdma_channel + FIXED ( 955488 11880 ) N ;
END COMPONENTS
END DESIGN
