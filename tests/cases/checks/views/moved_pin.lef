# Cut down from an abstract of make views: M7 is left open, and moved_pin_gds.py draws in_valid 0.096 um higher and one M9 shape beside the supply pin.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eqs_top
  FOREIGN eqs_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10 0.084 10.024 ;
    END
  END in_valid
  PIN thru_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0 10.012 0.084 ;
    END
  END thru_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 2.151 5.8 17.849 ;
    END
  END VDD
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
    LAYER M8 ;
     RECT  0 0 20 20 ;
  END
END eqs_top
END LIBRARY
