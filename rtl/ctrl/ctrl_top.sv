// Control block: resets, flash loader, registers, counters, clock monitors
module ctrl_top import trkfit_pkg::*; (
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
  input  logic [31:0] stat_pulse,        // one counter each, see the register map
  input  logic [N_LINKS-1:0] link_locked,

  // clocks under measurement, counted against ctrl_clk
  input  logic [7:0]  mon_clk
);
endmodule
