VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lce
  FOREIGN lce 0 0 ;
  CLASS BLOCK ;
  SIZE 197.64 BY 98.82 ;
  PIN hw_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.152 98.736 1.176 98.82 ;
    END
  END hw_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  23.5 16.28 25 33 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 197.64 98.82 ;
  END
END lce
END LIBRARY
