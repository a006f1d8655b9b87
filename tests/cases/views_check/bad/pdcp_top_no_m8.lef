VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pdcp_top
  FOREIGN pdcp_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  19.976 10.000 20.000 10.024 ;
    END
  END clk_core
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 8.000 0.024 8.024 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 12.000 0.024 12.024 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.000 0.000 5.600 20.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14.000 0.000 15.600 20.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 20 ;
    LAYER M2 ;
     RECT  0 0 20 20 ;
    LAYER M3 ;
     RECT  0 0 20 20 ;
    LAYER M4 ;
     RECT  0 0 20 20 ;
    LAYER M5 ;
     RECT  0 0 20 20 ;
    LAYER M6 ;
     RECT  0 0 20 20 ;
    LAYER M7 ;
     RECT  0 0 20 20 ;
  END
END pdcp_top
END LIBRARY
