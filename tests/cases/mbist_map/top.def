VERSION 5.8 ;
DESIGN d2d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 382320 145800 ) ;
COMPONENTS 2 ;
    - u_link0 d2d_link + FIXED ( 9936 0 ) N ;
    - u_link1 d2d_link + FIXED ( 196128 0 ) N ;
END COMPONENTS
END DESIGN
