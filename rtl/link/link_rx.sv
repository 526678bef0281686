// Input link receiver: LVDS capture, training, deskew, 8b/10b, frames, CRC, commit FIFO
//
// The four lanes train their input delays together on live traffic, each
// finds its own word alignment, the lanes are put in step on /A/, and frames
// are parsed into 36-bit words that wait behind the FIFO's write commit until
// their CRC has been checked. Lock is lost on a stopped clock, a burst of code
// errors, a misplaced comma or 5 us without a frame start, and the link then
// rolls back its unfinished frame and trains again by itself. A lane slip
// only puts the lanes in step again at the next /A/.
module link_rx import trkfit_pkg::*; #(
  parameter int LINK = 0,
  // Divider the link's edge clock must reach, two characters; see link_capture
  parameter logic [15:0] CLKDIV_SITE = (LINK == 0) ? "L0" : (LINK == 1) ? "L1" : (LINK == 2) ? "R1" : "R0",
  parameter int CODE_ERROR_LIMIT = 16,      // code errors in one window that drop lock
  parameter int CODE_ERROR_WINDOW = 600,    // rx_sclk cycles, one 4 us frame period
  parameter int FRAME_TIMEOUT = 750         // rx_sclk cycles without /S/, 5 us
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
  output logic        crc_error_pulse,   // a frame was rolled back
  output logic [15:0] frames_lost_inc,   // frames missed by sequence number, with a pulse below
  output logic        frames_lost_pulse,
  output logic        code_error_pulse,
  output logic        frame_pulse,
  output logic        overflow_pulse     // a frame was dropped for want of FIFO space
);

  logic        clk_stop;
  logic        clk_div_rst;
  logic [3:0]  delay_loadn;
  logic [3:0]  delay_move;
  logic [3:0]  delay_direction;
  logic [15:0] rx_bits;

  link_capture #(.CLKDIV_SITE(CLKDIV_SITE)) u_capture (
    .lvds_clk(lvds_clk), .lvds_data(lvds_data),
    .clk_stop(clk_stop), .clk_div_rst(clk_div_rst),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .rx_sclk(rx_sclk), .rx_bits(rx_bits)
  );

  link_core #(
    .LINK(LINK), .CODE_ERROR_LIMIT(CODE_ERROR_LIMIT), .CODE_ERROR_WINDOW(CODE_ERROR_WINDOW),
    .FRAME_TIMEOUT(FRAME_TIMEOUT)
  ) u_core (
    .rx_sclk(rx_sclk), .rx_bits(rx_bits), .rx_rst_req(rx_rst_req),
    .clk_stop(clk_stop), .clk_div_rst(clk_div_rst),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .throttle_pin(throttle_pin),
    .fit_clk(fit_clk), .fit_rst(fit_rst),
    .word_data(word_data), .word_valid(word_valid), .word_ready(word_ready),
    .throttle_req(throttle_req), .tables_valid(tables_valid),
    .locked(locked), .lost_pulse(lost_pulse), .crc_error_pulse(crc_error_pulse),
    .frames_lost_inc(frames_lost_inc), .frames_lost_pulse(frames_lost_pulse),
    .code_error_pulse(code_error_pulse), .frame_pulse(frame_pulse), .overflow_pulse(overflow_pulse)
  );

endmodule
