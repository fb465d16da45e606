# Partition view for the channel check's bad input: 47 x 16 um, pins on the south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lsq_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 47 BY 16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.988 0 20.012 0.5 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.988 0 11.012 0.5 ;
    END
  END d
END lsq_bank

END LIBRARY
