// Track-fit image, top level
//
// The top owns the pins, the PLLs and the reset synchronizers of the PLL
// domains and the Ethernet receive clock. It wires the four link receivers,
// the candidate buffer, twelve fit engines with their six field tables, the
// event merger, the output link, the Ethernet block and the control block.
// Link receivers make their own 150 MHz clocks from their forwarded clocks
// and synchronize their own resets.
module trkfit_top import trkfit_pkg::*; (
  input  logic        ref_clk,

  // input links, LVDS
  input  logic [3:0]  link_clk,
  input  logic [15:0] link_data,          // lane l of link n is bit 4n+l
  output logic [3:0]  link_throttle,      // LVCMOS25

  // output link, LVDS
  output logic [3:0]  out_data,
  output logic        out_clk,
  input  logic        farm_throttle,      // LVCMOS25

  // Ethernet PHY
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  // SPI flash on the configuration pins, clock through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  // Clocks
  logic fit_clk, ctrl_clk, eth_tx_clk, eth_txc_clk, eth_rx_clk, tx_eclk, tx_sclk;
  logic pll_fit_locked, pll_eth_locked, pll_tx_locked;
  logic [3:0] rx_sclk;

  top_clocks u_clocks (
    .ref_clk        (ref_clk),
    .fit_clk        (fit_clk),
    .ctrl_clk       (ctrl_clk),
    .pll_fit_locked (pll_fit_locked),
    .eth_tx_clk     (eth_tx_clk),
    .eth_txc_clk    (eth_txc_clk),
    .pll_eth_locked (pll_eth_locked),
    .tx_eclk        (tx_eclk),
    .tx_sclk        (tx_sclk),
    .pll_tx_locked  (pll_tx_locked)
  );

  // Resets
  logic fit_rst_req, eth_rst_req, tx_rst_req, ctrl_rst;
  logic [3:0] rx_rst_req;
  logic fit_rst_sync, eth_tx_rst, eth_rx_rst, tx_rst;

  // ctrl_clk comes from PLL 0, so nothing from the control block counts
  // until that PLL has locked.
  top_reset_sync u_fit_rst (
    .clk(fit_clk), .request(fit_rst_req | ~pll_fit_locked), .rst(fit_rst_sync)
  );

  top_reset_sync u_eth_tx_rst (
    .clk(eth_tx_clk), .request(eth_rst_req | ~pll_fit_locked | ~pll_eth_locked), .rst(eth_tx_rst)
  );

  top_reset_sync u_eth_rx_rst (
    .clk(eth_rx_clk), .request(eth_rst_req | ~pll_fit_locked), .rst(eth_rx_rst)
  );

  top_reset_sync u_tx_rst (
    .clk(tx_sclk), .request(tx_rst_req | ~pll_fit_locked | ~pll_tx_locked), .rst(tx_rst)
  );

  // fit_clk reset copies
  // Each fit_clk unit is reset from a register of its own, which the placer
  // puts beside the unit, so no reset net has to cross the device in one
  // cycle. Every copy loads the synchronizer's output on the same edge, and
  // all units still enter and leave reset together. fit_rst is the top's copy.
  logic fit_rst, fit_rst_buffer, fit_rst_merger, fit_rst_out, fit_rst_ctrl, fit_rst_eth;

  top_reset_copy u_fit_rst_top    (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(fit_rst));
  top_reset_copy u_fit_rst_buffer (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(fit_rst_buffer));
  top_reset_copy u_fit_rst_merger (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(fit_rst_merger));
  top_reset_copy u_fit_rst_out    (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(fit_rst_out));
  top_reset_copy u_fit_rst_ctrl   (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(fit_rst_ctrl));
  top_reset_copy u_fit_rst_eth    (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(fit_rst_eth));

  // Timestamp
  tstamp_t now;

  always_ff @(posedge fit_clk)
    if (fit_rst) now <= '0;
    else         now <= now + 1'b1;

  // Settings from the control block
  logic        tbl_wr_en;
  logic [10:0] tbl_wr_addr;
  logic [35:0] tbl_wr_data;
  logic        tables_valid;
  logic [15:0] chi2_cut, pivot_floor, spy_prescale;
  logic [4:0]  share_frac;

  // Input links
  word_t       link_word  [N_LINKS];
  logic        link_valid [N_LINKS];
  logic        link_ready [N_LINKS];
  logic [N_LINKS-1:0] link_locked, throttle_req;
  logic [N_LINKS-1:0] lost_pulse, crc_error_pulse, frames_lost_pulse, code_error_pulse, rx_frame_pulse;
  logic [N_LINKS-1:0] rx_overflow_pulse;
  logic [15:0] frames_lost_inc [N_LINKS];

  for (genvar n = 0; n < N_LINKS; n++) begin : g_link
    logic fit_rst_link;

    top_reset_copy u_fit_rst (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(fit_rst_link));

    link_rx #(.LINK(n)) u_link (
      .lvds_clk          (link_clk[n]),
      .lvds_data         (link_data[4*n +: 4]),
      .throttle_pin      (link_throttle[n]),
      .rx_sclk           (rx_sclk[n]),
      .rx_rst_req        (rx_rst_req[n] | ~pll_fit_locked),
      .fit_clk           (fit_clk),
      .fit_rst           (fit_rst_link),
      .word_data         (link_word[n]),
      .word_valid        (link_valid[n]),
      .word_ready        (link_ready[n]),
      .throttle_req      (throttle_req[n]),
      .tables_valid      (tables_valid),
      .locked            (link_locked[n]),
      .lost_pulse        (lost_pulse[n]),
      .crc_error_pulse   (crc_error_pulse[n]),
      .frames_lost_inc   (frames_lost_inc[n]),
      .frames_lost_pulse (frames_lost_pulse[n]),
      .code_error_pulse  (code_error_pulse[n]),
      .frame_pulse       (rx_frame_pulse[n]),
      .overflow_pulse    (rx_overflow_pulse[n])
    );
  end

  // Candidate buffer
  word_t       eoe_word  [N_LINKS];
  tstamp_t     eoe_time  [N_LINKS];
  logic        eoe_valid [N_LINKS];
  logic        eoe_ready [N_LINKS];
  logic [N_ENGINES-1:0] engine_free, disp_valid;
  beat_t       disp_data;
  tstamp_t     disp_tstamp;
  logic        disp_first;
  logic [9:0]  occupancy [N_LINKS];
  logic        timeout_pulse, overflow_pulse;
  logic [N_LINKS-1:0] stray_pulse, overrun_pulse;
  logic [11:0] reset_discards;

  beat_t       res_data  [N_ENGINES+1];
  logic        res_valid [N_ENGINES+1];
  logic        res_last  [N_ENGINES+1];
  logic        res_ready [N_ENGINES+1];

  cand_buffer u_buffer (
    .clk            (fit_clk),
    .rst            (fit_rst_buffer),
    .now            (now),
    .link_word      (link_word),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_locked    (link_locked),
    .throttle_req   (throttle_req),
    .eoe_word       (eoe_word),
    .eoe_time       (eoe_time),
    .eoe_valid      (eoe_valid),
    .eoe_ready      (eoe_ready),
    .engine_free    (engine_free),
    .disp_data      (disp_data),
    .disp_tstamp    (disp_tstamp),
    .disp_first     (disp_first),
    .disp_valid     (disp_valid),
    .tmo_data       (res_data[N_ENGINES]),
    .tmo_valid      (res_valid[N_ENGINES]),
    .tmo_last       (res_last[N_ENGINES]),
    .tmo_ready      (res_ready[N_ENGINES]),
    .occupancy      (occupancy),
    .timeout_pulse  (timeout_pulse),
    .overflow_pulse (overflow_pulse),
    .stray_pulse    (stray_pulse),
    .overrun_pulse  (overrun_pulse),
    .reset_discards (reset_discards)
  );

  // Fit engines and field tables, one table copy for each pair of engines
  logic        tbl_rd_en    [N_ENGINES];
  logic [10:0] tbl_rd_addr  [N_ENGINES];
  logic        tbl_rd_wait  [N_ENGINES];
  logic [35:0] tbl_rd_data  [N_ENGINES];
  logic        tbl_rd_valid [N_ENGINES];
  logic [2:0]  contexts_busy [N_ENGINES];

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    logic rst;

    top_reset_copy u_rst (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(rst));

    fit_engine u_engine (
      .clk           (fit_clk),
      .rst           (rst),
      .free          (engine_free[e]),
      .disp_data     (disp_data),
      .disp_tstamp   (disp_tstamp),
      .disp_first    (disp_first),
      .disp_valid    (disp_valid[e]),
      .tbl_rd_en     (tbl_rd_en[e]),
      .tbl_rd_addr   (tbl_rd_addr[e]),
      .tbl_rd_wait   (tbl_rd_wait[e]),
      .tbl_rd_data   (tbl_rd_data[e]),
      .tbl_rd_valid  (tbl_rd_valid[e]),
      .chi2_cut      (chi2_cut),
      .pivot_floor   (pivot_floor),
      .res_data      (res_data[e]),
      .res_valid     (res_valid[e]),
      .res_last      (res_last[e]),
      .res_ready     (res_ready[e]),
      .contexts_busy (contexts_busy[e])
    );
  end

  for (genvar t = 0; t < N_ENGINES / 2; t++) begin : g_table
    logic [1:0]  rd_en, rd_wait, rd_valid;
    logic [10:0] rd_addr [2];
    logic [35:0] rd_data [2];
    logic        rst;

    top_reset_copy u_rst (.clk(fit_clk), .rst_in(fit_rst_sync), .rst(rst));

    for (genvar s = 0; s < 2; s++) begin : g_side
      assign rd_en[s]   = tbl_rd_en[2*t + s];
      assign rd_addr[s] = tbl_rd_addr[2*t + s];
      assign tbl_rd_wait[2*t + s]  = rd_wait[s];
      assign tbl_rd_data[2*t + s]  = rd_data[s];
      assign tbl_rd_valid[2*t + s] = rd_valid[s];
    end

    table_port u_table (
      .clk      (fit_clk),
      .rst      (rst),
      .wr_en    (tbl_wr_en),
      .wr_addr  (tbl_wr_addr),
      .wr_data  (tbl_wr_data),
      .rd_en    (rd_en),
      .rd_addr  (rd_addr),
      .rd_wait  (rd_wait),
      .rd_data  (rd_data),
      .rd_valid (rd_valid)
    );
  end

  // Event merger
  word_t       rec_word;
  tstamp_t     rec_tstamp;
  logic        rec_valid, rec_end, rec_ready;
  logic        ghost_pulse, alone_pulse, drop_pulse, event_pulse;
  logic [10:0] store_used;

  event_merger u_merger (
    .clk         (fit_clk),
    .rst         (fit_rst_merger),
    .now         (now),
    .link_locked (link_locked),
    .eoe_word    (eoe_word),
    .eoe_time    (eoe_time),
    .eoe_valid   (eoe_valid),
    .eoe_ready   (eoe_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .share_frac  (share_frac),
    .out_word    (rec_word),
    .out_tstamp  (rec_tstamp),
    .out_valid   (rec_valid),
    .out_end     (rec_end),
    .out_ready   (rec_ready),
    .ghost_pulse (ghost_pulse),
    .alone_pulse (alone_pulse),
    .drop_pulse  (drop_pulse),
    .event_pulse (event_pulse),
    .store_used  (store_used)
  );

  // Output link
  logic        out_frame_pulse, out_late_pulse;
  logic [10:0] out_fifo_used;

  out_link u_out (
    .fit_clk           (fit_clk),
    .fit_rst           (fit_rst_out),
    .rec_word          (rec_word),
    .rec_valid         (rec_valid),
    .rec_end           (rec_end),
    .rec_ready         (rec_ready),
    .rec_tstamp        (rec_tstamp),
    .now               (now),
    .tx_eclk           (tx_eclk),
    .tx_sclk           (tx_sclk),
    .tx_rst            (tx_rst),
    .lvds_data         (out_data),
    .lvds_clk          (out_clk),
    .farm_throttle_pin (farm_throttle),
    .frame_pulse       (out_frame_pulse),
    .late_pulse        (out_late_pulse),
    .fifo_used         (out_fifo_used)
  );

  // Counter events, one counter each
  logic [47:0] stat_events;
  logic        flagged_pulse, track_pulse, cand_drop_pulse, result_drop_pulse;

  assign stat_events = {
    3'd0,
    overrun_pulse,
    stray_pulse,
    drop_pulse,
    rx_overflow_pulse,
    result_drop_pulse,
    cand_drop_pulse,
    track_pulse,
    flagged_pulse,
    |rx_overflow_pulse,
    out_frame_pulse,
    event_pulse,
    out_late_pulse,
    alone_pulse,
    ghost_pulse,
    overflow_pulse,
    timeout_pulse,
    rx_frame_pulse,
    code_error_pulse,
    frames_lost_pulse,
    crc_error_pulse,
    lost_pulse
  };

  // Control block
  logic        reg_req, reg_we, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  ctrl_top u_ctrl (
    .ctrl_clk          (ctrl_clk),
    .pll_locked        (pll_fit_locked & pll_eth_locked & pll_tx_locked),
    .flash_cs_n        (flash_cs_n),
    .flash_mosi        (flash_mosi),
    .flash_miso        (flash_miso),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .fit_rst_req       (fit_rst_req),
    .eth_rst_req       (eth_rst_req),
    .rx_rst_req        (rx_rst_req),
    .tx_rst_req        (tx_rst_req),
    .ctrl_rst          (ctrl_rst),
    .fit_clk           (fit_clk),
    .fit_rst           (fit_rst_ctrl),
    .tbl_wr_en         (tbl_wr_en),
    .tbl_wr_addr       (tbl_wr_addr),
    .tbl_wr_data       (tbl_wr_data),
    .tables_valid      (tables_valid),
    .chi2_cut          (chi2_cut),
    .pivot_floor       (pivot_floor),
    .share_frac        (share_frac),
    .spy_prescale      (spy_prescale),
    .stat_pulse        (stat_events),
    .frames_lost_inc   (frames_lost_inc),
    .frames_lost_valid (frames_lost_pulse),
    .reset_discards    (reset_discards),
    .link_locked       (link_locked),
    .mon_clk           ({eth_rx_clk, eth_tx_clk, tx_sclk, rx_sclk, fit_clk})
  );

  // Flash pins beyond the single-bit SPI stay inactive
  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // Ethernet pins
  logic [7:0] gmii_rxd, gmii_txd;
  logic       gmii_rx_dv, gmii_rx_er, gmii_tx_en, gmii_tx_er;

  top_rgmii u_rgmii (
    .rgmii_rxc    (eth_rxc),
    .rgmii_rxd    (eth_rxd),
    .rgmii_rx_ctl (eth_rx_ctl),
    .eth_rx_clk   (eth_rx_clk),
    .gmii_rxd     (gmii_rxd),
    .gmii_rx_dv   (gmii_rx_dv),
    .gmii_rx_er   (gmii_rx_er),
    .eth_tx_clk   (eth_tx_clk),
    .eth_txc_clk  (eth_txc_clk),
    .gmii_txd     (gmii_txd),
    .gmii_tx_en   (gmii_tx_en),
    .gmii_tx_er   (gmii_tx_er),
    .rgmii_txc    (eth_txc),
    .rgmii_txd    (eth_txd),
    .rgmii_tx_ctl (eth_tx_ctl)
  );

  // Ethernet block
  logic mdio_out, mdio_oe, mdio_in;

  eth_top u_eth (
    .eth_rx_clk        (eth_rx_clk),
    .eth_rx_rst        (eth_rx_rst),
    .gmii_rxd          (gmii_rxd),
    .gmii_rx_dv        (gmii_rx_dv),
    .gmii_rx_er        (gmii_rx_er),
    .eth_tx_clk        (eth_tx_clk),
    .eth_tx_rst        (eth_tx_rst),
    .gmii_txd          (gmii_txd),
    .gmii_tx_en        (gmii_tx_en),
    .gmii_tx_er        (gmii_tx_er),
    .mdc               (eth_mdc),
    .mdio_out          (mdio_out),
    .mdio_oe           (mdio_oe),
    .mdio_in           (mdio_in),
    .phy_rst_n         (eth_rst_n),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .fit_clk           (fit_clk),
    .fit_rst           (fit_rst_eth),
    .spy_prescale      (spy_prescale),
    .link_word         (link_word),
    .link_valid        (link_valid),
    .link_ready        (link_ready),
    .rec_word          (rec_word),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .flagged_pulse     (flagged_pulse),
    .track_pulse       (track_pulse),
    .cand_drop_pulse   (cand_drop_pulse),
    .result_drop_pulse (result_drop_pulse)
  );

  top_mdio_pad u_mdio (
    .data_out (mdio_out),
    .drive    (mdio_oe),
    .data_in  (mdio_in),
    .pad      (eth_mdio)
  );

  // Outputs that no register or unit reads yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_status;
  assign unused_status = ^{occupancy[0], occupancy[1], occupancy[2], occupancy[3],
                           contexts_busy[0], store_used, out_fifo_used};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
