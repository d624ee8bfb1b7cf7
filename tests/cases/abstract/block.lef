# Hand-written abstract of a 10 by 8 um block with two pins on its west edge
# (M6) and one on its north edge (M5), each row covered by one grown strip,
# as the layout tool writes them.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 8 ;
  PIN in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.24 0.5 2.272 ;
    END
  END in[0]
  PIN in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.032 0.5 4.064 ;
    END
  END in[1]
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 7.5 6.012 8 ;
    END
  END out
  OBS
    LAYER M5 ;
     RECT  1.004 7.5 9.123 8 ;
     RECT  2.5 1.25 3.125 6.875 ;
    LAYER M6 ;
     RECT  0 2.24 0.5 5.1 ;
     RECT  0.3 6.1234 7.7777 6.5 ;
     RECT  1.5 1.5 4.25 2.125 ;
  END
END blk

END LIBRARY
