# Written by tests/cases/spares_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdma_case_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1071 BY 214 STEP 54 270 ;
COMPONENTS 77 ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 3024 2970 ) FS ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 30024 2970 ) FS ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 55998 2970 ) FS ;
    - u_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 3024 29970 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 30024 29970 ) FS ;
    - u_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 55998 29970 ) FS ;
    - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 3024 55890 ) FS ;
    - u_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 30024 55890 ) FS ;
    - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 55998 55890 ) FS ;
    - u_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 11988 19980 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 40014 9990 ) FS ;
    - u_inv4 INVx1_ASAP7_75t_R + PLACED ( 19980 41850 ) FS ;
    - u_nand3 NAND2x1_ASAP7_75t_R + PLACED ( 48006 47790 ) FS ;
    - u_inv5 INVx1_ASAP7_75t_R + PLACED ( 38016 33750 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 29970 ) FS ;
    - u_tap1 TAPCELL_ASAP7_75t_R + FIXED ( 58806 29970 ) FS ;
    - u_fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 30510 29970 ) FS ;
    - spare_g01_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 13878 14580 ) N ;
    - spare_g01_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 14040 14580 ) N ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 14202 14580 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 14526 14580 ) N ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 14850 14580 ) N ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 15174 14580 ) N ;
    - spare_g01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 15498 14580 ) N ;
    - spare_g01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 15660 14580 ) N ;
    - spare_g01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 15822 14580 ) N ;
    - spare_g01_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 12528 14850 ) FS ;
    - spare_g01_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 13068 14850 ) FS ;
    - spare_g01_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 13608 14850 ) FS ;
    - spare_g01_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 14256 14850 ) FS ;
    - spare_g01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 14742 14850 ) FS ;
    - spare_g01_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 16092 14850 ) FS ;
    - spare_g02_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 43902 14580 ) N ;
    - spare_g02_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 44064 14580 ) N ;
    - spare_g02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 44226 14580 ) N ;
    - spare_g02_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 44550 14580 ) N ;
    - spare_g02_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 44874 14580 ) N ;
    - spare_g02_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 45198 14580 ) N ;
    - spare_g02_inv_0 INVx1_ASAP7_75t_R + PLACED ( 45522 14580 ) N ;
    - spare_g02_inv_1 INVx1_ASAP7_75t_R + PLACED ( 45684 14580 ) N ;
    - spare_g02_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 45846 14580 ) N ;
    - spare_g02_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 42552 14850 ) FS ;
    - spare_g02_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 43092 14850 ) FS ;
    - spare_g02_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 43632 14850 ) FS ;
    - spare_g02_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 44280 14850 ) FS ;
    - spare_g02_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 44766 14850 ) FS ;
    - spare_g02_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 46116 14850 ) FS ;
    - spare_g03_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 13878 44550 ) FS ;
    - spare_g03_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 14040 44550 ) FS ;
    - spare_g03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 14202 44550 ) FS ;
    - spare_g03_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 14526 44550 ) FS ;
    - spare_g03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 14850 44550 ) FS ;
    - spare_g03_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 15174 44550 ) FS ;
    - spare_g03_inv_0 INVx1_ASAP7_75t_R + PLACED ( 15498 44550 ) FS ;
    - spare_g03_inv_1 INVx1_ASAP7_75t_R + PLACED ( 15660 44550 ) FS ;
    - spare_g03_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 15822 44550 ) FS ;
    - spare_g03_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 12528 44820 ) N ;
    - spare_g03_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 13068 44820 ) N ;
    - spare_g03_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 13608 44820 ) N ;
    - spare_g03_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 14256 44820 ) N ;
    - spare_g03_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 14742 44820 ) N ;
    - spare_g03_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 16092 44820 ) N ;
    - spare_g04_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 43902 44550 ) FS ;
    - spare_g04_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 44064 44550 ) FS ;
    - spare_g04_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 44226 44550 ) FS ;
    - spare_g04_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 44550 44550 ) FS ;
    - spare_g04_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 44874 44550 ) FS ;
    - spare_g04_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 45198 44550 ) FS ;
    - spare_g04_inv_0 INVx1_ASAP7_75t_R + PLACED ( 45522 44550 ) FS ;
    - spare_g04_inv_1 INVx1_ASAP7_75t_R + PLACED ( 45684 44550 ) FS ;
    - spare_g04_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 45846 44550 ) FS ;
    - spare_g04_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 42552 44820 ) N ;
    - spare_g04_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 43092 44820 ) N ;
    - spare_g04_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 43632 44820 ) N ;
    - spare_g04_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 44280 44820 ) N ;
    - spare_g04_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 44766 44820 ) N ;
    - spare_g04_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 46116 44820 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 20000 0 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 40000 0 ) N ;
