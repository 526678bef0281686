// Candidate buffer and dispatcher
module cand_buffer import trkfit_pkg::*; (
  input  logic        clk,               // fit_clk
  input  logic        rst,               // synchronous

  input  tstamp_t     now,               // free-running fit_clk timestamp

  // from the four receivers
  input  word_t       link_word  [N_LINKS],
  input  logic        link_valid [N_LINKS],
  output logic        link_ready [N_LINKS],
  input  logic [N_LINKS-1:0] link_locked,
  output logic [N_LINKS-1:0] throttle_req,

  // end-of-event words to the merger, with their arrival time
  output word_t       eoe_word  [N_LINKS],
  output tstamp_t     eoe_time  [N_LINKS],
  output logic        eoe_valid [N_LINKS],
  input  logic        eoe_ready [N_LINKS],

  // dispatch bus, eight beats to one engine
  input  logic [N_ENGINES-1:0] engine_free,   // engine can take a whole candidate now
  output beat_t       disp_data,
  output tstamp_t     disp_tstamp,            // valid with beat 0
  output logic        disp_first,
  output logic [N_ENGINES-1:0] disp_valid,    // one-hot, held for eight consecutive cycles

  // timeout records, five-beat result messages
  output beat_t       tmo_data,
  output logic        tmo_valid,
  output logic        tmo_last,
  input  logic        tmo_ready,

  // status
  output logic [9:0]  occupancy [N_LINKS],
  output logic        timeout_pulse,
  output logic        overflow_pulse       // a word arrived with its partition full
);
endmodule
