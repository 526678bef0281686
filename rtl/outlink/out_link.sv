// Output link: record FIFO, frames, CRC, 8b/10b, DDR lanes and forwarded clock
module out_link import trkfit_pkg::*; (
  input  logic        fit_clk,
  input  logic        fit_rst,
  input  word_t       rec_word,
  input  logic        rec_valid,
  input  logic        rec_end,
  output logic        rec_ready,

  input  logic        tx_eclk,           // 300 MHz from PLL 2
  input  logic        tx_sclk,           // 150 MHz from PLL 2, phase-aligned
  input  logic        tx_rst,            // synchronous to tx_sclk
  output logic [3:0]  lvds_data,         // to the output buffers
  output logic        lvds_clk,
  input  logic        farm_throttle_pin, // LVCMOS25 from the farm

  output logic        frame_pulse,       // fit_clk
  output logic [10:0] fifo_used
);
endmodule
