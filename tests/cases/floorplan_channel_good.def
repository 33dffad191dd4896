VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdma_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66100 134950 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1150 BY 485 STEP 54 270 ;
COMPONENTS 8 ;
    - u_queue fakeram7_64x256 + FIXED ( 2000 86150 ) FN ;
    - u_stage_west fakeram_256x128 + FIXED ( 2000 2000 ) FN ;
    - u_stage_east fakeram_256x128 + FIXED ( 47380 2000 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 25000 22000 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 27000 22000 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 29000 22000 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 31000 22000 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 42000 32000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 30000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 31000 0 ) N ;
    - ar_valid + NET ar_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 32000 0 ) N ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 33000 0 ) N ;
    - sp_valid + NET sp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 34000 134950 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 35000 134950 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 36000 134950 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 37000 134950 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 38000 134950 ) N ;
END PINS
NETS 7 ;
    - n_si0 ( PIN scan_in[0] ) ( u_buf A ) + USE SIGNAL ;
    - n_si0b ( u_buf Y ) ( u_flop0 SI ) + USE SIGNAL ;
    - n_q0 ( u_flop0 QN ) ( u_flop1 SI ) + USE SIGNAL ;
    - n_q1 ( u_flop1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - n_si1 ( PIN scan_in[1] ) ( u_flop2 SI ) + USE SIGNAL ;
    - n_q2 ( u_flop2 QN ) ( u_flop3 SI ) + USE SIGNAL ;
    - n_q3 ( u_flop3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
