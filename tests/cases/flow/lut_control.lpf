LOCATE COMP "ref_clk" SITE "B11";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "link_clk[0]" SITE "H2";
IOBUF PORT "link_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk[0]" 300 MHZ;
LOCATE COMP "link_throttle[0]" SITE "K4";
IOBUF PORT "link_throttle[0]" IO_TYPE=LVCMOS25;
