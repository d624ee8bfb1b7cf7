VERSION 5.8 ;
DESIGN d2d_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176256 133920 ) ;
COMPONENTS 5 ;
    - u_tx.count_reg SDFHx1_ASAP7_75t_R + FIXED ( 5000 5000 ) N ;
    - u_retry_buffer.u_ram0.u_macro fakeram_256x128 + FIXED ( 76896 19440 ) FN ;
    - u_retry_buffer.u_ram1.u_macro fakeram_256x128 + FIXED ( 108000 19440 ) N ;
    - u_retry_buffer.u_ram2.u_macro fakeram_256x128 + FIXED ( 127008 19440 ) FN ;
    - u_retry_buffer.u_ram3.u_macro fakeram_256x128 + FIXED ( 158112 19440 ) N ;
END COMPONENTS
END DESIGN
