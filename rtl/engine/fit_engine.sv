// Fit engine: six candidate contexts sharing eight multipliers
module fit_engine import trkfit_pkg::*; (
  input  logic        clk,               // fit_clk
  input  logic        rst,               // synchronous

  // dispatch bus
  output logic        free,              // a whole candidate can be taken now
  input  beat_t       disp_data,
  input  tstamp_t     disp_tstamp,
  input  logic        disp_first,
  input  logic        disp_valid,

  // field table, read latency two cycles after an accepted request
  output logic        tbl_rd_en,
  output logic [10:0] tbl_rd_addr,
  input  logic        tbl_rd_wait,       // request not accepted this cycle, hold it
  input  logic [35:0] tbl_rd_data,
  input  logic        tbl_rd_valid,

  // fit cut and floor, from registers
  input  logic [15:0] chi2_cut,          // per-hit contribution, LSB 1/16
  input  logic [15:0] pivot_floor,

  // result messages, five beats
  output beat_t       res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  output logic [2:0]  contexts_busy
);
endmodule
