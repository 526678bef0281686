// Control block: resets, flash loader, registers, counters, clock monitors
// Ports added for the counters: frames_lost_inc, frames_lost_valid and reset_discards.
module ctrl_top import trkfit_pkg::*; #(
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  input  logic        ctrl_clk,          // 50 MHz
  input  logic        pll_locked,        // all PLLs, asynchronous

  // SPI flash on the configuration pins; the clock leaves through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // register bus, ctrl_clk
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // reset requests, level, one per domain; each domain synchronizes its own
  output logic        fit_rst_req,
  output logic        eth_rst_req,
  output logic [3:0]  rx_rst_req,
  output logic        tx_rst_req,
  output logic        ctrl_rst,          // ctrl_clk, synchronous

  // fit_clk side: table writes, settings and counters
  input  logic        fit_clk,
  input  logic        fit_rst,
  output logic        tbl_wr_en,
  output logic [10:0] tbl_wr_addr,
  output logic [35:0] tbl_wr_data,
  output logic        tables_valid,
  output logic [15:0] chi2_cut,
  output logic [15:0] pivot_floor,
  output logic [4:0]  share_frac,
  output logic [15:0] spy_prescale,
  input  logic [47:0] stat_pulse,        // one counter each, see the register map
  input  logic [15:0] frames_lost_inc [N_LINKS],   // link_rx, valid with frames_lost_valid
  input  logic [N_LINKS-1:0] frames_lost_valid,
  input  logic [11:0] reset_discards,    // cand_buffer, held after a fit_clk reset
  input  logic [N_LINKS-1:0] link_locked,

  // clocks under measurement, counted against ctrl_clk
  input  logic [7:0]  mon_clk
);

  // Placeholder fit settings until the model fixes its cuts
  localparam logic [15:0] CHI2_CUT_INIT    = 16'd144;   // 9.0 per hit, LSB 1/16
  localparam logic [15:0] PIVOT_FLOOR_INIT = 16'd2048;  // 1/32, LSB 2^-16
  localparam logic [4:0]  SHARE_FRAC_INIT  = 5'd8;      // half of the shorter track

  // resets
  logic [5:0] reset_hold;
  logic [6:0] reset_pulse;
  logic [6:0] reset_busy;
  logic [6:0] rst_req;

  ctrl_reset u_reset (
    .ctrl_clk    (ctrl_clk),
    .pll_locked  (pll_locked),
    .ctrl_rst    (ctrl_rst),
    .hold        (reset_hold),
    .pulse_start (reset_pulse),
    .pulse_busy  (reset_busy),
    .rst_req     (rst_req)
  );

  assign fit_rst_req = rst_req[0];
  assign rx_rst_req  = rst_req[4:1];
  assign tx_rst_req  = rst_req[5];
  assign eth_rst_req = rst_req[6];

  // status into ctrl_clk
  logic [3:0] links_seen;
  logic       valid_seen;

  ctrl_sync #(.WIDTH(5)) u_status_sync (
    .clk (ctrl_clk),
    .d   ({tables_valid, link_locked}),
    .q   ({valid_seen, links_seen})
  );

  // flash
  logic        flash_sck;
  logic        flash_cmd_valid;
  logic [2:0]  flash_cmd_op;
  logic [23:8] flash_addr;
  logic        flash_busy;
  logic        flash_refused;
  logic        flash_dropped;
  logic        flash_timeout;
  logic [7:0]  flash_status;
  logic        buf_we;
  logic [5:0]  buf_addr;
  logic [31:0] buf_wdata;
  logic [31:0] buf_rdata;
  logic        load_busy;
  logic        copy_a_bad;
  logic        copy_b_bad;
  logic        ld_valid;
  logic        ld_ready;
  logic        ld_table;
  logic [10:0] ld_addr;
  logic [35:0] ld_data;

  ctrl_flash u_flash (
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .flash_sck    (flash_sck),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .cmd_valid    (flash_cmd_valid),
    .cmd_op       (flash_cmd_op),
    .cmd_addr     (flash_addr),
    .busy         (flash_busy),
    .refused      (flash_refused),
    .dropped      (flash_dropped),
    .poll_timeout (flash_timeout),
    .status_byte  (flash_status),
    .buf_we       (buf_we),
    .buf_addr     (buf_addr),
    .buf_wdata    (buf_wdata),
    .buf_rdata    (buf_rdata),
    .load_busy    (load_busy),
    .copy_a_bad   (copy_a_bad),
    .copy_b_bad   (copy_b_bad),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_table     (ld_table),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data)
  );

  USRMCLK u_usrmclk (
    .USRMCLKI  (flash_sck),
    .USRMCLKTS (1'b0)
  );

  // registers
  logic        host_valid;
  logic        host_ready;
  logic [1:0]  host_kind;
  logic [10:0] host_addr;
  logic [52:0] host_data;
  logic        count_start;
  logic [5:0]  count_index;
  logic        count_ready;
  logic        count_done;
  logic [31:0] count_value;
  logic [19:0] khz [8];

  ctrl_regs #(
    .VERSION          (VERSION),
    .CHI2_CUT_INIT    (CHI2_CUT_INIT),
    .PIVOT_FLOOR_INIT (PIVOT_FLOOR_INIT),
    .SHARE_FRAC_INIT  (SHARE_FRAC_INIT)
  ) u_regs (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .links_locked    (links_seen),
    .tables_valid    (valid_seen),
    .load_busy       (load_busy),
    .copy_a_bad      (copy_a_bad),
    .copy_b_bad      (copy_b_bad),
    .reset_hold      (reset_hold),
    .reset_pulse     (reset_pulse),
    .reset_busy      (reset_busy),
    .fit_held        (rst_req[0]),
    .fit_valid       (host_valid),
    .fit_ready       (host_ready),
    .fit_kind        (host_kind),
    .fit_addr        (host_addr),
    .fit_data        (host_data),
    .flash_cmd_valid (flash_cmd_valid),
    .flash_cmd_op    (flash_cmd_op),
    .flash_addr      (flash_addr),
    .flash_busy      (flash_busy),
    .flash_refused   (flash_refused),
    .flash_dropped   (flash_dropped),
    .flash_timeout   (flash_timeout),
    .flash_status    (flash_status),
    .buf_we          (buf_we),
    .buf_addr        (buf_addr),
    .buf_wdata       (buf_wdata),
    .buf_rdata       (buf_rdata),
    .count_start     (count_start),
    .count_index     (count_index),
    .count_ready     (count_ready),
    .count_done      (count_done),
    .count_value     (count_value),
    .khz             (khz)
  );

  // Loader entries go first. Host table writes wait for the end of a load, so the
  // host's value is the one left in the tables; settings and clears may slip in between.
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic [10:0] cmd_addr;
  logic [52:0] cmd_data;
  logic        host_allowed;

  assign host_allowed = !ld_valid && (!load_busy || host_kind != 2'd0);
  assign cmd_valid    = ld_valid || (host_valid && host_allowed);
  assign cmd_kind     = ld_valid ? (ld_table ? 2'd0 : 2'd2) : host_kind;
  assign cmd_addr     = ld_valid ? ld_addr : host_addr;
  assign cmd_data     = ld_valid ? {17'd0, ld_data} : host_data;
  assign ld_ready     = cmd_ready;
  assign host_ready   = cmd_ready && host_allowed;

  // fit side
  logic clear_start;
  logic clear_busy;

  ctrl_fit_port #(
    .CHI2_CUT_INIT    (CHI2_CUT_INIT),
    .PIVOT_FLOOR_INIT (PIVOT_FLOOR_INIT),
    .SHARE_FRAC_INIT  (SHARE_FRAC_INIT)
  ) u_fit_port (
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_kind     (cmd_kind),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .fit_clk      (fit_clk),
    .fit_rst      (fit_rst),
    .tbl_wr_en    (tbl_wr_en),
    .tbl_wr_addr  (tbl_wr_addr),
    .tbl_wr_data  (tbl_wr_data),
    .tables_valid (tables_valid),
    .chi2_cut     (chi2_cut),
    .pivot_floor  (pivot_floor),
    .share_frac   (share_frac),
    .spy_prescale (spy_prescale),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy)
  );

  ctrl_counters #(.LINKS(N_LINKS)) u_counters (
    .fit_clk           (fit_clk),
    .stat_pulse        (stat_pulse),
    .frames_lost_inc   (frames_lost_inc),
    .frames_lost_valid (frames_lost_valid),
    .reset_discards    (reset_discards),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .read_start        (count_start),
    .read_index        (count_index),
    .read_ready        (count_ready),
    .read_done         (count_done),
    .read_value        (count_value)
  );

  ctrl_clock_mon u_clock_mon (
    .ctrl_clk (ctrl_clk),
    .ctrl_rst (ctrl_rst),
    .mon_clk  (mon_clk),
    .khz      (khz)
  );

endmodule
