VERSION 5.7 ;
MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16.720 BY 84.000 ;
END fakeram_256x128

END LIBRARY
