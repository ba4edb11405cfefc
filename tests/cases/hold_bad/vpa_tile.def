VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpa_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 7 ;
    - launch sg13g2_dfrbpq_1 + PLACED ( 480 3780 ) N ;
    - capture sg13g2_dfrbpq_1 + PLACED ( 480 7560 ) FS ;
    - buffer sg13g2_buf_1 + PLACED ( 10560 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 10560 7560 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 14400 7560 ) FS ;
    - holder sg13g2_buf_1 + PLACED ( 14400 3780 ) N ;
    - fill sg13g2_fill_8 + PLACED ( 480 11340 ) N ;
END COMPONENTS
END DESIGN
