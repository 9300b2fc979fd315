LOCATE COMP "clk_eng" SITE "A6";
IOBUF PORT "clk_eng" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_eng" 50 MHZ;
LOCATE COMP "button_n" SITE "B20";
IOBUF PORT "button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "phy0_reset_n" SITE "C2";
IOBUF PORT "phy0_reset_n" IO_TYPE=LVCMOS25;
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
