# Written by make_cases.tcl in this folder. Island 1 has no XOR2x2_ASAP7_75t_R (spare_1_25 is gone).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1580 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1580 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1580 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1580 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1580 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 1580 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 1580 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 1580 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 1580 BY 1 STEP 54 0 ;
COMPONENTS 68 ;
    - spare_0_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 2160 1620 ) N ;
    - spare_0_tie1 TIELOx1_ASAP7_75t_R + FIXED ( 2160 1890 ) FS ;
    - spare_0_tie2 TIELOx1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - spare_0_tie3 TIELOx1_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - spare_0_0 SDFHx1_ASAP7_75t_R + FIXED ( 2322 1620 ) N ;
    - spare_0_1 SDFHx1_ASAP7_75t_R + FIXED ( 2322 1890 ) FS ;
    - spare_0_2 SDFHx1_ASAP7_75t_R + FIXED ( 2322 2160 ) N ;
    - spare_0_3 SDFHx1_ASAP7_75t_R + FIXED ( 2322 2430 ) FS ;
    - spare_0_4 INVx2_ASAP7_75t_R + FIXED ( 3672 1620 ) N ;
    - spare_0_5 INVx2_ASAP7_75t_R + FIXED ( 3672 1890 ) FS ;
    - spare_0_6 INVx2_ASAP7_75t_R + FIXED ( 3672 2160 ) N ;
    - spare_0_7 INVx2_ASAP7_75t_R + FIXED ( 3672 2430 ) FS ;
    - spare_0_8 NAND2x1_ASAP7_75t_R + FIXED ( 3888 1620 ) N ;
    - spare_0_9 NAND2x1_ASAP7_75t_R + FIXED ( 3888 1890 ) FS ;
    - spare_0_10 NAND2x1_ASAP7_75t_R + FIXED ( 3888 2160 ) N ;
    - spare_0_11 NOR2x1_ASAP7_75t_R + FIXED ( 3888 2430 ) FS ;
    - spare_0_12 NOR2x1_ASAP7_75t_R + FIXED ( 4212 1620 ) N ;
    - spare_0_13 NOR2x1_ASAP7_75t_R + FIXED ( 4212 1890 ) FS ;
    - spare_0_14 AND2x2_ASAP7_75t_R + FIXED ( 4212 2160 ) N ;
    - spare_0_15 AND2x2_ASAP7_75t_R + FIXED ( 4212 2430 ) FS ;
    - spare_0_16 AOI22x1_ASAP7_75t_R + FIXED ( 4536 1620 ) N ;
    - spare_0_17 AOI22x1_ASAP7_75t_R + FIXED ( 4536 1890 ) FS ;
    - spare_0_18 OAI22x1_ASAP7_75t_R + FIXED ( 4536 2160 ) N ;
    - spare_0_19 OAI22x1_ASAP7_75t_R + FIXED ( 4536 2430 ) FS ;
    - spare_0_20 AO21x1_ASAP7_75t_R + FIXED ( 5076 1620 ) N ;
    - spare_0_21 NAND3x1_ASAP7_75t_R + FIXED ( 5076 1890 ) FS ;
    - spare_0_22 NAND3x1_ASAP7_75t_R + FIXED ( 5076 2160 ) N ;
    - spare_0_23 NOR3x1_ASAP7_75t_R + FIXED ( 5076 2430 ) FS ;
    - spare_0_24 OR2x2_ASAP7_75t_R + FIXED ( 5400 1620 ) N ;
    - spare_0_25 XOR2x2_ASAP7_75t_R + FIXED ( 5670 1890 ) FS ;
    - spare_0_26 BUFx4_ASAP7_75t_R + FIXED ( 5670 2160 ) N ;
    - spare_1_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 23760 2700 ) N ;
    - spare_1_tie1 TIELOx1_ASAP7_75t_R + FIXED ( 23760 2970 ) FS ;
    - spare_1_tie2 TIELOx1_ASAP7_75t_R + FIXED ( 23760 3240 ) N ;
    - spare_1_tie3 TIELOx1_ASAP7_75t_R + FIXED ( 23760 3510 ) FS ;
    - spare_1_0 SDFHx1_ASAP7_75t_R + FIXED ( 23922 2700 ) N ;
    - spare_1_1 SDFHx1_ASAP7_75t_R + FIXED ( 23922 2970 ) FS ;
    - spare_1_2 SDFHx1_ASAP7_75t_R + FIXED ( 23922 3240 ) N ;
    - spare_1_3 SDFHx1_ASAP7_75t_R + FIXED ( 23922 3510 ) FS ;
    - spare_1_4 INVx2_ASAP7_75t_R + FIXED ( 25272 2700 ) N ;
    - spare_1_5 INVx2_ASAP7_75t_R + FIXED ( 25272 2970 ) FS ;
    - spare_1_6 INVx2_ASAP7_75t_R + FIXED ( 25272 3240 ) N ;
    - spare_1_7 INVx2_ASAP7_75t_R + FIXED ( 25272 3510 ) FS ;
    - spare_1_8 NAND2x1_ASAP7_75t_R + FIXED ( 25488 2700 ) N ;
    - spare_1_9 NAND2x1_ASAP7_75t_R + FIXED ( 25488 2970 ) FS ;
    - spare_1_10 NAND2x1_ASAP7_75t_R + FIXED ( 25488 3240 ) N ;
    - spare_1_11 NOR2x1_ASAP7_75t_R + FIXED ( 25488 3510 ) FS ;
    - spare_1_12 NOR2x1_ASAP7_75t_R + FIXED ( 25812 2700 ) N ;
    - spare_1_13 NOR2x1_ASAP7_75t_R + FIXED ( 25812 2970 ) FS ;
    - spare_1_14 AND2x2_ASAP7_75t_R + FIXED ( 25812 3240 ) N ;
    - spare_1_15 AND2x2_ASAP7_75t_R + FIXED ( 25812 3510 ) FS ;
    - spare_1_16 AOI22x1_ASAP7_75t_R + FIXED ( 26136 2700 ) N ;
    - spare_1_17 AOI22x1_ASAP7_75t_R + FIXED ( 26136 2970 ) FS ;
    - spare_1_18 OAI22x1_ASAP7_75t_R + FIXED ( 26136 3240 ) N ;
    - spare_1_19 OAI22x1_ASAP7_75t_R + FIXED ( 26136 3510 ) FS ;
    - spare_1_20 AO21x1_ASAP7_75t_R + FIXED ( 26676 2700 ) N ;
    - spare_1_21 NAND3x1_ASAP7_75t_R + FIXED ( 26676 2970 ) FS ;
    - spare_1_22 NAND3x1_ASAP7_75t_R + FIXED ( 26676 3240 ) N ;
    - spare_1_23 NOR3x1_ASAP7_75t_R + FIXED ( 26676 3510 ) FS ;
    - spare_1_24 OR2x2_ASAP7_75t_R + FIXED ( 27000 2700 ) N ;
    - spare_1_26 BUFx4_ASAP7_75t_R + FIXED ( 27270 3240 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - u_invert INVx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - u_combine NAND2x1_ASAP7_75t_R + PLACED ( 14202 2160 ) N ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2430 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 79920 540 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 80028 540 ) N ;
    - u_decap DECAPx1_ASAP7_75t_R + PLACED ( 80136 540 ) N ;
