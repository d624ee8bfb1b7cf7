VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO d2d_link
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 176.000 BY 133.000 ;
END d2d_link

END LIBRARY
