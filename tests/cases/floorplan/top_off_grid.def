VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 390528 150660 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 7232 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 7232 BY 1 STEP 54 0 ;
TRACKS X 16 DO 6102 STEP 64 LAYER M7 ;
TRACKS X 12 DO 8136 STEP 48 LAYER M5 ;
TRACKS X 9 DO 10848 STEP 36 LAYER M3 ;
COMPONENTS 2 ;
    - u_link0 d2d_link + FIXED ( 9940 4860 ) N ;
    - u_link1 d2d_link + FIXED ( 194400 4860 ) N ;
END COMPONENTS
END DESIGN
