VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 15 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_link0 d2d_link + FIXED ( 10000 8000 ) N ;
    - u_link1 d2d_link + FIXED ( 22000 8000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10800 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11124 1080 ) N ;
    - strip_buffer_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11448 1080 ) N ;
    - strip_buffer_2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11772 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22800 1080 ) N ;
    - strip_buffer_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 23124 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 15000 ) N ;
    - u_switch.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20324 15000 ) N ;
    - u_switch.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20324 15270 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21512 15000 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21836 15000 ) N ;
    - delay_1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21512 15270 ) FS ;
END COMPONENTS
END DESIGN
