# macros that the flow checks must refuse: one unfixed and outside the
# core, overlapping ones, one rotated, and supply pins on no net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macros ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 400680 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 2000 BY 1 STEP 480 0 ;
TRACKS X 0 DO 2084 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 954 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 2084 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 954 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 2084 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 954 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 2084 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 954 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 2084 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 954 STEP 420 LAYER Metal5 ;
COMPONENTS 4 ;
    - bank_a RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 20160 30240 ) N ;
    - bank_b RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 120000 100000 ) N ;
    - bank_c RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 500000 100000 ) E ;
    - flop sg13g2_dfrbpq_1 + PLACED ( 9600 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 200340 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 999960 200340 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( flop CLK ) + USE SIGNAL ;
    - q ( PIN q ) ( flop Q ) + USE SIGNAL ;
END NETS
END DESIGN
