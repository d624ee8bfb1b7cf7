VERSION 5.8 ;
DESIGN d2d_top ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M6 WIDTH 160 SPACING 64
    ;
END NONDEFAULTRULES
NETS 2
    - clock_trunk_west_1_out ( clock_trunk_west_1 Y ) ( clock_trunk_west_2 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 0 1000 ) ( 100000 * )
      NEW M5 ( 0 0 ) ( * 1000 )
      NEW M5 ( 0 1000 ) VIA56
      NEW M4 ( 0 0 ) VIA45 ;
    - clock_tap_0_1_out ( clock_tap_0_1 Y ) ( u_link0 clk ) + USE CLOCK
      + ROUTED M6 ( 0 2000 ) ( 50000 * )
      NEW M6 ( 50000 2000 ) VIA56 ;
END NETS
END DESIGN
