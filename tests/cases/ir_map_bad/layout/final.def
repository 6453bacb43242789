VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nechako_vtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 32400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - fill_a FILLER_ASAP7_75t_R + PLACED ( 2322 2160 ) N ;
    - fill_b FILLER_ASAP7_75t_R + PLACED ( 3456 2430 ) FS ;
    - u_macro fakeregfile_64x64 + FIXED ( 4160 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -14040 ) ( 272 14040 )
        + FIXED ( 16200 16200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -14040 ) ( 272 14040 )
        + FIXED ( 15528 16200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 10800 0 ) N ;
END PINS
END DESIGN
