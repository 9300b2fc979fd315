# OSCILLATOR AND RESET BUTTON
LOCATE COMP "clk_osc" SITE "A6";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc" 25 MHZ;
LOCATE COMP "btn_reset_n" SITE "B20";
IOBUF PORT "btn_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# RGMII PHY 0
# No pull on the receive pins, which can carry the PHY strap levels during its reset.
LOCATE COMP "rgmii0_rxc" SITE "F2";
IOBUF PORT "rgmii0_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii0_rxc" 125 MHZ;
LOCATE COMP "rgmii0_rx_ctl" SITE "E2";
IOBUF PORT "rgmii0_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[0]" SITE "G3";
IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[1]" SITE "F3";
IOBUF PORT "rgmii0_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[2]" SITE "H4";
IOBUF PORT "rgmii0_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_rxd[3]" SITE "G5";
IOBUF PORT "rgmii0_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii0_txc" SITE "H5";
IOBUF PORT "rgmii0_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_tx_ctl" SITE "H3";
IOBUF PORT "rgmii0_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[0]" SITE "C1";
IOBUF PORT "rgmii0_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[1]" SITE "D1";
IOBUF PORT "rgmii0_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[2]" SITE "D2";
IOBUF PORT "rgmii0_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_txd[3]" SITE "E1";
IOBUF PORT "rgmii0_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_mdc" SITE "A2";
IOBUF PORT "phy0_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_mdio" SITE "B1";
IOBUF PORT "phy0_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy0_reset_n" SITE "C2";
IOBUF PORT "phy0_reset_n" IO_TYPE=LVCMOS25;

# RGMII PHY 1
LOCATE COMP "rgmii1_rxc" SITE "H2";
IOBUF PORT "rgmii1_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii1_rxc" 125 MHZ;
LOCATE COMP "rgmii1_rx_ctl" SITE "G1";
IOBUF PORT "rgmii1_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[0]" SITE "G2";
IOBUF PORT "rgmii1_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[1]" SITE "F1";
IOBUF PORT "rgmii1_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[2]" SITE "J4";
IOBUF PORT "rgmii1_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_rxd[3]" SITE "J5";
IOBUF PORT "rgmii1_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii1_txc" SITE "J3";
IOBUF PORT "rgmii1_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_tx_ctl" SITE "K3";
IOBUF PORT "rgmii1_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[0]" SITE "K2";
IOBUF PORT "rgmii1_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[1]" SITE "J1";
IOBUF PORT "rgmii1_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[2]" SITE "H1";
IOBUF PORT "rgmii1_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii1_txd[3]" SITE "K1";
IOBUF PORT "rgmii1_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_mdc" SITE "K4";
IOBUF PORT "phy1_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_mdio" SITE "L4";
IOBUF PORT "phy1_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy1_reset_n" SITE "L5";
IOBUF PORT "phy1_reset_n" IO_TYPE=LVCMOS25;

# RGMII PHY 2
LOCATE COMP "rgmii2_rxc" SITE "J20";
IOBUF PORT "rgmii2_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii2_rxc" 125 MHZ;
LOCATE COMP "rgmii2_rx_ctl" SITE "K20";
IOBUF PORT "rgmii2_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[0]" SITE "G19";
IOBUF PORT "rgmii2_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[1]" SITE "H20";
IOBUF PORT "rgmii2_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[2]" SITE "J18";
IOBUF PORT "rgmii2_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_rxd[3]" SITE "K18";
IOBUF PORT "rgmii2_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii2_txc" SITE "E20";
IOBUF PORT "rgmii2_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_tx_ctl" SITE "F19";
IOBUF PORT "rgmii2_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[0]" SITE "F20";
IOBUF PORT "rgmii2_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[1]" SITE "G20";
IOBUF PORT "rgmii2_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[2]" SITE "C20";
IOBUF PORT "rgmii2_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii2_txd[3]" SITE "D19";
IOBUF PORT "rgmii2_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_mdc" SITE "E19";
IOBUF PORT "phy2_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_mdio" SITE "K16";
IOBUF PORT "phy2_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy2_reset_n" SITE "K17";
IOBUF PORT "phy2_reset_n" IO_TYPE=LVCMOS25;

# RGMII PHY 3
LOCATE COMP "rgmii3_rxc" SITE "J19";
IOBUF PORT "rgmii3_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii3_rxc" 125 MHZ;
LOCATE COMP "rgmii3_rx_ctl" SITE "K19";
IOBUF PORT "rgmii3_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[0]" SITE "H18";
IOBUF PORT "rgmii3_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[1]" SITE "H17";
IOBUF PORT "rgmii3_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[2]" SITE "J17";
IOBUF PORT "rgmii3_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_rxd[3]" SITE "J16";
IOBUF PORT "rgmii3_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii3_txc" SITE "F17";
IOBUF PORT "rgmii3_txc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_tx_ctl" SITE "G18";
IOBUF PORT "rgmii3_tx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[0]" SITE "G16";
IOBUF PORT "rgmii3_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[1]" SITE "H16";
IOBUF PORT "rgmii3_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[2]" SITE "D18";
IOBUF PORT "rgmii3_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii3_txd[3]" SITE "E17";
IOBUF PORT "rgmii3_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_mdc" SITE "E18";
IOBUF PORT "phy3_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_mdio" SITE "F18";
IOBUF PORT "phy3_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy3_reset_n" SITE "E16";
IOBUF PORT "phy3_reset_n" IO_TYPE=LVCMOS25;

# FT232H SYNCHRONOUS FIFO
LOCATE COMP "usb_clkout" SITE "L19";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clkout" 60 MHZ;
LOCATE COMP "usb_data[0]" SITE "L20";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "M20";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]" SITE "M19";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]" SITE "L16";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]" SITE "L17";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]" SITE "L18";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]" SITE "M18";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]" SITE "N16";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "M17";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "N18";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "P17";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "N17";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "R16";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "R17";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;

# SDRAM
LOCATE COMP "sdram_clk" SITE "B11";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "C11";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n" SITE "B10";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "A9";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "C10";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "B9";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "A10";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]" SITE "A11";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[0]" SITE "E11";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[1]" SITE "B12";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[2]" SITE "C12";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[3]" SITE "D12";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[4]" SITE "E12";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[5]" SITE "A12";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[6]" SITE "A13";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[7]" SITE "B13";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[8]" SITE "C13";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[9]" SITE "D13";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[10]" SITE "D11";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[11]" SITE "E13";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[12]" SITE "A14";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "D8";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "E10";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[2]" SITE "C14";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[3]" SITE "B19";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[0]" SITE "B6";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "E6";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "D6";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "E7";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "D7";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "C6";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]" SITE "C7";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]" SITE "E8";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[8]" SITE "C8";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]" SITE "B8";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "A7";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "A8";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "D9";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "E9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "C9";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "D10";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[16]" SITE "D14";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[17]" SITE "E14";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[18]" SITE "A15";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[19]" SITE "B15";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[20]" SITE "C15";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[21]" SITE "D15";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[22]" SITE "E15";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[23]" SITE "A16";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[24]" SITE "B16";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[25]" SITE "C16";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[26]" SITE "D16";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[27]" SITE "B17";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[28]" SITE "C17";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[29]" SITE "A17";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[30]" SITE "B18";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[31]" SITE "A18";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;
