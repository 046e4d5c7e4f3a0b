VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102060 93420 ) ;
ROW ROW_0 asap7sc7p5t 9180 1080 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 9180 1350 FS DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ctx_nco.u_macro fakeregfile_32x46 + FIXED ( 1080 1104 ) N ;
    - u_ctx_track.u_macro fakeregfile_32x46 + FIXED ( 1080 18960 ) FN ;
    - u_sym_mem.u_macro fakeregfile_128x64 + FIXED ( 1080 57744 ) FN ;
    - u_bin_mem.u_macro fakeregfile_128x64 + FIXED ( 92592 57744 ) N ;
    - u_loop.phase_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 41000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -49950 -144 ) ( 49950 144 )
        + FIXED ( 51030 3624 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 42 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40020 ) E ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 6480 ) ( 102060 10384 ) ;
END BLOCKAGES
END DESIGN
