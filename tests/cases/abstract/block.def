# Hand-written routed DEF of the block above: the pins' nets enter straight,
# except in[1], whose wire jogs on M6 inside the strip, and net n7, which
# runs on M6 across the west strip.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
PINS 3 ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS )
      + ROUTED M5 120 + SHAPE STRIPE ( 8000 0 ) ( 8000 7000 ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - in[0] ( PIN in[0] ) + USE SIGNAL
      + ROUTED M6 ( 16 2256 ) ( 444 * ) VIA56
      NEW M5 ( 444 2256 ) ( * 1900 ) ;
    - in[1] ( PIN in[1] ) + USE SIGNAL
      + ROUTED M6 ( 16 4048 ) ( 400 * )
      NEW M6 ( 400 3800 ) ( 1200 * ) ;
    - out ( PIN out ) + USE SIGNAL
      + ROUTED M5 ( 6000 7988 ) ( * 6000 ) ;
    - n7 + USE SIGNAL
      + ROUTED M6 ( 200 5600 ) ( 3000 * ) ;
END NETS
END DESIGN
