VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 15 ;
    - u_core.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_core.next$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - _102_ AND2x2_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - u_mem fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 3000 ) N ;
    - rebuffer2 INVx2_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1000 5000 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 3000 5000 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - TAP_TAPCELL_ROW_0_6 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILL_0_7 DECAPx4_ASAP7_75t_R + PLACED ( 7000 3000 ) N ;
    - FILL_0_8 FILLER_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
    - FILLER_0_9 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - a_buffered ( input1 Y ) ( _101_ A ) ( rebuffer2 A ) + USE SIGNAL ;
    - n1 ( _101_ Y ) ( hold5 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 1000 ) ( 5000 5000 ) ;
    - n1_held ( hold5 Y ) ( u_core.state$_DFF_P_ D ) ;
    - q1 ( u_core.state$_DFF_P_ QN ) ( hold3 A ) ( _102_ A )
      ( u_mem clk ) + USE SIGNAL ;
    - q1_held ( hold3 Y ) ( hold4 A ) ;
    - q1_shift ( hold4 Y ) ( u_core.next$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 3000 5000 ) ( 3000 1000 )
      NEW M3 ( 3000 1000 ) ( 3000 900 ) ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
END NETS
END DESIGN
