// Event merger and ghost stage.
// A core state machine owns the 512-entry event window and runs one operation
// at a time: an end-of-event word, a result message, or a check that the
// scanner asks for when a deadline, the skew allowance or a lock loss may
// close an event. A result is compared with the stored records of its event
// two a cycle, giving its share bits and its place in the event's rank list,
// and a closed event is handed to the close engine, which resolves the ghosts
// and sends the records with their trailer.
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

  localparam int TRACK_POSITIONS = 64;
  localparam int KEY_W = 31;
  localparam int HIT_W = KEY_W + N_LAYERS + N_LAYERS * HITID_W;

  typedef struct packed {
    logic             open;
    logic [15:0]      number;
    logic [3:0]       excluded;
    logic [3:0]       announced;
    logic [3:0]       missing;
    logic [3:0][3:0]  unlocks;
    logic [3:0][9:0]  count;
    logic [3:0][10:0] returned;
    logic             has_eoe;
    tstamp_t          first_eoe;
    logic             has_oldest;
    tstamp_t          oldest;
    logic [5:0]       flags;
    logic [10:0]      records;
    logic [6:0]       tracks;
    logic [3:0][9:0]  lane_head;
    logic [3:0][9:0]  lane_tail;
    logic             rank_valid;
    logic [9:0]       rank_head;
  } event_t;

  typedef struct packed {
    logic        track;
    logic [3:0]  hits;
    logic [7:0]  chi2;
    logic [11:0] candidate;
  } key_t;

  typedef logic [N_LAYERS-1:0][HITID_W-1:0] ids_t;

  typedef struct packed {
    key_t                key;
    logic [5:0]          position;
    logic [N_LAYERS-1:0] layers;
    ids_t                ids;
  } stored_t;

  // Tracks first, by hits, then chi2/ndf, then candidate number. With equal
  // hits the ndf cancel. Below five hits an unsigned ndf wraps and reverses
  // the chi2 order, and we keep that so that the order stays bit-exact.
  function automatic logic better(key_t a, key_t b);
    if (a.track != b.track) return a.track;
    if (!a.track)           return a.candidate < b.candidate;
    if (a.hits != b.hits)   return a.hits > b.hits;
    if (a.hits > 4'd5 && a.chi2 != b.chi2) return a.chi2 < b.chi2;
    if (a.hits < 4'd5 && a.chi2 != b.chi2) return a.chi2 > b.chi2;
    return a.candidate < b.candidate;
  endfunction

  // The share test is split over two walk stages: layer matches and the
  // threshold first, then the count and the compare.
  function automatic logic [N_LAYERS-1:0] same_layers(logic [N_LAYERS-1:0] layers_a, ids_t ids_a,
                                                  logic [N_LAYERS-1:0] layers_b, ids_t ids_b);
    logic [N_LAYERS-1:0] same;
    for (int layer = 0; layer < N_LAYERS; layer++)
      same[layer] = layers_a[layer] && layers_b[layer] && ids_a[layer] == ids_b[layer];
    return same;
  endfunction

  function automatic logic [8:0] threshold(logic [3:0] hits_a, logic [3:0] hits_b, logic [4:0] fraction);
    logic [3:0] shorter;
    shorter = (hits_a < hits_b) ? hits_a : hits_b;
    return 9'(fraction) * 9'(shorter);
  endfunction

  function automatic logic shares(logic [N_LAYERS-1:0] same, logic [8:0] limit);
    logic [3:0] common;
    common = '0;
    for (int layer = 0; layer < N_LAYERS; layer++) common = common + 4'(same[layer]);
    return {1'b0, common, 4'd0} >= limit;
  endfunction

  // messages
  beat_t message [RESULT_BEATS];
  logic  message_valid, message_taken;
  logic  input_enable;

  merge_input u_input (
    .clk, .rst, .enable(input_enable),
    .res_data, .res_valid, .res_last, .res_ready,
    .message, .message_valid, .message_taken
  );

  // window memory
  (* no_rw_check *) event_t window [EVENT_WINDOW];
  logic [8:0] window_addr;
  logic       window_write;
  event_t     window_data, window_q;

  always_ff @(posedge clk) begin
    if (window_write) window[window_addr] <= window_data;
    window_q <= window[window_addr];
  end

  // scanner
  logic       scan_request, scan_taken;
  logic [8:0] scan_slot;
  logic       timing_write;
  logic [8:0] timing_slot;
  logic [70:0] timing_word;

  // Each link counts its lock losses. An event keeps the counts it saw last,
  // so a difference means the link lost lock while the event was open.
  logic [N_LINKS-1:0] locked_q;
  logic [3:0][3:0]    unlock_count;

  always_ff @(posedge clk) begin
    locked_q <= link_locked;
    if (rst) unlock_count <= '0;
    else
      for (int link = 0; link < N_LINKS; link++)
        if (locked_q[link] && !link_locked[link]) unlock_count[link] <= unlock_count[link] + 4'd1;
  end

  merge_scan u_scan (
    .clk, .rst, .now, .unlock_count,
    .write(timing_write), .write_slot(timing_slot),
    .write_data(timing_word),
    .request(scan_request), .request_slot(scan_slot), .request_taken(scan_taken)
  );

  // track store
  logic [9:0]   hit_addr_a, hit_addr_b;
  logic         hit_write;
  stored_t      hit_data, hit_q_a, hit_q_b;
  logic [9:0]   next_addr_a, next_addr_b;
  logic         next_write;
  logic [9:0]   next_data, next_q_a, next_q_b;
  logic [9:0]   rank_addr;
  logic         rank_write;
  logic [9:0]   rank_data, rank_q, rank_q_close;
  logic         store_write;
  logic [9:0]   store_addr;
  logic [143:0] record_data, record_q;
  logic [TRACK_POSITIONS+25:0] aux_data, aux_q;
  logic [9:0]   close_node;
  logic [143:0] unused_record_q;
  logic [TRACK_POSITIONS+25:0] unused_aux_q;
  logic [9:0]   unused_free_q;

  merge_ram #(.WIDTH(HIT_W), .DEPTH(TRACK_STORE)) u_hits (
    .clk, .addr_a(hit_addr_a), .write_a(hit_write), .data_a(hit_data), .q_a(hit_q_a),
    .addr_b(hit_addr_b), .q_b(hit_q_b)
  );
  merge_ram #(.WIDTH(10), .DEPTH(TRACK_STORE)) u_next (
    .clk, .addr_a(next_addr_a), .write_a(next_write), .data_a(next_data), .q_a(next_q_a),
    .addr_b(next_addr_b), .q_b(next_q_b)
  );
  merge_ram #(.WIDTH(10), .DEPTH(TRACK_STORE)) u_rank (
    .clk, .addr_a(rank_addr), .write_a(rank_write), .data_a(rank_data), .q_a(rank_q),
    .addr_b(close_node), .q_b(rank_q_close)
  );
  merge_ram #(.WIDTH(144), .DEPTH(TRACK_STORE)) u_records (
    .clk, .addr_a(store_addr), .write_a(store_write), .data_a(record_data), .q_a(unused_record_q),
    .addr_b(close_node), .q_b(record_q)
  );
  merge_ram #(.WIDTH(TRACK_POSITIONS + 26), .DEPTH(TRACK_STORE)) u_aux (
    .clk, .addr_a(store_addr), .write_a(store_write), .data_a(aux_data), .q_a(unused_aux_q),
    .addr_b(close_node), .q_b(aux_q)
  );

  // free addresses
  logic        free_valid;
  logic [9:0]  free_addr, free_head_q;
  logic [9:0]  free_head, free_tail;
  logic [10:0] free_count, fresh;
  logic        free_pop;

  merge_ram #(.WIDTH(10), .DEPTH(TRACK_STORE)) u_free (
    .clk, .addr_a(free_tail), .write_a(free_valid), .data_a(free_addr), .q_a(unused_free_q),
    .addr_b(free_head), .q_b(free_head_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= '0;
    end else begin
      if (free_valid) free_tail <= free_tail + 10'd1;
      if (free_pop)   free_head <= free_head + 10'd1;
      free_count <= free_count + 11'(free_valid) - 11'(free_pop);
    end
  end

  // close engine
  logic        job_valid, job_ready;
  logic [59:0] job;
  logic        lone_valid, lone_ready, lone_short;
  word_t       lone_words [4];
  tstamp_t     lone_commit;

  merge_close #(.TRACK_POSITIONS(TRACK_POSITIONS)) u_close (
    .clk, .rst, .now,
    .job_valid, .job, .job_ready,
    .lone_valid, .lone_words, .lone_short, .lone_commit, .lone_ready,
    .node(close_node), .record(record_q), .aux(aux_q), .rank_next(rank_q_close),
    .free_valid, .free_addr,
    .out_word, .out_valid, .out_end, .out_ready,
    .ghost_pulse, .alone_pulse, .late_pulse, .event_pulse
  );

  // core
  typedef enum logic [4:0] {
    INIT, IDLE, READ, LOAD, DECIDE, EVICT, OPEN, APPLY, ALONE, ALLOC, ALLOC_WAIT,
    WALK, DRAIN, INSERT, LINK_READ, LINK_WRITE, EVALUATE, CLOSE, WRITE
  } state_t;
  typedef enum logic [1:0] {OP_CHECK, OP_EOE, OP_RESULT} op_t;

  state_t     state;
  op_t        op;
  logic [8:0] slot;
  event_t     entry;
  logic [15:0] newest;
  logic        any_opened;
  logic [10:0] held;
  logic [1:0]  eoe_last, eoe_pick;
  logic        eoe_found;
  logic        evicting;

  // current operation
  logic [1:0]  op_link;
  word_t       op_eoe;
  tstamp_t     op_time;
  word_t       op_words [4];
  stored_t     op_new;
  tstamp_t     op_commit;
  logic [15:0] op_number;
  logic [9:0]  new_addr;
  logic [1:0]  new_lane;

  always_comb begin
    eoe_found = 1'b0;
    eoe_pick  = '0;
    for (int step = 4; step >= 1; step--)
      if (eoe_valid[2'(eoe_last + 2'(step))]) begin
        eoe_found = 1'b1;
        eoe_pick  = 2'(eoe_last + 2'(step));
      end
  end

  always_comb begin
    for (int link = 0; link < N_LINKS; link++)
      eoe_ready[link] = !rst && state == IDLE && eoe_found && eoe_pick == 2'(link);
  end

  assign input_enable  = state != INIT;
  assign message_taken = !rst && state == IDLE && !eoe_found && !scan_request && message_valid;
  assign scan_taken    = !rst && state == IDLE && !eoe_found && scan_request;

  // helpers on the current entry
  logic [11:0] announced_total;
  logic        outstanding;
  logic [3:0]  lost_lock, excluded_now, unlocked_flag, late_links, waited;
  logic [3:0]  excluded_seen, missing_seen;
  logic [3:0][3:0] unlocks_seen;
  logic        skew_due, deadline_due, complete;

  logic [3:0]       announced_links;
  logic [3:0][9:0]  counts, counts_set, lane_heads, lane_tails;
  logic [3:0][10:0] returns, returns_next;

  // The event's view after folding in lock losses and the skew allowance.
  // Excluded links are awaited neither to announce nor to return.
  always_comb begin
    announced_links = entry.announced;
    counts          = entry.count;
    returns         = entry.returned;
    unlocks_seen    = entry.unlocks;
    excluded_seen   = entry.excluded;
    missing_seen    = entry.missing;
    announced_total = '0;
    outstanding     = 1'b0;
    for (int link = 0; link < N_LINKS; link++) begin
      lost_lock[link]     = unlocks_seen[link] != unlock_count[link] && !excluded_seen[link];
      unlocked_flag[link] = lost_lock[link]
                         && (!announced_links[link] || returns[link] < 11'(counts[link]));
      if (announced_links[link]) begin
        announced_total = announced_total + 12'(counts[link]);
        if (returns[link] < 11'(counts[link])) outstanding = 1'b1;
      end
    end
    excluded_now = entry.excluded | lost_lock;
    skew_due     = entry.has_eoe && (now - entry.first_eoe) >= tstamp_t'(SKEW_ALLOWANCE);
    late_links   = skew_due ? (~excluded_now & ~announced_links & ~entry.missing) : 4'd0;
    deadline_due = (entry.has_eoe && (now - entry.first_eoe) >= tstamp_t'(EVENT_DEADLINE))
                || (entry.has_oldest && (now - entry.oldest) >= tstamp_t'(EVENT_DEADLINE));
    complete     = 1'b1;
    for (int link = 0; link < N_LINKS; link++) begin
      waited[link] = !excluded_now[link];
      if (waited[link] && !announced_links[link] && !missing_seen[link] && !late_links[link]) complete = 1'b0;
      if (waited[link] && announced_links[link] && returns[link] < 11'(counts[link])) complete = 1'b0;
    end
  end

  // per-link and per-lane fields with the current link or lane replaced
  always_comb begin
    counts_set   = entry.count;
    returns_next = entry.returned;
    lane_heads   = entry.lane_head;
    lane_tails   = entry.lane_tail;
    counts_set[op_link] = eoe_count(op_eoe);
    if (returns_next[op_link] != '1) returns_next[op_link] = returns_next[op_link] + 11'd1;
    lane_tails[new_lane] = new_addr;
    if (entry.records < 11'd4) lane_heads[new_lane] = new_addr;
  end


  // walk
  logic [10:0] walk_issue, walk_count;
  logic [3:0][9:0] lane_ptr;
  logic        stage1_valid, stage1_both, stage1_odd;
  logic [9:0]  stage1_addr_a, stage1_addr_b;
  logic        stage2_valid, stage2_both;
  logic [9:0]  stage2_addr_a, stage2_addr_b;
  stored_t     stage2_a, stage2_b;
  logic        stage3_valid, stage3_both;
  logic [9:0]  stage3_addr_a, stage3_addr_b;
  key_t        stage3_key_a, stage3_key_b;
  logic        stage3_better_a, stage3_better_b;
  logic        stage3_track_a, stage3_track_b;
  logic [5:0]  stage3_position_a, stage3_position_b;
  logic [N_LAYERS-1:0] stage3_same_a, stage3_same_b;
  logic [8:0]  stage3_limit_a, stage3_limit_b;
  logic [TRACK_POSITIONS-1:0] share_bits;
  logic        pred_valid;
  logic [9:0]  pred_addr;
  key_t        pred_key;
  logic [9:0]  entry_tail_now;
  logic [3:0][9:0] lane_tails_now;
  logic        walk_issuing;

  assign walk_issuing = state == WALK;

  always_comb begin
    hit_addr_a  = lane_ptr[{walk_issue[1], 1'b0}];
    hit_addr_b  = lane_ptr[{walk_issue[1], 1'b1}];
    hit_write   = 1'b0;
    hit_data    = op_new;
    next_addr_a = hit_addr_a;
    next_addr_b = hit_addr_b;
    next_write  = 1'b0;
    next_data   = new_addr;
    if (state == INSERT) begin
      hit_addr_a  = new_addr;
      hit_write   = 1'b1;
      next_addr_a = entry_tail_now;
      next_write  = entry.records >= 11'd4;
    end
  end

  always_comb begin
    lane_tails_now = entry.lane_tail;
    entry_tail_now = lane_tails_now[new_lane];
  end

  // rank list and store writes
  always_comb begin
    rank_addr   = new_addr;
    rank_write  = 1'b0;
    rank_data   = entry.rank_head;
    store_addr  = new_addr;
    store_write = state == INSERT;
    record_data = {op_words[0], op_words[1], op_words[2], op_words[3]};
    aux_data    = {share_bits, op_new.position, op_commit};
    case (state)
      INSERT: begin
        rank_addr  = pred_valid ? pred_addr : new_addr;
        rank_write = !pred_valid;
      end
      LINK_READ: begin
        rank_addr  = new_addr;
        rank_write = 1'b1;
        rank_data  = rank_q;
      end
      LINK_WRITE: begin
        rank_addr  = pred_addr;
        rank_write = 1'b1;
        rank_data  = new_addr;
      end
      default: ;
    endcase
  end

  // window and timing table ports
  always_comb begin
    window_addr  = slot;
    window_write = state == WRITE || state == INIT;
    window_data  = entry;
    timing_write = state == WRITE || state == INIT;
    timing_slot  = slot;
    timing_word  = {entry.open, entry.excluded, entry.announced, entry.missing, entry.unlocks,
                    entry.has_eoe, entry.first_eoe, entry.has_oldest, entry.oldest};
    if (state == INIT) begin
      window_data = '0;
      timing_word = '0;
    end
  end

  logic [11:0] event_distance;
  logic        is_track_message;
  logic        event_is_new;

  assign event_distance   = op_words[0][11:0] - newest[11:0];
  assign is_track_message = op_words[0][35:34] == REC_TRACK;
  assign event_is_new     = !any_opened || (op_number - newest) != 16'd0 && (op_number - newest) < 16'h8000;

  assign free_pop = state == ALLOC_WAIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= INIT;
      slot       <= '0;
      entry      <= '0;
      newest     <= '0;
      any_opened <= 1'b0;
      evicting   <= 1'b0;
      held       <= '0;
      fresh      <= '0;
      eoe_last   <= '0;
      job_valid  <= 1'b0;
      lone_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (job_valid && job_ready)   job_valid  <= 1'b0;
      if (lone_valid && lone_ready) lone_valid <= 1'b0;

      // walk pipeline
      stage1_valid  <= walk_issuing;
      stage1_both   <= walk_issue + 11'd1 < walk_count;
      stage1_odd    <= walk_issue[1];
      stage1_addr_a <= hit_addr_a;
      stage1_addr_b <= hit_addr_b;
      if (stage1_valid) begin
        lane_ptr[{stage1_odd, 1'b0}] <= next_q_a;
        lane_ptr[{stage1_odd, 1'b1}] <= next_q_b;
      end
      stage2_valid  <= stage1_valid;
      stage2_both   <= stage1_both;
      stage2_addr_a <= stage1_addr_a;
      stage2_addr_b <= stage1_addr_b;
      stage2_a      <= hit_q_a;
      stage2_b      <= hit_q_b;
      stage3_valid    <= stage2_valid;
      stage3_both     <= stage2_both;
      stage3_addr_a   <= stage2_addr_a;
      stage3_addr_b   <= stage2_addr_b;
      stage3_key_a    <= stage2_a.key;
      stage3_key_b    <= stage2_b.key;
      stage3_better_a <= better(stage2_a.key, op_new.key);
      stage3_better_b <= better(stage2_b.key, op_new.key);
      stage3_track_a    <= op_new.key.track && stage2_a.key.track;
      stage3_track_b    <= op_new.key.track && stage2_b.key.track;
      stage3_position_a <= stage2_a.position;
      stage3_position_b <= stage2_b.position;
      stage3_same_a     <= same_layers(op_new.layers, op_new.ids, stage2_a.layers, stage2_a.ids);
      stage3_same_b     <= same_layers(op_new.layers, op_new.ids, stage2_b.layers, stage2_b.ids);
      stage3_limit_a    <= threshold(op_new.key.hits, stage2_a.key.hits, share_frac);
      stage3_limit_b    <= threshold(op_new.key.hits, stage2_b.key.hits, share_frac);
      if (stage3_valid) begin
        if (stage3_track_a && shares(stage3_same_a, stage3_limit_a))
          share_bits[stage3_position_a] <= 1'b1;
        if (stage3_both && stage3_track_b && shares(stage3_same_b, stage3_limit_b))
          share_bits[stage3_position_b] <= 1'b1;
      end

      // The predecessor is the worst stored record that ranks above the new one.
      if (stage3_valid) begin
        if (stage3_better_a && stage3_both && stage3_better_b) begin
          if (better(stage3_key_a, stage3_key_b)) begin
            if (!pred_valid || better(pred_key, stage3_key_b)) begin
              pred_valid <= 1'b1; pred_addr <= stage3_addr_b; pred_key <= stage3_key_b;
            end
          end else if (!pred_valid || better(pred_key, stage3_key_a)) begin
            pred_valid <= 1'b1; pred_addr <= stage3_addr_a; pred_key <= stage3_key_a;
          end
        end else if (stage3_better_a) begin
          if (!pred_valid || better(pred_key, stage3_key_a)) begin
            pred_valid <= 1'b1; pred_addr <= stage3_addr_a; pred_key <= stage3_key_a;
          end
        end else if (stage3_both && stage3_better_b) begin
          if (!pred_valid || better(pred_key, stage3_key_b)) begin
            pred_valid <= 1'b1; pred_addr <= stage3_addr_b; pred_key <= stage3_key_b;
          end
        end
      end

      case (state)
        INIT: begin
          slot <= slot + 9'd1;
          if (slot == 9'(EVENT_WINDOW - 1)) state <= IDLE;
        end

        IDLE: begin
          if (eoe_found) begin
            op        <= OP_EOE;
            op_link   <= eoe_pick;
            op_eoe    <= eoe_word[eoe_pick];
            op_time   <= eoe_time[eoe_pick];
            op_number <= hdr_event(eoe_word[eoe_pick]);
            eoe_last  <= eoe_pick;
            slot      <= eoe_word[eoe_pick][8:0];
            state     <= READ;
          end else if (scan_request) begin
            op    <= OP_CHECK;
            slot  <= scan_slot;
            state <= READ;
          end else if (message_valid) begin
            op           <= OP_RESULT;
            op_words[0]  <= message[0][71:36];
            op_words[1]  <= message[0][35:0];
            op_words[2]  <= message[1][71:36];
            op_words[3]  <= message[1][35:0];
            op_link      <= message[0][59:58];
            op_commit    <= message[4][59:40];
            op_new.key   <= {message[0][71:70] == REC_TRACK, message[0][63:60], message[1][7:0],
                             message[0][59:48]};
            op_new.layers <= message[4][39:28];
            op_new.ids    <= {message[4][27:0], message[3][69:0], message[2][69:0]};
            slot         <= message[0][44:36];
            state        <= READ;
          end
        end

        READ: state <= LOAD;

        // The window entry is registered before any decision on it.
        LOAD: begin
          entry <= window_q;
          state <= DECIDE;
        end

        DECIDE: begin
          case (op)
            OP_CHECK: if (entry.open) state <= EVALUATE; else state <= IDLE;
            OP_EOE: begin
              if (entry.open && entry.number == op_number) state <= APPLY;
              else if (!event_is_new) state <= IDLE;
              else if (entry.open) state <= EVICT;
              else state <= OPEN;
            end
            default: begin
              if (entry.open && entry.number[11:0] == op_words[0][11:0]) begin
                state <= APPLY;
              end else if (any_opened && (event_distance == 12'd0 || event_distance[11])) begin
                state <= ALONE;
              end else begin
                op_number <= any_opened ? newest + 16'(event_distance) : {4'd0, op_words[0][11:0]};
                if (entry.open) state <= EVICT;
                else               state <= OPEN;
              end
            end
          endcase
        end

        EVICT: begin
          evicting <= 1'b1;
          entry.flags[EVF_EVICTED] <= 1'b1;
          state <= CLOSE;
        end

        OPEN: begin
          evicting           <= 1'b0;
          entry              <= '0;
          entry.open         <= 1'b1;
          entry.number       <= op_number;
          entry.excluded     <= ~link_locked;
          entry.unlocks      <= unlock_count;
          entry.flags[EVF_UNLOCKED] <= link_locked != '1;
          newest     <= op_number;
          any_opened <= 1'b1;
          state      <= APPLY;
        end

        APPLY: begin
          if (op == OP_EOE) begin
            if (!announced_links[op_link]) begin
              entry.announced <= announced_links | (4'd1 << op_link);
              entry.count     <= counts_set;
            end
            if (!entry.has_eoe) begin
              entry.has_eoe   <= 1'b1;
              entry.first_eoe <= op_time;
            end
            state <= EVALUATE;
          end else begin
            entry.returned <= returns_next;
            if (!entry.has_oldest || (now - op_commit) > (now - entry.oldest)) entry.oldest <= op_commit;
            entry.has_oldest <= 1'b1;
            op_new.position <= entry.tracks[5:0];
            if (held == 11'(TRACK_STORE) || (is_track_message && entry.tracks == 7'(TRACK_POSITIONS))) begin
              entry.flags[EVF_STOREFULL] <= 1'b1;
              state <= ALONE;
            end else begin
              state <= ALLOC;
            end
          end
        end

        ALONE: if (!lone_valid) begin
          lone_valid     <= 1'b1;
          lone_words[0]  <= op_words[0] | (36'd1 << (28 + FLAG_ALONE));
          lone_words[1]  <= op_words[1];
          lone_words[2]  <= op_words[2];
          lone_words[3]  <= op_words[3];
          lone_short     <= !is_track_message;
          lone_commit    <= op_commit;
          if (entry.open && entry.number[11:0] == op_words[0][11:0]) state <= EVALUATE;
          else                                                       state <= IDLE;
        end

        ALLOC: begin
          new_lane   <= entry.records[1:0];
          walk_issue <= '0;
          walk_count <= entry.records;
          lane_ptr   <= entry.lane_head;
          share_bits <= '0;
          pred_valid <= 1'b0;
          if (fresh != 11'(TRACK_STORE)) begin
            new_addr <= fresh[9:0];
            fresh    <= fresh + 11'd1;
            if (entry.records == '0) state <= INSERT;
            else                     state <= WALK;
          end else if (free_count != '0) begin
            state <= ALLOC_WAIT;
          end
        end

        ALLOC_WAIT: begin
          new_addr <= free_head_q;
          if (walk_count == '0) state <= INSERT;
          else                  state <= WALK;
        end

        WALK: begin
          walk_issue <= walk_issue + 11'd2;
          if (walk_issue + 11'd2 >= walk_count) state <= DRAIN;
        end

        DRAIN: if (!stage1_valid && !stage2_valid && !stage3_valid && !walk_issuing) state <= INSERT;

        INSERT: begin
          held           <= held + 11'd1;
          entry.records  <= entry.records + 11'd1;
          if (op_new.key.track) entry.tracks <= entry.tracks + 7'd1;
          entry.lane_tail <= lane_tails;
          entry.lane_head <= lane_heads;
          if (!pred_valid) begin
            entry.rank_valid <= 1'b1;
            entry.rank_head  <= new_addr;
            state <= EVALUATE;
          end else begin
            state <= LINK_READ;
          end
        end

        LINK_READ: state <= LINK_WRITE;

        LINK_WRITE: state <= EVALUATE;

        EVALUATE: begin
          entry.excluded <= excluded_now;
          entry.unlocks  <= unlock_count;
          if (unlocked_flag != '0) entry.flags[EVF_UNLOCKED] <= 1'b1;
          if (late_links != '0) begin
            entry.missing <= entry.missing | late_links;
            entry.flags[EVF_SKEW] <= 1'b1;
          end
          if (deadline_due) begin
            entry.flags[EVF_DEADLINE] <= 1'b1;
            state <= CLOSE;
          end else if (complete) begin
            state <= CLOSE;
          end else begin
            state <= WRITE;
          end
        end

        CLOSE: if (!job_valid) begin
          job_valid <= 1'b1;
          job <= {entry.number, ~entry.announced, announced_total,
                  entry.flags | (outstanding ? 6'(1 << EVF_MISSING) : 6'd0),
                  entry.rank_valid, entry.rank_head, entry.records};
          held <= held - entry.records;
          entry.open <= 1'b0;
          if (evicting) state <= OPEN;
          else          state <= WRITE;
        end

        WRITE: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  assign store_used = held;

endmodule
