// Timing wrapper: the output link on its bank 2 pins, with PLL 2 at 4/3 of its rates
module ol_wrap (
  input  logic       ref_clk,
  input  logic       farm_throttle,
  output logic [3:0] out_data,
  output logic       out_clk
);
  import trkfit_pkg::*;

  // PLL 2 at 4/3 of its real rates: tx_eclk 400, tx_sclk 200, fit_clk 133 MHz
  logic tx_fb, tx_clkop, tx_eclk, tx_sclk, fit_clk, locked;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "400", FREQUENCY_PIN_CLKOS = "200",
     FREQUENCY_PIN_CLKOS2 = "133.333", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0)
  ) pll_tx (
    .CLKI(ref_clk), .CLKFB(tx_fb),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_fb), .CLKOS(tx_sclk), .CLKOS2(fit_clk), .CLKOS3(),
    .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign tx_clkop = tx_fb;

  ECLKSYNCB tx_eclksync (.ECLKI(tx_clkop), .STOP(1'b0), .ECLKO(tx_eclk));

  // Stimulus in fit_clk; every output of the link is folded back in so none is trimmed
  logic [35:0] lfsr = 36'h1;
  tstamp_t     now = '0;
  logic        rec_ready, frame_pulse, late_pulse;
  logic [10:0] fifo_used;
  logic        fold;
  logic        fit_rst, tx_rst_req, tx_rst;

  assign fold = ^{rec_ready, frame_pulse, late_pulse, fifo_used, locked};

  always_ff @(posedge fit_clk) begin
    lfsr <= {lfsr[34:0], lfsr[35] ^ lfsr[24] ^ fold};
    now <= now + 1'b1;
    fit_rst <= lfsr[9] & lfsr[10] & lfsr[11] & lfsr[12];
    tx_rst_req <= lfsr[13] & lfsr[14] & lfsr[15] & lfsr[16];
  end

  sync_reset u_tx_rst (.clk(tx_sclk), .req(tx_rst_req), .rst(tx_rst));

  out_link u_out (
    .fit_clk(fit_clk), .fit_rst(fit_rst),
    .rec_word(lfsr), .rec_valid(lfsr[3]), .rec_end(lfsr[7]), .rec_ready(rec_ready),
    .rec_tstamp(lfsr[31:12]), .now(now),
    .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_rst(tx_rst),
    .lvds_data(out_data), .lvds_clk(out_clk), .farm_throttle_pin(farm_throttle),
    .frame_pulse(frame_pulse), .late_pulse(late_pulse), .fifo_used(fifo_used)
  );

endmodule
