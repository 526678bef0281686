// Event merger and ghost stage.
// The core owns the 512-entry event window and applies one operation at a time in five cycles: an
// end-of-event word, a result message, or a check that the scanner asks for when a deadline, the skew
// allowance or a lock loss may change an event. A stored result becomes a task for the walk engine, which
// ranks it against its event's records eight a cycle and screens them for shared hits while the core goes on
// with the next operation, and a closed event follows its last task to the close engine, which resolves the
// ghosts and sends the records.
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
  output tstamp_t     out_tstamp,        // commit time of the record, trailer: its close time
  output logic        out_valid,
  output logic        out_end,           // last word of a frame-worthy group
  input  logic        out_ready,

  output logic        ghost_pulse,
  output logic        alone_pulse,
  output logic        drop_pulse,        // end-of-event word dropped
  output logic        event_pulse,
  output logic [10:0] store_used
);

  localparam int TRACK_POSITIONS = 256;
  localparam int POSITION_W = $clog2(TRACK_POSITIONS);
  localparam int AUX_W = TRACK_POSITIONS + POSITION_W + TSTAMP_W;
  localparam int RECORD_W = 25 + POSITION_W + N_LAYERS + N_LAYERS * HITID_W;
  localparam int JOB_W = 59;
  localparam int LANES = 16;

  typedef struct packed {
    logic             open;
    logic [15:0]      number;
    logic             held;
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
    logic [POSITION_W:0] tracks;
    logic [LANES-1:0][9:0] lane_head;
  } event_t;

  function automatic logic [11:0] announced_total(logic [3:0] announced, logic [3:0][9:0] count);
    logic [3:0][9:0] kept;
    for (int link = 0; link < N_LINKS; link++) kept[link] = announced[link] ? count[link] : 10'd0;
    return (12'(kept[0]) + 12'(kept[1])) + (12'(kept[2]) + 12'(kept[3]));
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

  // Each link's last end-of-event word taken, applied or dropped. A source
  // sends its events in order, so a link that has passed an event will never
  // announce it, and a new event marks it missing. A take in the cycle of a
  // lock loss came after the loss.
  logic [3:0][15:0] link_number;
  logic [3:0]       link_number_valid;

  // core states
  typedef enum logic [2:0] {INIT, SELECT, LOAD, CLASSIFY, APPLY, COMMIT} state_t;
  typedef enum logic [1:0] {OP_CHECK, OP_EOE, OP_RESULT} op_t;
  typedef enum logic [2:0] {P_NONE, P_DROP, P_ALONE, P_JOIN, P_OPEN, P_EVICT} path_t;

  state_t state;
  logic       selecting, at_select;
  logic [8:0] slot, select_slot;

  // scanner
  logic        scan_request, scan_taken;
  logic [8:0]  scan_slot;
  logic        timing_write, timing_clear;
  logic [70:0] timing_word;
  logic        slot_expired;

  // window memory
  (* no_rw_check *) event_t window [EVENT_WINDOW];
  logic   window_write;
  event_t window_data, window_q;

  always_ff @(posedge clk) begin
    if (window_write) window[slot] <= window_data;
    window_q <= window[select_slot];
  end

  merge_scan u_scan (
    .clk, .rst, .now, .unlock_count,
    .write(timing_write), .write_clear(timing_clear), .write_slot(slot), .write_data(timing_word),
    .mark_read(selecting), .mark_slot(select_slot), .mark(slot_expired),
    .request(scan_request), .request_slot(scan_slot), .request_taken(scan_taken)
  );

  // walk engine and track store
  logic        task_valid, task_ready, task_store, task_close;
  logic [9:0]  task_next;
  logic [JOB_W-11:0] task_job;
  logic        job_valid, job_space;
  logic [JOB_W-1:0] job;
  logic [9:0]  close_node, close_next;
  logic        close_read;
  logic [143:0] close_record;
  logic [AUX_W-1:0] close_aux;

  // close engine
  logic        lone_valid, lone_ready, lone_short;
  word_t       lone_words [4];
  tstamp_t     lone_commit;

  // lone record waiting behind the one offered to the close engine
  logic        parked_valid, parked_short;
  word_t       parked_words [4];
  tstamp_t     parked_commit;

  logic        free_valid;
  logic [9:0]  free_addr;

  merge_close #(.TRACK_POSITIONS(TRACK_POSITIONS), .JOB_W(JOB_W)) u_close (
    .clk, .rst, .now,
    .job_valid, .job, .job_space,
    .lone_valid, .lone_words, .lone_short, .lone_commit, .lone_ready,
    .node(close_node), .read_record(close_read), .record(close_record), .aux(close_aux), .rank_next(close_next),
    .free_valid, .free_addr,
    .out_word, .out_tstamp, .out_valid, .out_end, .out_ready,
    .ghost_pulse, .alone_pulse, .event_pulse
  );

  // Free addresses. Until every address has been used once they come from
  // `fresh`. A pop reads the list head, so the next pop waits a cycle.
  logic        spare_valid, spare_take, pop_wait, free_pop;
  logic [9:0]  spare, free_head, free_tail, free_head_q, unused_free_q;
  logic [10:0] free_count, fresh;

  merge_ram #(.WIDTH(10), .DEPTH(TRACK_STORE)) u_free (
    .clk, .enable(1'b1), .addr_a(free_tail), .write_a(free_valid), .data_a(free_addr), .q_a(unused_free_q),
    .addr_b(free_head), .q_b(free_head_q)
  );

  assign free_pop = !spare_valid && !pop_wait && fresh == 11'(TRACK_STORE) && free_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head   <= '0;
      free_tail   <= '0;
      free_count  <= '0;
      fresh       <= '0;
      spare_valid <= 1'b0;
      pop_wait    <= 1'b0;
    end else begin
      if (free_valid) free_tail <= free_tail + 10'd1;
      if (free_pop)   free_head <= free_head + 10'd1;
      free_count <= free_count + 11'(free_valid) - 11'(free_pop);
      pop_wait   <= free_pop;
      if (pop_wait) begin
        spare       <= free_head_q;
        spare_valid <= 1'b1;
      end else if (!spare_valid && fresh != 11'(TRACK_STORE)) begin
        spare       <= fresh[9:0];
        spare_valid <= 1'b1;
        fresh       <= fresh + 11'd1;
      end
      if (spare_take) spare_valid <= 1'b0;
    end
  end

  // operation
  op_t         op;
  logic [1:0]  op_link;
  word_t       op_eoe;
  tstamp_t     op_time;
  word_t       op_words [4];
  logic [RECORD_W-1:0] op_record;
  tstamp_t     op_commit;
  logic [15:0] op_number;
  logic        op_track;
  logic [3:0]  eoe_link;
  logic [15:0] newest, floor_number;
  logic        has_reference, floor_passed;
  logic [10:0] held;
  logic [1:0]  eoe_last, eoe_pick;
  logic        eoe_found;

  always_comb begin
    eoe_found = 1'b0;
    eoe_pick  = '0;
    for (int step = 4; step >= 1; step--)
      if (eoe_valid[2'(eoe_last + 2'(step))]) begin
        eoe_found = 1'b1;
        eoe_pick  = 2'(eoe_last + 2'(step));
      end
  end

  // End-of-event words go first, then checks, then results. The choice is
  // registered a cycle ahead, which is safe because every source holds its
  // request until it is taken and is taken only in SELECT.
  typedef enum logic [1:0] {C_NONE, C_EOE, C_CHECK, C_RESULT} choice_t;
  choice_t    choice;
  logic [1:0] choice_link;
  logic       lone_busy;

  always_ff @(posedge clk) begin
    if (rst) choice <= C_NONE;
    else if (eoe_found) choice <= C_EOE;
    else if (scan_request) choice <= C_CHECK;
    else if (message_valid && !lone_busy) choice <= C_RESULT;
    else choice <= C_NONE;
    choice_link <= eoe_pick;
    select_slot <= eoe_found ? eoe_word[eoe_pick][8:0] : scan_request ? scan_slot : message[0][44:36];
  end

  assign selecting     = !rst && at_select;
  assign input_enable  = state != INIT;
  assign scan_taken    = selecting && choice == C_CHECK;
  assign message_taken = selecting && choice == C_RESULT;

  always_comb begin
    for (int link = 0; link < N_LINKS; link++)
      eoe_ready[link] = selecting && choice == C_EOE && choice_link == 2'(link);
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < N_LINKS; link++) begin
      if (eoe_valid[link] && eoe_ready[link]) begin
        link_number[link]       <= hdr_event(eoe_word[link]);
        link_number_valid[link] <= 1'b1;
      end else if (locked_q[link] && !link_locked[link]) begin
        link_number_valid[link] <= 1'b0;
      end
      if (rst) link_number_valid[link] <= 1'b0;
    end
  end

  // classification of the loaded entry
  event_t      entry;
  logic        entry_expired;
  path_t       path;
  logic [3:0]  lost_lock, unlocked_old, less_now, less_after, less_fresh;
  logic [3:0][3:0] unlock_seen;
  logic [3:0]  locked_seen, passed_fresh;
  logic        skew_due, eoe_late, eoe_older, deadline_old, result_due, commit_older;
  logic        store_join, store_fresh;
  logic [3:0]  excluded_join;
  logic [11:0] entry_total;

  // Compares against `newest` are made in LOAD, because no operation but the
  // one in flight changes it.
  logic [11:0] event_distance;
  logic [15:0] number_gap, result_sum, open_number;
  logic [9:0]  floor_distance;
  logic        is_new, is_ahead, is_behind, opens_ahead, join_wide;
  logic        low_match, high_match, joins, reopens;
  path_t       path_next;
  logic        path_join, path_fresh, path_alone;

  assign event_distance = op_words[0][11:0] - newest[11:0];
  assign number_gap     = op_number - newest;
  assign result_sum     = newest + {{4{event_distance[11]}}, event_distance};
  assign floor_distance = (op == OP_EOE ? op_number[9:0] : op_words[0][9:0]) - floor_number[9:0];

  // An event up to 511 numbers behind the newest opens if its entry has not
  // held it since the reset and it is not below the floor, the first event
  // opened after the reset. The entry keeps its last number after the close.
  // While the floor applies the newest is less than 512 ahead of it, so ten
  // bits of the event's distance from the floor tell its sign.
  assign low_match  = entry.number[11:0] == open_number[11:0];
  assign high_match = entry.number[15:12] == open_number[15:12];
  assign joins      = entry.open && low_match && (!join_wide || high_match);
  assign reopens    = is_behind && !(entry.held && low_match && high_match);

  always_comb begin
    if (op == OP_CHECK && !entry.open)                  path_next = P_NONE;
    else if (op == OP_CHECK)                            path_next = P_JOIN;
    else if (joins)                                     path_next = P_JOIN;
    else if (op == OP_EOE && !is_new && !reopens)       path_next = P_DROP;
    else if (op == OP_RESULT && !is_ahead && !reopens)  path_next = P_ALONE;
    else if (entry.open)                                path_next = P_EVICT;
    else                                                path_next = P_OPEN;
  end

  // Links whose last word is 1 to 32,767 numbers ahead of the event
  logic [3:0] link_ahead;

  always_comb begin
    for (int link = 0; link < N_LINKS; link++) begin
      logic [15:0] lead;
      lead = link_number[link] - open_number;
      link_ahead[link] = link_number_valid[link] && lead != 16'd0 && !lead[15];
    end
  end

  // Icarus indexes packed arrays by a variable only outside a struct.
  logic [3:0]       entry_excluded, entry_announced, entry_missing;
  logic [3:0][3:0]  entry_unlocks;
  logic [3:0][9:0]  entry_count;
  logic [3:0][10:0] entry_returned;

  assign entry_excluded  = entry.excluded;
  assign entry_announced = entry.announced;
  assign entry_missing   = entry.missing;
  assign entry_unlocks  = entry.unlocks;
  assign entry_count    = entry.count;
  assign entry_returned = entry.returned;

  // Candidates still out per link, from one subtraction: a gap of -1 is
  // one out. The returned count saturates far above any announced count.
  logic [3:0]  out_any, out_several;
  logic [10:0] returned_next;

  always_comb begin
    for (int link = 0; link < N_LINKS; link++) begin
      logic [11:0] gap;
      gap = 12'(entry_returned[link]) - 12'(entry_count[link]);
      lost_lock[link]   = entry_unlocks[link] != unlock_count[link] && !entry_excluded[link];
      out_any[link]     = gap[11];
      out_several[link] = gap[11] && gap != '1;
    end
  end

  // An end-of-event word is judged on its own arrival time against the
  // event's earliest arrival, so its wait in the queue is not taken for skew.
  // The gap is read as signed, because the rotation can take a later word of
  // the event before an earlier one.
  tstamp_t eoe_gap;
  logic    skew_now;

  assign eoe_gap = op_time - entry.first_eoe;

  // A check or a result marks late links on now, three cycles after the
  // allowance. Words stamped in the last three cycles before CLASSIFY may
  // not have reached the core yet, and every older word has been applied.
  assign skew_now = entry.has_eoe && (now - entry.first_eoe) >= tstamp_t'(SKEW_ALLOWANCE + 3);

  // the updated entry and what the operation does
  event_t      base, updated;
  logic [3:0]  less, excluded_now, late_links, late_mask, announced, missing;
  logic [3:0][9:0]  count;
  logic [3:0][10:0] returned;
  logic [LANES-1:0][9:0] lane_head, base_heads;
  logic        fresh_entry, outstanding, deadline, store, alone, close, newly_announced;
  logic        eoe_ignored, eoe_applied, complete_join, complete_fresh;
  logic [3:0]  link_done_join, link_done_fresh;
  logic [3:0]  lane;

  // An end-of-event operation can find only its own link late, and a check
  // or a result can find every link late.
  assign late_mask = op == OP_EOE ? eoe_link & {4{eoe_late}} : {4{skew_due}};

  // A link that the skew allowance has marked missing, or finds late in this
  // operation, stays missing. Its late end-of-event word is dropped and
  // applied as a check, so the event does not wait for the link's candidates.
  assign eoe_ignored = path_join
                    && (eoe_link & (entry_missing | (late_mask & ~entry_announced & ~excluded_join))) != '0;
  assign eoe_applied = op == OP_EOE && !eoe_ignored;

  // The close rule is worked out per link from registers, once for an event
  // that stays open and once for a new one, and `path` picks the result. An
  // ignored word announces nothing, and its link is done because it is or
  // becomes missing.
  always_comb begin
    for (int link = 0; link < N_LINKS; link++) begin
      link_done_join[link]  = excluded_join[link]
                           || (entry_announced[link] ? !less_after[link]
                                                     : entry_missing[link] || late_mask[link]
                                                       || (eoe_link[link] && !less_after[link]));
      link_done_fresh[link] = !locked_seen[link] || passed_fresh[link] || (eoe_link[link] && !less_fresh[link]);
    end
    complete_join  = link_done_join == '1;
    complete_fresh = link_done_fresh == '1;
    store = (path_join && store_join) || (path_fresh && store_fresh);
    close = (path_join && (deadline_old || result_due || complete_join))
         || (path_fresh && (result_due || complete_fresh));
  end

  always_comb begin
    fresh_entry = path_fresh;

    // lock losses folded in, or a new event
    base = entry;
    base.excluded = excluded_join;
    base.unlocks  = unlock_seen;
    if (unlocked_old != '0) base.flags[EVF_UNLOCKED] = 1'b1;
    less = less_after;
    if (fresh_entry) begin
      base          = '0;
      base.open     = 1'b1;
      base.number   = op_number;
      base.held     = 1'b1;
      base.excluded = ~locked_seen;
      base.missing  = passed_fresh;
      base.unlocks  = unlock_seen;
      base.flags[EVF_UNLOCKED] = locked_seen != '1;
      base.flags[EVF_SKEW]     = passed_fresh != '0;
      less = less_fresh;
    end

    // the operation itself
    updated   = base;
    announced = base.announced;
    count     = base.count;
    returned  = base.returned;
    lane_head = base.lane_head;
    base_heads = base.lane_head;
    alone     = path_alone;
    newly_announced = 1'b0;
    lane      = base.records[3:0];
    if (eoe_applied && (path_join || fresh_entry)) begin
      if (!announced[op_link]) begin
        newly_announced    = 1'b1;
        announced[op_link] = 1'b1;
        count[op_link]     = eoe_count(op_eoe);
      end
      if (!base.has_eoe || eoe_older) begin
        updated.has_eoe   = 1'b1;
        updated.first_eoe = op_time;
      end
    end
    if (op == OP_RESULT && (path_join || fresh_entry)) begin
      returned[op_link] = fresh_entry ? 11'd1 : returned_next;
      if (!base.has_oldest || commit_older) updated.oldest = op_commit;
      updated.has_oldest = 1'b1;
      if (!store) begin
        updated.flags[EVF_STOREFULL] = 1'b1;
        alone = 1'b1;
      end else begin
        updated.records = base.records + 11'd1;
        if (op_track) updated.tracks = base.tracks + 1'b1;
        lane_head[lane] = spare;
      end
    end
    updated.announced = announced;
    updated.count     = count;
    updated.returned  = returned;
    updated.lane_head = lane_head;

    // closing rules on the updated entry
    excluded_now = updated.excluded;
    late_links   = fresh_entry ? 4'd0 : late_mask & ~excluded_now & ~announced & ~base.missing;
    missing      = base.missing | late_links;
    updated.missing = missing;
    if (late_links != '0) updated.flags[EVF_SKEW] = 1'b1;
    outstanding = (announced & less) != '0;
    deadline = (deadline_old && !fresh_entry) || result_due;
    if (deadline) updated.flags[EVF_DEADLINE] = 1'b1;
    if (close && outstanding) updated.flags[EVF_MISSING] = 1'b1;
  end

  // state of the operation being committed
  event_t      result;
  logic        result_store, result_alone, result_close;
  logic        evict_pending, task_pending, written, eoe_dropped;
  logic        task_offered, task_offered_store, task_offered_close;
  logic [9:0]  new_addr, new_next;
  logic [10:0] new_count;
  logic [LANES-1:0][9:0] new_heads;
  logic [JOB_W-11:0] evict_job;
  logic [11:0] result_total;

  assign spare_take = !rst && state == APPLY && store && spare_valid;

  // The close engine takes a lone record only between events, which can be a
  // whole event's emission away. A second lone record is parked, so the core
  // never waits for it, and further results wait until the park is free while
  // end-of-event words and checks go on. A core stalled on a lone record would
  // hold every partition's end-of-event word, and a link at full rate then
  // overflows its receiver FIFO.
  assign lone_busy = parked_valid || (result_alone && lone_valid);

  // Tasks to the walk engine, an evicted event's close first. The offer and
  // its store and close flags come straight from registers, and the flags are
  // low unless a task is offered, because the walk's take reaches the write
  // enables of every store memory. In the first cycle of a reset the walk
  // may still write a record, which is harmless, since every address is
  // written again before it is read.
  assign task_valid = task_offered;
  assign task_store = task_offered_store;
  assign task_close = task_offered_close;
  assign task_job   = evict_pending ? evict_job
                    : {result.number, ~result.announced, result_total, result.flags, result.records};
  assign task_next  = new_next;

  merge_walk #(.TRACK_POSITIONS(TRACK_POSITIONS), .RECORD_W(RECORD_W), .JOB_W(JOB_W), .LANES(LANES)) u_walk (
    .clk, .rst, .share_frac,
    .task_valid, .task_ready, .task_store, .task_close,
    .task_slot(slot), .task_addr(new_addr), .task_count(new_count), .task_heads(new_heads),
    .task_next, .task_record(op_record),
    .task_words({op_words[0], op_words[1], op_words[2], op_words[3]}),
    .task_commit(op_commit), .task_job,
    .job_valid, .job, .job_space,
    .close_node, .close_read, .close_record, .close_aux, .close_next
  );

  // Window and timing table writes. The write of an operation is decided in
  // APPLY and registered, because it fans out to every window and table RAM.
  always_comb begin
    window_data  = result;
    if (state == INIT) window_data = '0;
    timing_write = window_write;
    timing_clear = state == INIT || path_fresh;
    timing_word  = {window_data.open, window_data.excluded, window_data.announced, window_data.missing,
                    window_data.unlocks, window_data.has_eoe, window_data.first_eoe, window_data.has_oldest,
                    window_data.oldest};
  end

  always_ff @(posedge clk) begin
    drop_pulse <= 1'b0;
    if (rst) begin
      state         <= INIT;
      slot          <= '0;
      newest        <= '0;
      has_reference <= 1'b0;
      floor_passed  <= 1'b0;
      held          <= '0;
      eoe_last      <= '0;
      lone_valid    <= 1'b0;
      parked_valid  <= 1'b0;
      result_alone  <= 1'b0;
      evict_pending <= 1'b0;
      task_pending  <= 1'b0;
      task_offered  <= 1'b0;
      task_offered_store <= 1'b0;
      task_offered_close <= 1'b0;
      window_write  <= 1'b1;
      at_select     <= 1'b0;
    end else begin
      // Once the newest is 512 ahead of the floor, every event behind it that
      // can open is above the floor. The floor is then dropped, because the
      // 16-bit numbers would later wrap below it.
      if (has_reference && newest - floor_number >= 16'd512) floor_passed <= 1'b1;

      if (lone_valid && lone_ready) lone_valid <= 1'b0;
      if (parked_valid && (!lone_valid || lone_ready)) begin
        lone_valid   <= 1'b1;
        for (int i = 0; i < 4; i++) lone_words[i] <= parked_words[i];
        lone_short   <= parked_short;
        lone_commit  <= parked_commit;
        parked_valid <= 1'b0;
      end

      case (state)
        INIT: begin
          slot <= slot + 9'd1;
          if (slot == 9'(EVENT_WINDOW - 1)) begin
            state        <= SELECT;
            at_select    <= 1'b1;
            window_write <= 1'b0;
          end
        end

        SELECT: begin
          slot      <= select_slot;
          at_select <= choice == C_NONE;
          if (choice == C_EOE) begin
            op        <= OP_EOE;
            op_link   <= choice_link;
            op_eoe    <= eoe_word[choice_link];
            op_time   <= eoe_time[choice_link];
            op_number <= hdr_event(eoe_word[choice_link]);
            eoe_link  <= 4'(1) << choice_link;
            eoe_last  <= choice_link;
            state     <= LOAD;
          end else if (choice == C_CHECK) begin
            op       <= OP_CHECK;
            eoe_link <= '0;
            state    <= LOAD;
          end else if (choice == C_RESULT) begin
            op          <= OP_RESULT;
            op_words[0] <= message[0][71:36];
            op_words[1] <= message[0][35:0];
            op_words[2] <= message[1][71:36];
            op_words[3] <= message[1][35:0];
            op_link     <= message[0][59:58];
            op_commit   <= message[4][59:40];
            op_track    <= message[0][71:70] == REC_TRACK;
            eoe_link    <= '0;
            op_record   <= {message[0][71:70] == REC_TRACK, message[0][63:60], message[1][7:0], message[0][59:48],
                            POSITION_W'(0), message[4][39:28], message[4][27:0], message[3][69:0], message[2][69:0]};
            state       <= LOAD;
          end
        end

        // The window entry is registered before any decision on it.
        // A result carries only 12 bits of its event number, so it opens an
        // event only relative to a 16-bit number that an end-of-event word
        // has set since the reset. Until then every result goes alone.
        LOAD: begin
          entry         <= window_q;
          entry_expired <= slot_expired;
          is_new        <= !has_reference || (number_gap != 16'd0 && number_gap < 16'h8000);
          is_ahead      <= has_reference && event_distance != 12'd0 && !event_distance[11];
          is_behind     <= has_reference && (floor_passed || $signed(floor_distance) >= 0)
                          && (op == OP_EOE ? number_gap[15:9] == '1 && number_gap[8:0] != '0
                                           : event_distance[11:9] == '1 && event_distance[8:0] != '0);
          open_number   <= op == OP_EOE ? op_number : result_sum;
          join_wide     <= op == OP_EOE;
          state         <= CLASSIFY;
        end

        CLASSIFY: begin
          unlock_seen    <= unlock_count;
          locked_seen    <= link_locked;
          passed_fresh   <= link_locked & link_ahead;
          opens_ahead    <= op == OP_EOE ? is_new : is_ahead;
          excluded_join  <= entry_excluded | lost_lock;
          path           <= path_next;
          path_join      <= path_next == P_JOIN;
          path_fresh     <= path_next == P_OPEN || path_next == P_EVICT;
          path_alone     <= path_next == P_ALONE;
          if (op == OP_RESULT && !joins) op_number <= open_number;
          for (int link = 0; link < N_LINKS; link++) begin
            unlocked_old[link] <= lost_lock[link] && (!entry_announced[link] || out_any[link]);
            less_now[link]     <= out_any[link];
            less_after[link]   <= out_any[link];
            less_fresh[link]   <= 1'b0;
          end
          if (op == OP_EOE) begin
            if (!entry_announced[op_link])
              less_after[op_link] <= entry_returned[op_link] < 11'(eoe_count(op_eoe));
            less_fresh[op_link] <= eoe_count(op_eoe) != '0;
          end
          if (op == OP_RESULT) less_after[op_link] <= out_several[op_link];
          returned_next <= entry_returned[op_link] == '1 ? entry_returned[op_link] : entry_returned[op_link] + 11'd1;
          skew_due     <= skew_now;
          eoe_late     <= entry.has_eoe && !eoe_gap[TSTAMP_W-1] && eoe_gap >= tstamp_t'(SKEW_ALLOWANCE);
          eoe_older    <= eoe_gap[TSTAMP_W-1];
          // An end-of-event operation does not close on the deadline, because
          // words of the event that came before it may still wait in the
          // other queues. The check that the scanner asks for closes it.
          deadline_old <= op != OP_EOE
                       && (entry_expired
                           || (entry.has_eoe && (now - entry.first_eoe) >= tstamp_t'(EVENT_DEADLINE))
                           || (entry.has_oldest && (now - entry.oldest) >= tstamp_t'(EVENT_DEADLINE)));
          result_due   <= op == OP_RESULT && (now - op_commit) >= tstamp_t'(EVENT_DEADLINE);
          commit_older <= (now - op_commit) > (now - entry.oldest);
          entry_total  <= announced_total(entry.announced, entry_count);
          // An evicted event's records leave the store before the new one is counted.
          store_join   <= op == OP_RESULT && held != 11'(TRACK_STORE)
                       && !(op_track && entry.tracks == (POSITION_W + 1)'(TRACK_POSITIONS));
          store_fresh  <= op == OP_RESULT && (entry.open ? held - entry.records : held) != 11'(TRACK_STORE);
          state        <= APPLY;
        end

        // A stored result waits here for a free store address.
        APPLY: if (!store || spare_valid) begin
          result        <= updated;
          result.open   <= !close;
          result_store  <= store;
          result_alone  <= alone;
          result_close  <= close;
          new_addr      <= spare;
          new_next      <= base_heads[lane];
          new_count     <= base.records;
          new_heads     <= base.lane_head;
          op_record[RECORD_W-26 -: POSITION_W] <= base.tracks[POSITION_W-1:0];
          evict_pending <= path == P_EVICT;
          evict_job     <= {entry.number, ~entry.announced, entry_total,
                            entry.flags | 6'(1 << EVF_EVICTED) | ((unlocked_old != '0) ? 6'(1 << EVF_UNLOCKED) : 6'd0)
                            | (((entry.announced & less_now) != '0) ? 6'(1 << EVF_MISSING) : 6'd0),
                            entry.records};
          result_total  <= (fresh_entry ? 12'd0 : entry_total)
                         + (newly_announced ? 12'(eoe_count(op_eoe)) : 12'd0);
          task_pending  <= store || close;
          task_offered  <= path == P_EVICT || store || close;
          task_offered_store <= path != P_EVICT && store;
          task_offered_close <= path == P_EVICT || close;
          written       <= 1'b0;
          window_write  <= path_join || path_fresh;
          eoe_dropped   <= path == P_DROP || eoe_ignored;
          if (path_fresh && opens_ahead) begin
            newest        <= op_number;
            has_reference <= 1'b1;
            if (!has_reference) floor_number <= op_number;
          end
          state <= COMMIT;
        end

        COMMIT: begin
          window_write <= 1'b0;
          if (!written) begin
            written <= 1'b1;
            held    <= held + 11'(result_store) - (path == P_EVICT ? entry.records : 11'd0)
                            - (result_close ? result.records : 11'd0);
            drop_pulse <= eoe_dropped;
          end
          if (task_offered && task_ready) begin
            if (evict_pending) begin
              evict_pending      <= 1'b0;
              task_offered       <= task_pending;
              task_offered_store <= result_store;
              task_offered_close <= result_close;
            end else begin
              task_pending       <= 1'b0;
              task_offered       <= 1'b0;
              task_offered_store <= 1'b0;
              task_offered_close <= 1'b0;
            end
          end
          if (result_alone && !lone_valid && !parked_valid) begin
            lone_valid     <= 1'b1;
            lone_words[0]  <= op_words[0] | (36'd1 << (28 + FLAG_ALONE));
            lone_words[1]  <= op_words[1];
            lone_words[2]  <= op_words[2];
            lone_words[3]  <= op_words[3];
            lone_short     <= !op_track;
            lone_commit    <= op_commit;
            result_alone   <= 1'b0;
          end else if (result_alone && !parked_valid) begin
            parked_valid    <= 1'b1;
            parked_words[0] <= op_words[0] | (36'd1 << (28 + FLAG_ALONE));
            parked_words[1] <= op_words[1];
            parked_words[2] <= op_words[2];
            parked_words[3] <= op_words[3];
            parked_short    <= !op_track;
            parked_commit   <= op_commit;
            result_alone    <= 1'b0;
          end
          if (!evict_pending && (!task_pending || task_ready) && (!result_alone || !parked_valid)) begin
            state     <= SELECT;
            at_select <= 1'b1;
          end
        end

        default: begin
          state     <= SELECT;
          at_select <= 1'b1;
        end
      endcase
    end
  end

  assign store_used = held;

endmodule
