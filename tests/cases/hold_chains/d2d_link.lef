VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO d2d_link
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN phy_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END phy_rx_data[1]
  PIN phy_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END phy_rx_data[0]
  PIN txl_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END txl_data[3]
  PIN txl_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END txl_data[2]
  PIN txl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END txl_data[1]
  PIN txl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END txl_data[0]
  PIN phy_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END phy_tx_data[1]
  PIN phy_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END phy_tx_data[0]
  PIN dlv_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dlv_data[1]
  PIN dlv_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dlv_data[0]
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END d2d_link
END LIBRARY
