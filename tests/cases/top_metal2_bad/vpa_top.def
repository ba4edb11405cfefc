VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - buffer sg13g2_buf_1 + PLACED ( 20160 22680 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 50000 50000 ) TopVia2EWNS ;
END SPECIALNETS
END DESIGN
