VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vpa_top
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50 59.5 50.2 60 ;
    END
  END clk
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10 0.5 10.2 ;
    END
  END pix_data[0]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  80 5 80.2 5.5 ;
    END
  END res_valid
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  90 0 90.2 0.5 ;
    END
  END res_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  10 0 12 60 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 60 ;
    LAYER Metal2 ;
     RECT  0 0 100 60 ;
    LAYER Metal3 ;
     RECT  0 0 100 60 ;
    LAYER Metal4 ;
     RECT  0 0 100 60 ;
    LAYER Metal5 ;
     RECT  0 0 60 60 ;
     RECT  40 0 100 60 ;
    LAYER TopMetal1 ;
     RECT  0 0 50 60 ;
  END
END vpa_top
END LIBRARY
