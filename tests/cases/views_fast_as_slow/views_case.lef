VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 10.73 5.4 10.8 ;
    END
  END clk_core
  PIN d_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.168 0.084 3.192 ;
    END
  END d_in
  PIN q_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.716 3.168 10.8 3.192 ;
    END
  END q_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.0 0 3.6 10.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.2 0 6.8 10.8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M2 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M3 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M4 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M5 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M6 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M7 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M8 ;
     RECT  0 0 10.8 10.8 ;
  END
END views_case
END LIBRARY
