# Track-fit image, LFE5U-85F-8 CABGA381

# ref_clk, bank 0
LOCATE COMP "ref_clk" SITE "B11";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;

# PLL clocks
FREQUENCY NET "fit_clk" 90 MHZ;
FREQUENCY NET "ctrl_clk" 50 MHZ;
FREQUENCY NET "eth_tx_clk" 125 MHZ;
FREQUENCY NET "eth_txc_clk" 125 MHZ;
FREQUENCY NET "tx_eclk" 300 MHZ;
FREQUENCY NET "tx_sclk" 150 MHZ;

# Input link 0, bank 6
LOCATE COMP "link_clk[0]" SITE "H2";
IOBUF PORT "link_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk[0]" 300 MHZ;
FREQUENCY NET "rx_sclk[0]" 150 MHZ;
LOCATE COMP "link_data[0]" SITE "J4";
LOCATE COMP "link_data[1]" SITE "J3";
LOCATE COMP "link_data[2]" SITE "K2";
LOCATE COMP "link_data[3]" SITE "H1";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_throttle[0]" SITE "K4";
IOBUF PORT "link_throttle[0]" IO_TYPE=LVCMOS25;

# Input link 1, bank 7
LOCATE COMP "link_clk[1]" SITE "F2";
IOBUF PORT "link_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk[1]" 300 MHZ;
FREQUENCY NET "rx_sclk[1]" 150 MHZ;
LOCATE COMP "link_data[4]" SITE "H4";
LOCATE COMP "link_data[5]" SITE "H5";
LOCATE COMP "link_data[6]" SITE "C1";
LOCATE COMP "link_data[7]" SITE "D2";
IOBUF PORT "link_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_throttle[1]" SITE "A2";
IOBUF PORT "link_throttle[1]" IO_TYPE=LVCMOS25;

# Input link 2, bank 2
LOCATE COMP "link_clk[2]" SITE "J20";
IOBUF PORT "link_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk[2]" 300 MHZ;
FREQUENCY NET "rx_sclk[2]" 150 MHZ;
LOCATE COMP "link_data[8]" SITE "E20";
LOCATE COMP "link_data[9]" SITE "F20";
LOCATE COMP "link_data[10]" SITE "G19";
LOCATE COMP "link_data[11]" SITE "J18";
IOBUF PORT "link_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_throttle[2]" SITE "C20";
IOBUF PORT "link_throttle[2]" IO_TYPE=LVCMOS25;

# Input link 3, bank 3
LOCATE COMP "link_clk[3]" SITE "L19";
IOBUF PORT "link_clk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk[3]" 300 MHZ;
FREQUENCY NET "rx_sclk[3]" 150 MHZ;
LOCATE COMP "link_data[12]" SITE "L16";
LOCATE COMP "link_data[13]" SITE "L18";
LOCATE COMP "link_data[14]" SITE "N16";
LOCATE COMP "link_data[15]" SITE "N18";
IOBUF PORT "link_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_throttle[3]" SITE "N17";
IOBUF PORT "link_throttle[3]" IO_TYPE=LVCMOS25;

# Output link, bank 2, true LVDS outputs on A/B pairs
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

# RGMII receive, bank 1
LOCATE COMP "eth_rxc" SITE "B12";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "eth_rxc" 125 MHZ;
LOCATE COMP "eth_rxd[0]" SITE "D12";
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rxd[1]" SITE "E12";
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rxd[2]" SITE "A12";
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rxd[3]" SITE "A13";
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rx_ctl" SITE "C12";
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS33;

# RGMII transmit, bank 1
LOCATE COMP "eth_txc" SITE "B13";
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "eth_txd[0]" SITE "D13";
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "eth_txd[1]" SITE "E13";
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "eth_txd[2]" SITE "A14";
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "eth_txd[3]" SITE "C14";
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "eth_tx_ctl" SITE "C13";
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# PHY management and reset, bank 0
LOCATE COMP "eth_mdc" SITE "E9";
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_mdio" SITE "D9";
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS33;
LOCATE COMP "eth_rst_n" SITE "C8";
IOBUF PORT "eth_rst_n" IO_TYPE=LVCMOS33;

# SPI flash, bank 8; the clock is the configuration MCLK pin through USRMCLK
LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "W2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_wp_n" SITE "Y2";
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_hold_n" SITE "W1";
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33;
