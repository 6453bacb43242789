VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nechako_vtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_writer.u_fifo_lo.u_macro fakeregfile_128x64 + FIXED ( 40000 2160 ) W ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
END COMPONENTS
PINS 4 ;
    - vtx0_valid + NET vtx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 50000 104120 ) N ;
    - slot0_valid + NET slot0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 70000 ) N ;
END PINS
NETS 4 ;
    - vtx0_valid ( PIN vtx0_valid ) + USE SIGNAL ;
    - slot0_valid ( PIN slot0_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
