LOCATE COMP "clk_eng" SITE "A6";
IOBUF PORT "clk_eng" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_eng" 50 MHZ;
LOCATE COMP "usb_clkout" SITE "L19";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clkout" 60 MHZ;
LOCATE COMP "button_n" SITE "B20";
IOBUF PORT "button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_data[0]" SITE "L20";
LOCATE COMP "usb_data[1]" SITE "M20";
LOCATE COMP "usb_data[2]" SITE "M19";
LOCATE COMP "usb_data[3]" SITE "L16";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "M17";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "N17";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "result[0]" SITE "E11";
LOCATE COMP "result[1]" SITE "B12";
LOCATE COMP "result[2]" SITE "C12";
LOCATE COMP "result[3]" SITE "D12";
IOBUF PORT "result[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[3]" IO_TYPE=LVCMOS33;
