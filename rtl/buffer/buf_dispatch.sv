// Dispatcher of the candidate buffer.
// One reader fetches a head slot two words a cycle and sends it either to a
// free engine as eight beats or, when the head has passed the dispatch
// deadline, to the timeout builder. The oldest ready head is dispatched, and
// expired heads are served in rotation, alternating with dispatches when
// both wait.
module buf_dispatch import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        head_ready   [N_LINKS],
  input  logic        head_expired [N_LINKS],
  input  tstamp_t     head_age     [N_LINKS],
  input  tstamp_t     head_stamp   [N_LINKS],
  input  logic [8:0]  head_slot    [N_LINKS],
  output logic        pop          [N_LINKS],
  output logic [11:0] read_addr,
  input  beat_t       read_data    [N_LINKS],

  input  logic [N_ENGINES-1:0] engine_free,
  output beat_t       disp_data,
  output tstamp_t     disp_tstamp,
  output logic        disp_first,
  output logic [N_ENGINES-1:0] disp_valid,

  output beat_t       tmo_data,
  output logic        tmo_valid,
  output logic        tmo_last,
  input  logic        tmo_ready,
  output logic        timeout_pulse,

  output logic [1:0]  in_flight
);

  // Oldest ready head. Each lower partition's age is compared with each
  // upper one's beside the pair compares, so no compare waits on another.
  logic       pick_valid;
  logic [1:0] pick_part;
  logic       lower_valid, upper_valid;
  logic [1:0] lower_part, upper_part;
  logic       cross_older [2][2];

  always_comb begin
    lower_valid = head_ready[0] || head_ready[1];
    lower_part  = (head_ready[0] && (!head_ready[1] || head_age[0] >= head_age[1])) ? 2'd0 : 2'd1;
    upper_valid = head_ready[2] || head_ready[3];
    upper_part  = (head_ready[2] && (!head_ready[3] || head_age[2] >= head_age[3])) ? 2'd2 : 2'd3;
    for (int lower = 0; lower < 2; lower++)
      for (int upper = 0; upper < 2; upper++)
        cross_older[lower][upper] = head_age[lower] >= head_age[2 + upper];
  end

  always_ff @(posedge clk) begin
    pick_valid <= !rst && (lower_valid || upper_valid);
    pick_part  <= (lower_valid && (!upper_valid || cross_older[lower_part[0]][upper_part[0]]))
                  ? lower_part : upper_part;
  end

  // expired heads in rotation
  logic       expired_valid;
  logic [1:0] expired_part, expired_last;

  always_ff @(posedge clk) begin
    expired_valid <= 1'b0;
    expired_part  <= '0;
    for (int step = 4; step >= 1; step--) begin
      if (!rst && head_expired[2'(expired_last + 2'(step))]) begin
        expired_valid <= 1'b1;
        expired_part  <= 2'(expired_last + 2'(step));
      end
    end
  end

  // free engines in rotation, one cycle behind engine_free
  logic [3:0] engine_last;
  logic       engine_found, free_found;
  logic [3:0] engine_pick, free_pick;
  logic [4:0] engine_index;

  always_comb begin
    free_found   = 1'b0;
    free_pick    = '0;
    engine_index = '0;
    for (int step = N_ENGINES; step >= 1; step--) begin
      engine_index = 5'(engine_last) + 5'(step);
      if (engine_index >= 5'(N_ENGINES)) engine_index = engine_index - 5'(N_ENGINES);
      if (engine_free[engine_index[3:0]]) begin
        free_found = 1'b1;
        free_pick  = engine_index[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    engine_found <= !rst && free_found;
    engine_pick  <= free_pick;
  end

  // reader
  logic        busy, to_timeout, prefer_timeout, timeout_claimed;
  logic [2:0]  beat;
  logic [1:0]  part;
  logic [8:0]  slot;
  logic [3:0]  engine;
  tstamp_t     stamp;
  logic        can_dispatch, can_timeout, start, start_timeout;

  assign can_dispatch  = pick_valid && engine_found;
  assign can_timeout   = expired_valid && !timeout_claimed;
  assign start         = !rst && (!busy || beat == 3'd7) && (can_dispatch || can_timeout);
  assign start_timeout = can_timeout && (!can_dispatch || prefer_timeout);

  // The partition sees its pop a cycle late. The next start is at least
  // eight cycles away, so its stale head is never chosen twice.
  always_ff @(posedge clk) begin
    for (int p = 0; p < N_LINKS; p++)
      pop[p] <= start && 2'(p) == (start_timeout ? expired_part : pick_part);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy           <= 1'b0;
      beat           <= '0;
      prefer_timeout <= 1'b0;
      expired_last   <= '0;
      engine_last    <= 4'(N_ENGINES - 1);
    end else begin
      if (busy) beat <= beat + 3'd1;
      if (busy && beat == 3'd7) busy <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        beat       <= '0;
        to_timeout <= start_timeout;
        part       <= start_timeout ? expired_part : pick_part;
        slot       <= head_slot[start_timeout ? expired_part : pick_part];
        stamp      <= head_stamp[start_timeout ? expired_part : pick_part];
        engine     <= engine_pick;
        if (can_timeout && can_dispatch) prefer_timeout <= !start_timeout;
        if (start_timeout) expired_last <= expired_part;
        else               engine_last  <= engine_pick;
      end
    end
  end

  assign read_addr = {slot, beat};

  // RAM output and partition register stages
  logic        stage0_valid, stage0_timeout, stage0_first;
  logic [1:0]  stage0_part;
  logic [2:0]  stage0_beat;
  logic [3:0]  stage0_engine;
  tstamp_t     stage0_stamp;
  logic        stage1_valid, stage1_timeout, stage1_first;
  logic [1:0]  stage1_part;
  logic [2:0]  stage1_beat;
  logic [3:0]  stage1_engine;
  tstamp_t     stage1_stamp;

  always_ff @(posedge clk) begin
    stage0_valid   <= !rst && busy;
    stage0_timeout <= to_timeout;
    stage0_first   <= beat == 3'd0;
    stage0_part    <= part;
    stage0_beat    <= beat;
    stage0_engine  <= engine;
    stage0_stamp   <= stamp;
    stage1_valid   <= !rst && stage0_valid;
    stage1_timeout <= stage0_timeout;
    stage1_first   <= stage0_first;
    stage1_part    <= stage0_part;
    stage1_beat    <= stage0_beat;
    stage1_engine  <= stage0_engine;
    stage1_stamp   <= stage0_stamp;
  end

  // partition select
  logic        stage2_valid, stage2_timeout, stage2_first;
  logic [2:0]  stage2_beat;
  logic [3:0]  stage2_engine;
  tstamp_t     stage2_stamp;
  beat_t       stage2_data;

  always_ff @(posedge clk) begin
    stage2_valid   <= !rst && stage1_valid;
    stage2_timeout <= stage1_timeout;
    stage2_first   <= stage1_first;
    stage2_beat    <= stage1_beat;
    stage2_engine  <= stage1_engine;
    stage2_stamp   <= stage1_stamp;
    stage2_data    <= read_data[stage1_part];
  end

  // zero the words the header does not announce
  logic [1:0] seed_count, seed_count_held;
  logic [3:0] hit_count, hit_count_held;
  logic [4:0] word_high, word_low;
  logic       keep_high, keep_low;

  function automatic logic word_present(logic [4:0] word, logic [1:0] seeds, logic [3:0] hits);
    if (word == 5'd0) return 1'b1;
    if (word < 5'd4)  return word <= 5'(seeds);
    return (word - 5'd4) < 5'(hits);
  endfunction

  always_comb begin
    seed_count = stage2_first ? stage2_data[65:64] : seed_count_held;
    hit_count  = stage2_first ? stage2_data[69:66] : hit_count_held;
    word_high  = {1'b0, stage2_beat, 1'b0};
    word_low   = {1'b0, stage2_beat, 1'b1};
    keep_high  = word_present(word_high, seed_count, hit_count);
    keep_low   = word_present(word_low,  seed_count, hit_count);
  end

  // output stage
  logic  stage3_valid, stage3_timeout, stage3_keep_high, stage3_keep_low;
  logic  [2:0] stage3_beat;
  beat_t stage3_data;
  tstamp_t stage3_stamp;

  assign disp_data = stage3_data;

  always_ff @(posedge clk) begin
    if (stage2_first) begin
      seed_count_held <= seed_count;
      hit_count_held  <= hit_count;
    end
    stage3_valid     <= !rst && stage2_valid;
    stage3_timeout   <= stage2_timeout;
    stage3_beat      <= stage2_beat;
    stage3_keep_high <= keep_high;
    stage3_keep_low  <= keep_low;
    stage3_stamp     <= stage2_stamp;
    stage3_data      <= {keep_high ? stage2_data[71:36] : 36'd0, keep_low ? stage2_data[35:0] : 36'd0};
    disp_first       <= stage2_valid && !stage2_timeout && stage2_first;
    if (stage2_first) disp_tstamp <= stage2_stamp;
    for (int e = 0; e < N_ENGINES; e++)
      disp_valid[e] <= !rst && stage2_valid && !stage2_timeout && stage2_engine == 4'(e);
  end

  // timeout record
  buf_timeout u_timeout (
    .clk, .rst,
    .beat_valid(stage3_valid && stage3_timeout),
    .beat_index(stage3_beat),
    .beat_data(stage3_data),
    .keep_high(stage3_keep_high),
    .keep_low(stage3_keep_low),
    .stamp(stage3_stamp),
    .tmo_data, .tmo_valid, .tmo_last, .tmo_ready,
    .sent(timeout_pulse)
  );

  always_ff @(posedge clk) begin
    if (rst) timeout_claimed <= 1'b0;
    else if (start && start_timeout) timeout_claimed <= 1'b1;
    else if (timeout_pulse) timeout_claimed <= 1'b0;
  end

  // candidates popped but not yet delivered, for the reset count
  logic [1:0] dispatch_open;
  always_ff @(posedge clk) begin
    if (rst) dispatch_open <= '0;
    else dispatch_open <= dispatch_open + 2'(start && !start_timeout)
                        - 2'(stage3_valid && !stage3_timeout && stage3_beat == 3'd7);
  end
  assign in_flight = dispatch_open + 2'(timeout_claimed);

endmodule
