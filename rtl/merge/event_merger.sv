// Event merger and ghost stage
module event_merger import trkfit_pkg::*; (
  input  logic        clk,               // fit_clk
  input  logic        rst,
  input  tstamp_t     now,

  input  logic [N_LINKS-1:0] link_locked,

  // end-of-event words from the candidate buffer
  input  word_t       eoe_word  [N_LINKS],
  input  tstamp_t     eoe_time  [N_LINKS],
  input  logic        eoe_valid [N_LINKS],
  output logic        eoe_ready [N_LINKS],

  // result messages from the engines and the timeout path
  input  beat_t       res_data  [N_ENGINES+1],
  input  logic        res_valid [N_ENGINES+1],
  input  logic        res_last  [N_ENGINES+1],
  output logic        res_ready [N_ENGINES+1],

  // ghost cut: tracks share when common hits * 16 >= share_frac * hits of the shorter
  input  logic [4:0]  share_frac,

  // records to the output link, event by event
  output word_t       out_word,
  output logic        out_valid,
  output logic        out_end,           // last word of a frame-worthy group
  input  logic        out_ready,

  output logic        ghost_pulse,
  output logic        alone_pulse,
  output logic        late_pulse,
  output logic        event_pulse,
  output logic [10:0] store_used
);
endmodule
