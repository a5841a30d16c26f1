VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO urc_lane
  FOREIGN urc_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 441.072 BY 114.48 ;
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.124 0 82.156 0.4 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  82.88 114.08 82.912 114.48 ;
    END
  END in_data[1]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  180.56 0 180.592 0.4 ;
    END
  END out_valid
  PIN out_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.38 0 181.412 0.4 ;
    END
  END out_ready
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.1 0.4 60.132 ;
    END
  END spare_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT  2.16 10.0 441.072 10.5 ;
      LAYER M9 ;
        RECT  9.96 2.151 11.56 112.329 ;
    END
  END VDD
END urc_lane

END LIBRARY
