VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpa_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via1_2_2000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 3780 ) via1_2_2000_440_1_2_410_410 ;
END SPECIALNETS
END DESIGN