END PINS
NETS 13 ;
    - in_a ( PIN in_a ) ( u_inv0 A ) ;
    - n0 ( u_inv0 Y ) ( u_nand0 A ) ( u_nand0 B ) ;
    - n1 ( u_nand0 Y ) ( u_buf0 A ) ;
    - n2 ( u_nor0 Y ) ( u_inv3 A ) ;
    - out_y ( u_buf0 Y ) ( PIN out_y ) ;
    - spare_g01_lo ( spare_g01_tielo_0 L ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_buf_0 A ) ( spare_g01_aoi22_0 A1 ) ( spare_g01_aoi22_0 A2 ) ( spare_g01_aoi22_0 B1 ) ( spare_g01_aoi22_0 B2 ) ( spare_g01_xor2_0 A ) ( spare_g01_xor2_0 B ) ( spare_g01_ao22_0 A1 ) ( spare_g01_ao22_0 A2 ) ( spare_g01_ao22_0 B1 ) ( spare_g01_ao22_0 B2 ) ( spare_g01_flop_0 CLK ) ( spare_g01_flop_0 D ) ( spare_g01_flop_0 SE ) ( spare_g01_flop_0 SI ) ( spare_g01_flop_1 CLK ) ( spare_g01_flop_1 D ) ( spare_g01_flop_1 SE ) ( spare_g01_flop_1 SI ) ;
    - spare_g01_hi ( spare_g01_tiehi_0 H ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_oai22_0 A1 ) ( spare_g01_oai22_0 A2 ) ( spare_g01_oai22_0 B1 ) ( spare_g01_oai22_0 B2 ) ;
    - spare_g02_lo ( spare_g02_tielo_0 L ) ( spare_g02_nor2_0 A ) ( spare_g02_nor2_0 B ) ( spare_g02_nor2_1 A ) ( spare_g02_nor2_1 B ) ( spare_g02_inv_0 A ) ( spare_g02_inv_1 A ) ( spare_g02_buf_0 A ) ( spare_g02_aoi22_0 A1 ) ( spare_g02_aoi22_0 A2 ) ( spare_g02_aoi22_0 B1 ) ( spare_g02_aoi22_0 B2 ) ( spare_g02_xor2_0 A ) ( spare_g02_xor2_0 B ) ( spare_g02_ao22_0 A1 ) ( spare_g02_ao22_0 A2 ) ( spare_g02_ao22_0 B1 ) ( spare_g02_ao22_0 B2 ) ( spare_g02_flop_0 CLK ) ( spare_g02_flop_0 D ) ( spare_g02_flop_0 SE ) ( spare_g02_flop_0 SI ) ( spare_g02_flop_1 CLK ) ( spare_g02_flop_1 D ) ( spare_g02_flop_1 SE ) ( spare_g02_flop_1 SI ) ;
    - spare_g02_hi ( spare_g02_tiehi_0 H ) ( spare_g02_nand2_0 A ) ( spare_g02_nand2_0 B ) ( spare_g02_nand2_1 A ) ( spare_g02_nand2_1 B ) ( spare_g02_oai22_0 A1 ) ( spare_g02_oai22_0 A2 ) ( spare_g02_oai22_0 B1 ) ( spare_g02_oai22_0 B2 ) ;
    - spare_g03_lo ( spare_g03_tielo_0 L ) ( spare_g03_nor2_0 A ) ( spare_g03_nor2_0 B ) ( spare_g03_nor2_1 A ) ( spare_g03_nor2_1 B ) ( spare_g03_inv_0 A ) ( spare_g03_inv_1 A ) ( spare_g03_buf_0 A ) ( spare_g03_aoi22_0 A1 ) ( spare_g03_aoi22_0 A2 ) ( spare_g03_aoi22_0 B1 ) ( spare_g03_aoi22_0 B2 ) ( spare_g03_xor2_0 A ) ( spare_g03_xor2_0 B ) ( spare_g03_ao22_0 A1 ) ( spare_g03_ao22_0 A2 ) ( spare_g03_ao22_0 B1 ) ( spare_g03_ao22_0 B2 ) ( spare_g03_flop_0 CLK ) ( spare_g03_flop_0 D ) ( spare_g03_flop_0 SE ) ( spare_g03_flop_0 SI ) ( spare_g03_flop_1 CLK ) ( spare_g03_flop_1 D ) ( spare_g03_flop_1 SE ) ( spare_g03_flop_1 SI ) ;
    - spare_g03_hi ( spare_g03_tiehi_0 H ) ( spare_g03_nand2_0 A ) ( spare_g03_nand2_0 B ) ( spare_g03_nand2_1 A ) ( spare_g03_nand2_1 B ) ( spare_g03_oai22_0 A1 ) ( spare_g03_oai22_0 A2 ) ( spare_g03_oai22_0 B1 ) ( spare_g03_oai22_0 B2 ) ;
    - spare_g04_lo ( spare_g04_tielo_0 L ) ( spare_g04_nor2_0 A ) ( spare_g04_nor2_0 B ) ( spare_g04_nor2_1 A ) ( spare_g04_nor2_1 B ) ( spare_g04_inv_0 A ) ( spare_g04_inv_1 A ) ( spare_g04_buf_0 A ) ( spare_g04_aoi22_0 A1 ) ( spare_g04_aoi22_0 A2 ) ( spare_g04_aoi22_0 B1 ) ( spare_g04_aoi22_0 B2 ) ( spare_g04_xor2_0 A ) ( spare_g04_xor2_0 B ) ( spare_g04_ao22_0 A1 ) ( spare_g04_ao22_0 A2 ) ( spare_g04_ao22_0 B1 ) ( spare_g04_ao22_0 B2 ) ( spare_g04_flop_0 CLK ) ( spare_g04_flop_0 D ) ( spare_g04_flop_0 SE ) ( spare_g04_flop_0 SI ) ( spare_g04_flop_1 CLK ) ( spare_g04_flop_1 D ) ( spare_g04_flop_1 SE ) ( spare_g04_flop_1 SI ) ;
    - spare_g04_hi ( spare_g04_tiehi_0 H ) ( spare_g04_nand2_0 A ) ( spare_g04_nand2_0 B ) ( spare_g04_nand2_1 A ) ( spare_g04_nand2_1 B ) ( spare_g04_oai22_0 A1 ) ( spare_g04_oai22_0 A2 ) ( spare_g04_oai22_0 B1 ) ( spare_g04_oai22_0 B2 ) ;
END NETS
END DESIGN
