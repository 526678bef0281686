// RGMII DDR input and output cells, with TXC forwarded from the 90 degree clock
module top_rgmii (
  // receive, eth_rx_clk
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       eth_rx_clk,
  output logic [7:0] gmii_rxd,
  output logic       gmii_rx_dv,
  output logic       gmii_rx_er,

  // transmit, eth_tx_clk
  input  logic       eth_tx_clk,
  input  logic       eth_txc_clk,
  input  logic [7:0] gmii_txd,
  input  logic       gmii_tx_en,
  input  logic       gmii_tx_er,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  logic [3:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  assign eth_rx_clk = rgmii_rxc;

  // Receive cells
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_ddr (
      .D(rgmii_rxd[i]), .SCLK(eth_rx_clk), .RST(1'b0),
      .Q0(rxd_rise[i]), .Q1(rxd_fall[i])
    );
  end

  IDDRX1F rx_ctl_ddr (
    .D(rgmii_rx_ctl), .SCLK(eth_rx_clk), .RST(1'b0),
    .Q0(ctl_rise), .Q1(ctl_fall)
  );

  // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge
  always_ff @(posedge eth_rx_clk) begin
    gmii_rxd   <= {rxd_fall, rxd_rise};
    gmii_rx_dv <= ctl_rise;
    gmii_rx_er <= ctl_rise ^ ctl_fall;
  end

  // Transmit cells
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_ddr (
      .SCLK(eth_tx_clk), .RST(1'b0),
      .D0(gmii_txd[i]), .D1(gmii_txd[i+4]), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F tx_ctl_ddr (
    .SCLK(eth_tx_clk), .RST(1'b0),
    .D0(gmii_tx_en), .D1(gmii_tx_en ^ gmii_tx_er), .Q(rgmii_tx_ctl)
  );

  // TXC leaves from the 90 degree clock so that the PHY samples mid-bit
  // without relying on its own internal delay.
  ODDRX1F txc_ddr (
    .SCLK(eth_txc_clk), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

endmodule
