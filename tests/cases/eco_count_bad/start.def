VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 10000 0 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_c NAND2xp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 270 ) FS ;
    - u_e INVx2_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
    - u_f BUFx4_ASAP7_75t_R + PLACED ( 7000 270 ) FS ;
    - u_g NOR2xp33_ASAP7_75t_R + PLACED ( 8000 540 ) N ;
    - u_h INVx1_ASAP7_75t_R + PLACED ( 9000 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11216 0 ) N ;
END COMPONENTS
END DESIGN
