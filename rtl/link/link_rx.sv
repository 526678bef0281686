// Input link receiver: LVDS capture, training, deskew, 8b/10b, frames, CRC, commit FIFO
module link_rx import trkfit_pkg::*; #(
  parameter int LINK = 0
) (
  // pins
  input  logic        lvds_clk,          // forwarded 300 MHz clock, after the input buffer
  input  logic [3:0]  lvds_data,         // four data pairs, after the input buffers
  output logic        throttle_pin,      // LVCMOS25, high stops the source's data

  // own link domain
  output logic        rx_sclk,           // 150 MHz from this link's CLKDIVF
  input  logic        rx_rst_req,        // reset request, any domain, level

  // fit_clk side of the FIFO
  input  logic        fit_clk,
  input  logic        fit_rst,           // synchronous to fit_clk
  output word_t       word_data,         // header and link fields set
  output logic        word_valid,
  input  logic        word_ready,
  input  logic        throttle_req,      // from the candidate buffer, fit_clk
  input  logic        tables_valid,      // fit_clk; throttle held until set

  // status, fit_clk
  output logic        locked,
  output logic        lost_pulse,        // one cycle when lock is lost
  output logic        crc_error_pulse,
  output logic [15:0] frames_lost_inc,   // frames missed by sequence number, with a pulse below
  output logic        frames_lost_pulse,
  output logic        code_error_pulse,
  output logic        frame_pulse
);
endmodule