END COMPONENTS
PINS 3 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 0 1350 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 0 2430 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 86400 3510 ) N ;
END PINS
NETS 14 ;
    - spare_0_low0 ( spare_0_tie0 L ) ( spare_0_0 CLK ) ( spare_0_0 D ) ( spare_0_0 SE ) ( spare_0_0 SI ) ( spare_0_4 A ) ( spare_0_8 A ) ( spare_0_8 B ) ( spare_0_12 A ) ( spare_0_12 B ) ( spare_0_16 A1 ) ( spare_0_16 A2 ) ( spare_0_16 B1 ) ( spare_0_16 B2 ) ( spare_0_20 A1 ) ( spare_0_20 A2 ) ( spare_0_20 B ) ( spare_0_24 A ) ( spare_0_24 B ) + USE SIGNAL ;
    - spare_0_low1 ( spare_0_tie1 L ) ( spare_0_1 CLK ) ( spare_0_1 D ) ( spare_0_1 SE ) ( spare_0_1 SI ) ( spare_0_5 A ) ( spare_0_9 A ) ( spare_0_9 B ) ( spare_0_13 A ) ( spare_0_13 B ) ( spare_0_17 A1 ) ( spare_0_17 A2 ) ( spare_0_17 B1 ) ( spare_0_17 B2 ) ( spare_0_21 A ) ( spare_0_21 B ) ( spare_0_21 C ) ( spare_0_25 A ) ( spare_0_25 B ) + USE SIGNAL ;
    - spare_0_low2 ( spare_0_tie2 L ) ( spare_0_2 CLK ) ( spare_0_2 D ) ( spare_0_2 SE ) ( spare_0_2 SI ) ( spare_0_6 A ) ( spare_0_10 A ) ( spare_0_10 B ) ( spare_0_14 A ) ( spare_0_14 B ) ( spare_0_18 A1 ) ( spare_0_18 A2 ) ( spare_0_18 B1 ) ( spare_0_18 B2 ) ( spare_0_22 A ) ( spare_0_22 B ) ( spare_0_22 C ) ( spare_0_26 A ) + USE SIGNAL ;
    - spare_0_low3 ( spare_0_tie3 L ) ( spare_0_3 CLK ) ( spare_0_3 D ) ( spare_0_3 SE ) ( spare_0_3 SI ) ( spare_0_7 A ) ( spare_0_11 A ) ( spare_0_11 B ) ( spare_0_15 A ) ( spare_0_15 B ) ( spare_0_19 A1 ) ( spare_0_19 A2 ) ( spare_0_19 B1 ) ( spare_0_19 B2 ) ( spare_0_23 A ) ( spare_0_23 B ) ( spare_0_23 C ) + USE SIGNAL ;
    - spare_1_low0 ( spare_1_tie0 L ) ( spare_1_0 CLK ) ( spare_1_0 D ) ( spare_1_0 SE ) ( spare_1_0 SI ) ( spare_1_4 A ) ( spare_1_8 A ) ( spare_1_8 B ) ( spare_1_12 A ) ( spare_1_12 B ) ( spare_1_16 A1 ) ( spare_1_16 A2 ) ( spare_1_16 B1 ) ( spare_1_16 B2 ) ( spare_1_20 A1 ) ( spare_1_20 A2 ) ( spare_1_20 B ) ( spare_1_24 A ) ( spare_1_24 B ) + USE SIGNAL ;
    - spare_1_low1 ( spare_1_tie1 L ) ( spare_1_1 CLK ) ( spare_1_1 D ) ( spare_1_1 SE ) ( spare_1_1 SI ) ( spare_1_5 A ) ( spare_1_9 A ) ( spare_1_9 B ) ( spare_1_13 A ) ( spare_1_13 B ) ( spare_1_17 A1 ) ( spare_1_17 A2 ) ( spare_1_17 B1 ) ( spare_1_17 B2 ) ( spare_1_21 A ) ( spare_1_21 B ) ( spare_1_21 C ) + USE SIGNAL ;
    - spare_1_low2 ( spare_1_tie2 L ) ( spare_1_2 CLK ) ( spare_1_2 D ) ( spare_1_2 SE ) ( spare_1_2 SI ) ( spare_1_6 A ) ( spare_1_10 A ) ( spare_1_10 B ) ( spare_1_14 A ) ( spare_1_14 B ) ( spare_1_18 A1 ) ( spare_1_18 A2 ) ( spare_1_18 B1 ) ( spare_1_18 B2 ) ( spare_1_22 A ) ( spare_1_22 B ) ( spare_1_22 C ) ( spare_1_26 A ) + USE SIGNAL ;
    - spare_1_low3 ( spare_1_tie3 L ) ( spare_1_3 CLK ) ( spare_1_3 D ) ( spare_1_3 SE ) ( spare_1_3 SI ) ( spare_1_7 A ) ( spare_1_11 A ) ( spare_1_11 B ) ( spare_1_15 A ) ( spare_1_15 B ) ( spare_1_19 A1 ) ( spare_1_19 A2 ) ( spare_1_19 B1 ) ( spare_1_19 B2 ) ( spare_1_23 A ) ( spare_1_23 B ) ( spare_1_23 C ) + USE SIGNAL ;
    - din ( PIN din ) ( u_capture D ) ( u_combine B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_capture CLK ) ( u_launch CLK ) + USE SIGNAL ;
    - q_n ( u_capture QN ) ( u_invert A ) + USE SIGNAL ;
    - d_n ( u_invert Y ) ( u_combine A ) + USE SIGNAL ;
    - combined ( u_combine Y ) ( u_launch D ) + USE SIGNAL ;
    - dout ( u_launch QN ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
