VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdma_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 590000 83700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10925 BY 310 STEP 54 270 ;
COMPONENTS 8 ;
    - u_chan0 tdma_channel + FIXED ( 12000 11880 ) N ;
    - u_chan1 tdma_channel + FIXED ( 84000 11880 ) N ;
    - u_chan2 tdma_channel + FIXED ( 156000 11880 ) N ;
    - u_chan3 tdma_channel + FIXED ( 228000 11880 ) N ;
    - u_chan4 tdma_channel + FIXED ( 302000 11880 ) N ;
    - u_chan5 tdma_channel + FIXED ( 374000 11880 ) N ;
    - u_chan6 tdma_channel + FIXED ( 446000 11880 ) N ;
    - u_chan7 tdma_channel + FIXED ( 518000 11880 ) N ;
END COMPONENTS
END DESIGN
