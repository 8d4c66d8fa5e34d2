VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dcu
  FOREIGN dcu 0 0 ;
  CLASS BLOCK ;
  SIZE 372.816 BY 96.39 ;
  PIN core_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.0 0.084 48.024 ;
    END
  END core_req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  366.46 2.151 367.86 94.239 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 372.816 96.39 ;
    LAYER M9 ;
     RECT  0 0 372.816 96.39 ;
  END
END dcu

END LIBRARY
