VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107460 98820 ) ;
COMPONENTS 8 ;
    - FILLER_100_1059 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 58266 28080 ) N ;
    - FILLER_100_1098 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 60372 28080 ) N ;
    - FILLER_100_1102 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 60588 28080 ) N ;
    - PHY_EDGE_ROW_0_2_Left_225 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9180 1080 ) N ;
    - TAP_TAPCELL_ROW_101_2_866 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 59076 28350 ) FS ;
    - u_bin_mem.u_macro fakeregfile_128x64 + FIXED ( 97948 64128 ) N ;
    - u_searcher.post_state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 80730 23490 ) FS ;
    - u_searcher.post_state\[1\]$_DFF_P__4 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 81108 23760 ) FN ;
END COMPONENTS
END DESIGN
