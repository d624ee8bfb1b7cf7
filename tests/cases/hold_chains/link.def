VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 18 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1350 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1674 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1998 1080 ) N ;
    - rx_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - delay_0 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3510 1080 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3726 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1350 ) FS ;
    - tx_q SDFHx1_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2592 1350 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2916 1350 ) FS ;
    - hold6 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1620 ) N ;
    - hold8 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1404 1620 ) N ;
    - tree_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1728 1620 ) N ;
    - tree_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 2916 1620 ) N ;
    - tree_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 4104 1620 ) N ;
END COMPONENTS
END DESIGN
