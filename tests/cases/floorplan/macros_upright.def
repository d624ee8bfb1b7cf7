VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176000 133000 ) ;
ROW ROW_0 core 2000 2000 N DO 172 BY 1 STEP 1000 0 ;
ROW ROW_1 core 2000 45000 FS DO 172 BY 1 STEP 1000 0 ;
ROW ROW_2 core 2000 88000 N DO 172 BY 1 STEP 1000 0 ;
COMPONENTS 14 ;
    - u_ram0 fakeram_256x128 + FIXED ( 70000 20000 ) N ;
    - u_ram1 fakeram_256x128 + FIXED ( 100720 20000 ) N ;
    - u_ram2 fakeram_256x128 + FIXED ( 122440 20000 ) N ;
    - u_ram3 fakeram_256x128 + FIXED ( 153160 20000 ) N ;
    - u_rx0 LOGIC + PLACED ( 5000 5000 ) N ;
    - u_rx1 LOGIC + PLACED ( 35000 5000 ) N ;
    - u_rx2 LOGIC + PLACED ( 5000 50000 ) N ;
    - u_rx3 LOGIC + PLACED ( 35000 50000 ) N ;
    - u_fill0 FILLER + PLACED ( 5000 92000 ) N ;
    - q\[0\] DFF + PLACED ( 10000 120000 ) N ;
    - flop1 DFF + PLACED ( 11000 120000 ) N ;
    - flop2 DFF + PLACED ( 12000 120000 ) N ;
    - flop3 DFF + PLACED ( 13000 120000 ) N ;
    - flop4 DFF + PLACED ( 14000 120000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 88000 133000 ) S ;
    - txl_data[0] + NET txl_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 40000 133000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 90000 133000 ) S ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 10000 0 ) N ;
    - phy_tx_data[0] + NET phy_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 150000 0 ) N ;
    - rdret_in[0] + NET rdret_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 60000 ) E ;
    - rdret_out[0] + NET rdret_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 176000 60000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M6 ( -500 -10000 ) ( 500 10000 )
      + FIXED ( 60000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M6 ( -500 -10000 ) ( 500 10000 )
      + FIXED ( 64000 100000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 2000 ) ( 174000 2000 )
      NEW M6 1000 + SHAPE STRIPE ( 60000 2000 ) ( 60000 131000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 45000 ) ( 174000 45000 )
      NEW M6 1000 + SHAPE STRIPE ( 64000 2000 ) ( 64000 131000 )
      + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( q\[0\] CLK )
      + ROUTED M2 ( 88000 133000 ) ( 88000 120000 ) ;
END NETS
END DESIGN
