// Four-state run of trkfit_top in Icarus: no unknown output or unit control after reset
`timescale 1ns/1ps
module tb_x4state;
  import trkfit_pkg::*;

  // Own tally, because Icarus refuses the inout argument in tb_pkg
  int n_passed = 0, n_failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) n_passed++;
    else begin
      n_failed++;
      $display("[%0t] FAIL: %s", $realtime, what);
    end
  endfunction

  string fault = "";

  // Board: idle links, idle Ethernet, an erased flash
  logic ref_clk = 1'b0;
  logic eth_rxc = 1'b0;
  logic link_clock = 1'b0;
  always #20.0 ref_clk = ~ref_clk;
  always #4.0 eth_rxc = ~eth_rxc;
  always #(10.0 / 6.0) link_clock = ~link_clock;

  logic [3:0]  link_throttle;
  logic [3:0]  out_data;
  logic        out_clk;
  logic        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0]  eth_txd;
  wire         eth_mdio;
  logic        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  pullup (eth_mdio);

  trkfit_top dut (
    .ref_clk(ref_clk), .link_clk({4{link_clock}}), .link_data(16'h0000), .link_throttle(link_throttle),
    .out_data(out_data), .out_clk(out_clk), .farm_throttle(1'b0),
    .eth_txc(eth_txc), .eth_txd(eth_txd), .eth_tx_ctl(eth_tx_ctl), .eth_rxc(eth_rxc), .eth_rxd(4'h0),
    .eth_rx_ctl(1'b0), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1), .flash_wp_n(flash_wp_n),
    .flash_hold_n(flash_hold_n)
  );

  // Every pin and every control between units, one bit each
  function automatic string unknown_controls();
    string bad = "";
    logic planted;
    planted = (fault == "x") ? 1'bx : 1'b0;
    if ($isunknown(planted)) bad = {bad, " planted"};
    if ($isunknown(link_throttle)) bad = {bad, " link_throttle"};
    if ($isunknown(out_data)) bad = {bad, " out_data"};
    if ($isunknown(out_clk)) bad = {bad, " out_clk"};
    if ($isunknown(eth_txc)) bad = {bad, " eth_txc"};
    if ($isunknown(eth_txd)) bad = {bad, " eth_txd"};
    if ($isunknown(eth_tx_ctl)) bad = {bad, " eth_tx_ctl"};
    if ($isunknown(eth_mdc)) bad = {bad, " eth_mdc"};
    if ($isunknown(eth_mdio)) bad = {bad, " eth_mdio"};
    if ($isunknown(eth_rst_n)) bad = {bad, " eth_rst_n"};
    if ($isunknown(flash_cs_n)) bad = {bad, " flash_cs_n"};
    if ($isunknown(flash_mosi)) bad = {bad, " flash_mosi"};
    if ($isunknown(flash_wp_n)) bad = {bad, " flash_wp_n"};
    if ($isunknown(flash_hold_n)) bad = {bad, " flash_hold_n"};
    if ($isunknown(dut.tables_valid)) bad = {bad, " tables_valid"};
    if ($isunknown(dut.link_locked)) bad = {bad, " link_locked"};
    if ($isunknown(dut.throttle_req)) bad = {bad, " throttle_req"};
    if ($isunknown(dut.engine_free)) bad = {bad, " engine_free"};
    if ($isunknown(dut.disp_valid)) bad = {bad, " disp_valid"};
    if ($isunknown(dut.disp_first)) bad = {bad, " disp_first"};
    if ($isunknown(dut.rec_valid)) bad = {bad, " rec_valid"};
    if ($isunknown(dut.rec_end)) bad = {bad, " rec_end"};
    if ($isunknown(dut.rec_ready)) bad = {bad, " rec_ready"};
    for (int n = 0; n < N_LINKS; n++) begin
      if ($isunknown(dut.link_valid[n])) bad = {bad, $sformatf(" link_valid[%0d]", n)};
      if ($isunknown(dut.link_ready[n])) bad = {bad, $sformatf(" link_ready[%0d]", n)};
      if ($isunknown(dut.eoe_valid[n])) bad = {bad, $sformatf(" eoe_valid[%0d]", n)};
      if ($isunknown(dut.eoe_ready[n])) bad = {bad, $sformatf(" eoe_ready[%0d]", n)};
    end
    for (int p = 0; p <= N_ENGINES; p++) begin
      if ($isunknown(dut.res_valid[p])) bad = {bad, $sformatf(" res_valid[%0d]", p)};
      if ($isunknown(dut.res_last[p])) bad = {bad, $sformatf(" res_last[%0d]", p)};
      if ($isunknown(dut.res_ready[p])) bad = {bad, $sformatf(" res_ready[%0d]", p)};
    end
    for (int e = 0; e < N_ENGINES; e++) begin
      if ($isunknown(dut.tbl_rd_en[e])) bad = {bad, $sformatf(" tbl_rd_en[%0d]", e)};
      if ($isunknown(dut.tbl_rd_wait[e])) bad = {bad, $sformatf(" tbl_rd_wait[%0d]", e)};
      if ($isunknown(dut.tbl_rd_valid[e])) bad = {bad, $sformatf(" tbl_rd_valid[%0d]", e)};
    end
    return bad;
  endfunction

  function automatic bit resets_done();
    return dut.fit_rst === 1'b0 && dut.ctrl_rst === 1'b0 && dut.tx_rst === 1'b0 && dut.eth_tx_rst === 1'b0 &&
           dut.eth_rx_rst === 1'b0;
  endfunction

  initial begin
    realtime released;
    int samples, bad_samples;
    string bad, first_bad;
    void'($value$plusargs("fault=%s", fault));

    while (!resets_done() && $realtime < 400.0e3) #1000;
    check(resets_done(), $sformatf("every PLL domain out of reset (%0.1f us)", $realtime / 1000.0));
    released = $realtime;

    // two microseconds after the last reset, then every fit_clk edge for 20 us
    #2000;
    samples = 0;
    bad_samples = 0;
    first_bad = "";
    repeat (1800) begin
      @(posedge dut.fit_clk);
      #1;
      bad = unknown_controls();
      samples++;
      if (bad != "") begin
        if (bad_samples == 0) first_bad = bad;
        bad_samples++;
      end
    end
    if (first_bad != "") $display("unknown at %0.1f us:%s", released / 1000.0, first_bad);
    check(samples == 1800 && bad_samples == 0,
          $sformatf("no unknown pin or unit control in %0d fit_clk cycles after reset (%0d with one)", samples,
                    bad_samples));
    $display("%0d passed, %0d failed", n_passed, n_failed);
    $finish;
  end

endmodule
