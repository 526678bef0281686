// PLLs and the output link's edge clock
//
// PLL 0 makes fit_clk and ctrl_clk, PLL 1 the Ethernet transmit clock and
// its 90 degree copy for TXC, PLL 2 the output link's 300 MHz edge clock and
// its phase-aligned 150 MHz tx_sclk. Each PLL is fixed to a corner by its BEL
// attribute, because PLL 2 only reaches bank 2's edge clocks from the right
// corners and nextpnr otherwise places PLLs by distance from the reference pin.
module top_clocks (
  input  logic       ref_clk,            // 25 MHz

  output logic       fit_clk,            // 90 MHz
  output logic       ctrl_clk,           // 50 MHz
  output logic       pll_fit_locked,

  output logic       eth_tx_clk,         // 125 MHz
  output logic       eth_txc_clk,        // 125 MHz, 90 degrees late
  output logic       pll_eth_locked,

  output logic       tx_eclk,            // 300 MHz edge clock of bank 2
  output logic       tx_sclk,            // 150 MHz
  output logic       pll_tx_locked
);

  logic fit_fb, eth_fb, tx_fb;
  logic tx_clkop;

  // PLL 0: 25 MHz / 5 * 18 = 90 MHz, VCO 450 MHz
  (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90",
     FREQUENCY_PIN_CLKOS = "50", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(9), .CLKOS_CPHASE(8), .CLKOS_FPHASE(0)
  ) pll_fit (
    .CLKI(ref_clk), .CLKFB(fit_fb),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fit_fb), .CLKOS(ctrl_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_fit_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign fit_clk = fit_fb;

  // PLL 1: 25 MHz * 5 = 125 MHz, VCO 500 MHz; one VCO step of CLKOS is 90 degrees
  (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
     FREQUENCY_PIN_CLKOS = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) pll_eth (
    .CLKI(ref_clk), .CLKFB(eth_fb),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_fb), .CLKOS(eth_txc_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_eth_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign eth_tx_clk = eth_fb;

  // PLL 2: 25 MHz * 12 = 300 MHz, VCO 600 MHz. tx_sclk reaches the ODDRX2F
  // about 1.0 ns after tx_eclk (primary against edge clock, assumed figures of
  // the output link's hand budget), so CLKOS is delayed by 27 steps of
  // 0.208 ns, 5.625 ns, which is 1.04 ns early modulo the 6.67 ns period.
  (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300",
     FREQUENCY_PIN_CLKOS = "150", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(6), .CLKOS_FPHASE(3)
  ) pll_tx (
    .CLKI(ref_clk), .CLKFB(tx_fb),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_fb), .CLKOS(tx_sclk), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_tx_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign tx_clkop = tx_fb;

  ECLKSYNCB tx_eclksync (
    .ECLKI(tx_clkop),
    .STOP(1'b0),
    .ECLKO(tx_eclk)
  );

endmodule
