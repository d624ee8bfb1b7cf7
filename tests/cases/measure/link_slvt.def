VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -1000 -1000 ) ( 6400 3700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 8 STEP 0 270 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_rx_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_rx_gate NAND2xp5_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_tx_buffer BUFx4_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
    - u_tx_inverter INVx1_ASAP7_75t_L + PLACED ( 8000 270 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10000 270 ) FS ;
END COMPONENTS
END DESIGN
