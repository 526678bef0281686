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
  output logic        overflow_pulse,      // a word arrived with its partition full
  output logic [N_LINKS-1:0] stray_pulse,  // a word of kind 10 or 11 dropped outside a candidate
  output logic [N_LINKS-1:0] overrun_pulse, // a hit word past the twelfth dropped
  output logic [11:0] reset_discards       // candidates dropped by the last reset
);

  logic        head_ready   [N_LINKS];
  logic        head_expired [N_LINKS];
  tstamp_t     head_age     [N_LINKS];
  tstamp_t     head_stamp   [N_LINKS];
  logic [8:0]  head_slot    [N_LINKS];
  logic        pop          [N_LINKS];
  beat_t       read_data    [N_LINKS];
  logic [2:0]  unqueued     [N_LINKS];
  logic        overflow     [N_LINKS];
  logic [11:0] read_addr;
  logic [1:0]  in_flight;
  logic [N_LINKS-1:0] partition_throttle, locked_throttle;

  for (genvar link = 0; link < N_LINKS; link++) begin : g_part
    buf_partition #(.LINK(link)) u_part (
      .clk, .rst, .now,
      .port_word(link_word[link]), .port_valid(link_valid[link]), .port_ready(link_ready[link]),
      .throttle_req(partition_throttle[link]),
      .eoe_word(eoe_word[link]), .eoe_time(eoe_time[link]),
      .eoe_valid(eoe_valid[link]), .eoe_ready(eoe_ready[link]),
      .head_ready(head_ready[link]), .head_expired(head_expired[link]),
      .head_age(head_age[link]), .head_stamp(head_stamp[link]), .head_slot(head_slot[link]),
      .pop(pop[link]),
      .read_addr, .read_data(read_data[link]),
      .occupancy(occupancy[link]), .unqueued(unqueued[link]), .overflow(overflow[link]),
      .stray(stray_pulse[link]), .overrun(overrun_pulse[link])
    );
  end

  // A link that is not locked is throttled while any locked link is, so
  // that its source pauses with the others and does not run ahead of them
  // while the merger is stopped.
  assign locked_throttle = partition_throttle & link_locked;
  assign throttle_req    = locked_throttle | (~link_locked & {N_LINKS{|locked_throttle}});

  logic [N_ENGINES-1:0] dispatch_valid;
  logic                 timeout_valid;

  buf_dispatch u_dispatch (
    .clk, .rst,
    .head_ready, .head_expired, .head_age, .head_stamp, .head_slot, .pop,
    .read_addr, .read_data,
    .engine_free, .disp_data, .disp_tstamp, .disp_first, .disp_valid(dispatch_valid),
    .tmo_data, .tmo_valid(timeout_valid), .tmo_last, .tmo_ready,
    .timeout_pulse, .in_flight
  );

  assign disp_valid = rst ? '0 : dispatch_valid;
  assign tmo_valid  = timeout_valid && !rst;

  assign overflow_pulse = overflow[0] || overflow[1] || overflow[2] || overflow[3];

  // Count what the reset throws away. The state is sampled on the first
  // cycle of reset and summed on the next, so the sum never shares a cycle
  // with the partitions' own logic. A slot popped in the cycle before is
  // still in occupancy and already in in_flight, so its pop is taken off.
  // These registers are never reset, so the figure stays readable until
  // the next reset.
  logic        rst_q, sum_due;
  logic [9:0]  occupancy_q [N_LINKS];
  logic [2:0]  unqueued_q  [N_LINKS];
  logic        pop_q       [N_LINKS];
  logic [1:0]  in_flight_q;
  logic [11:0] discard_sum;

  always_ff @(posedge clk) begin
    rst_q   <= rst;
    sum_due <= rst && !rst_q;
    if (rst && !rst_q) begin
      for (int link = 0; link < N_LINKS; link++) begin
        occupancy_q[link] <= occupancy[link];
        unqueued_q[link]  <= unqueued[link];
        pop_q[link]       <= pop[link];
      end
      in_flight_q <= in_flight;
    end
  end

  always_comb begin
    discard_sum = 12'(in_flight_q);
    for (int link = 0; link < N_LINKS; link++)
      discard_sum = discard_sum + 12'(occupancy_q[link]) + 12'(unqueued_q[link]) - 12'(pop_q[link]);
  end

  always_ff @(posedge clk)
    if (sum_due) reset_discards <= discard_sum;

endmodule
