LOCATE COMP "ref_clk" SITE "B11";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "out_data[0]" SITE "C18";
LOCATE COMP "out_data[1]" SITE "D18";
LOCATE COMP "out_data[2]" SITE "F17";
LOCATE COMP "out_data[3]" SITE "H18";
IOBUF PORT "out_data[0]" IO_TYPE=LVDS;
IOBUF PORT "out_data[1]" IO_TYPE=LVDS;
IOBUF PORT "out_data[2]" IO_TYPE=LVDS;
IOBUF PORT "out_data[3]" IO_TYPE=LVDS;
LOCATE COMP "out_clk" SITE "K16";
IOBUF PORT "out_clk" IO_TYPE=LVDS;
LOCATE COMP "farm_throttle" SITE "D19";
IOBUF PORT "farm_throttle" IO_TYPE=LVCMOS25;
