# Abstract whose M9 strap is under an obstruction, on which the abstract check must fail
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blocked
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 0 10.024 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 1 5.6 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14 1 15.6 9 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0.2 20 10 ;
    LAYER M9 ;
     RECT  0 0 3 10 ;
     RECT  6.6 0 13 10 ;
     RECT  15 0 20 10 ;
  END
END blocked
END LIBRARY
