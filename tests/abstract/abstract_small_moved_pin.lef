# Small abstract whose pin b[1] lies 0.576 um west of its place in abstract_small.gds.txt
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_small
  FOREIGN abstract_small 0 0 ;
  CLASS BLOCK ;
  SIZE 11.52 BY 5.76 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.436 2.016 11.52 2.04 ;
    END
  END a
  PIN b[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.304 5.676 2.336 5.76 ;
    END
  END b[0]
  PIN b[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.032 5.676 4.064 5.76 ;
    END
  END b[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3 0 3.64 5.76 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7 0 7.64 5.76 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 11.52 5.76 ;
    LAYER M2 ;
     RECT  0 0 11.52 5.76 ;
    LAYER M3 ;
     RECT  0 0 11.52 5.76 ;
    LAYER M4 ;
     RECT  0 0 11.52 5.76 ;
    LAYER M5 ;
     RECT  0 0 11.52 5.76 ;
    LAYER M6 ;
     RECT  0 0 11.52 5.76 ;
    LAYER M7 ;
     RECT  0 0 11.52 5.76 ;
    LAYER M8 ;
     RECT  0 1 11.52 1.32 ;
  END
END abstract_small

END LIBRARY
