VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nechako_vtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 10000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 2400 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + PLACED ( 20520 2400 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) + USE SIGNAL ;
    - scan_in_delayed ( hold1 Y ) ( chain_a SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( chain_a D ) ( chain_b D ) ( chain_a SE ) ( chain_b SE ) + USE SIGNAL ;
    - link ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - chain_end ( chain_b QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
