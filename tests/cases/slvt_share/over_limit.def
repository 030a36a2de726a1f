VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 6000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 500 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 700 1080 ) N ;
END COMPONENTS
END DESIGN
