VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE core
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 1.0 BY 43.0 ;
END core

MACRO LOGIC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 28.68 BY 40.0 ;
  SITE core ;
END LOGIC

MACRO DFF
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 1.0 ;
  SITE core ;
END DFF

MACRO FILLER
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 40.0 ;
  SITE core ;
END FILLER

MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16.72 BY 84.0 ;
END fakeram_256x128

END LIBRARY
