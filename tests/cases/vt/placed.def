VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - u_c NAND2xp33_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u_d BUFx2_ASAP7_75t_SL
      + PLACED ( 1404 1080 ) N ;
    - u_e INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - \u_mem\[0\] fakeregfile_128x64 + FIXED ( 5000 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1188 1350 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 1296 1350 ) FS ;
END COMPONENTS
END DESIGN
