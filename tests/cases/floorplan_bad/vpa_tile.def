# a tile that the floorplan check must refuse: square and nearly empty, one
# chain instead of two, wired to D and with a flop clocked by scan_en, a bank
# pin on the west edge, supplies on Metal4, and w_x_in[0] 2.1 um off e_x_out[0]
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpa_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 100170 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 190 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 10080 3780 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 40320 3780 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 50400 99810 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 40320 99810 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 30240 99810 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 60480 99810 ) N ;
    - w_x_in[0] + NET w_x_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 90300 ) N ;
    - e_x_out[0] + NET e_x_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 100440 88200 ) N ;
    - n_rdata[0] + NET n_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 20160 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER Metal4 ( -900 -50000 ) ( 900 50000 ) + FIXED ( 20000 50085 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER Metal4 ( -900 -50000 ) ( 900 50000 ) + FIXED ( 70000 50085 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - chain_0 ( flop_a Q ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b Q ) + USE SIGNAL ;
    - w_x_in[0] ( PIN w_x_in[0] ) ( flop_a D ) + USE SIGNAL ;
    - e_x_out[0] ( PIN e_x_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
