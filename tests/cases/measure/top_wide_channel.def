VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1501000 145000 ) ;
ROW ROW_0 asap7sc7p5t 0 135000 N DO 27740 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_link0 d2d_link + FIXED ( 10000 0 ) N ;
    - u_link1 d2d_link + FIXED ( 196000 0 ) N ;
    - u_link2 d2d_link + FIXED ( 382000 0 ) N ;
    - u_link3 d2d_link + FIXED ( 568000 0 ) N ;
    - u_link4 d2d_link + FIXED ( 757000 0 ) N ;
    - u_link5 d2d_link + FIXED ( 943000 0 ) N ;
    - u_link6 d2d_link + FIXED ( 1129000 0 ) N ;
    - u_link7 d2d_link + FIXED ( 1315000 0 ) N ;
    - u_regs_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 200000 135000 ) N ;
    - u_regs_gate NAND2xp5_ASAP7_75t_SL + PLACED ( 201080 135000 ) N ;
    - u_regs_buffer BUFx4_ASAP7_75t_R + PLACED ( 202160 135000 ) N ;
    - u_regs_inverter INVx1_ASAP7_75t_L + PLACED ( 203240 135000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 100000 135000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 110000 135000 ) N ;
END COMPONENTS
END DESIGN
