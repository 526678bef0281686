// Track store, comparison walk and rank insertion of the event merger.
// Each task from the core is taken in one cycle, in which a new record is written into the store and
// appended to its event's arrival lanes. The walk then compares it with the records of its event that
// arrived before it, two a cycle, while the next task may already be walking, and the insert stage links
// it into the event's rank list. A task that closes its event hands the event to the close engine after
// every earlier record of that event has been linked.
module merge_walk import trkfit_pkg::*; #(
  parameter int TRACK_POSITIONS = 256,
  parameter int POSITION_W = $clog2(TRACK_POSITIONS),
  parameter int AUX_W = TRACK_POSITIONS + POSITION_W + TSTAMP_W,
  parameter int RECORD_W = 25 + POSITION_W + N_LAYERS + N_LAYERS * HITID_W,
  parameter int JOB_W = 59
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  share_frac,

  input  logic        task_valid,
  output logic        task_ready,
  input  logic        task_store,
  input  logic        task_close,
  input  logic [8:0]  task_slot,
  input  logic [9:0]  task_addr,
  input  logic [10:0] task_count,
  input  logic [3:0][9:0] task_heads,
  input  logic [9:0]  task_tail,
  input  logic [RECORD_W-1:0] task_record,
  input  logic [143:0] task_words,
  input  tstamp_t     task_commit,
  input  logic [JOB_W-11:0] task_job,

  output logic        job_valid,
  output logic [JOB_W-1:0] job,
  input  logic        job_space,

  input  logic [9:0]  close_node,
  output logic [143:0] close_record,
  output logic [AUX_W-1:0] close_aux,
  output logic [9:0]  close_next
);

  localparam int MIN_BEATS = 1;

  typedef struct packed {
    logic        track;
    logic [3:0]  hits;
    logic [7:0]  chi2;
    logic [11:0] candidate;
  } key_t;

  typedef logic [N_LAYERS-1:0][HITID_W-1:0] ids_t;

  typedef struct packed {
    key_t                key;
    logic [POSITION_W-1:0] position;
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

  // store memories
  logic [9:0]   hit_addr_a, hit_addr_b;
  logic         hit_write;
  stored_t      hit_q_a, hit_q_b;
  logic [9:0]   next_addr_a, next_addr_b;
  logic         next_write;
  logic [9:0]   next_q_a, next_q_b;
  logic [9:0]   rank_addr, rank_data, rank_q;
  logic         rank_write;
  logic [9:0]   aux_addr;
  logic         aux_write;
  logic [AUX_W-1:0] aux_data;
  logic [143:0] unused_record_q;
  logic [AUX_W-1:0] unused_aux_q;

  merge_ram #(.WIDTH(RECORD_W), .DEPTH(TRACK_STORE)) u_hits (
    .clk, .addr_a(hit_addr_a), .write_a(hit_write), .data_a(task_record), .q_a(hit_q_a),
    .addr_b(hit_addr_b), .q_b(hit_q_b)
  );
  merge_ram #(.WIDTH(10), .DEPTH(TRACK_STORE)) u_next (
    .clk, .addr_a(next_addr_a), .write_a(next_write), .data_a(task_addr), .q_a(next_q_a),
    .addr_b(next_addr_b), .q_b(next_q_b)
  );
  merge_ram #(.WIDTH(144), .DEPTH(TRACK_STORE)) u_records (
    .clk, .addr_a(task_addr), .write_a(hit_write), .data_a(task_words), .q_a(unused_record_q),
    .addr_b(close_node), .q_b(close_record)
  );
  merge_ram #(.WIDTH(AUX_W), .DEPTH(TRACK_STORE)) u_aux (
    .clk, .addr_a(aux_addr), .write_a(aux_write), .data_a(aux_data), .q_a(unused_aux_q),
    .addr_b(close_node), .q_b(close_aux)
  );

  // Port A of the rank list reads the old pointer while it writes the new one,
  // so this memory keeps its collision behaviour.
  logic [9:0] ranks [TRACK_STORE];

  always_ff @(posedge clk) begin
    if (rank_write) ranks[rank_addr] <= rank_data;
    rank_q <= ranks[rank_addr];
  end

  always_ff @(posedge clk) close_next <= ranks[close_node];

  // rank head of each window entry
  (* no_rw_check *) logic [9:0] heads [EVENT_WINDOW];
  logic [8:0] head_read_slot, head_write_slot;
  logic       head_write;
  logic [9:0] head_data, head_q;

  always_ff @(posedge clk) begin
    if (head_write) heads[head_write_slot] <= head_data;
    head_q <= heads[head_read_slot];
  end

  // task info until the insert stage, in task order
  typedef struct packed {
    logic              store;
    logic              close;
    logic [8:0]        slot;
    logic [9:0]        addr;
    logic [POSITION_W-1:0] position;
    tstamp_t           commit;
    logic [JOB_W-11:0] job;
  } info_t;

  info_t      info [4];
  logic [1:0] info_head, info_tail;
  info_t      info_out;

  // issue
  logic        take, took, busy;
  logic [9:0]  issue, beats;
  logic [10:0] count;
  logic [3:0][9:0] lane_ptr;
  stored_t     task_new;
  key_t        compare_key;
  logic [N_LAYERS-1:0] compare_layers;
  ids_t        compare_ids;
  logic        issue_a, issue_b, issue_first, issue_last;

  assign task_new   = task_record;
  assign task_ready = !rst && !busy && (!task_close || job_space);
  assign take       = task_valid && task_ready;

  assign issue_a     = {issue, 1'b0} < count;
  assign issue_b     = {issue, 1'b1} < count;
  assign issue_first = issue == '0;
  assign issue_last  = issue == beats - 10'd1;

  always_comb begin
    hit_addr_a  = lane_ptr[{issue[0], 1'b0}];
    hit_addr_b  = lane_ptr[{issue[0], 1'b1}];
    next_addr_a = hit_addr_a;
    next_addr_b = hit_addr_b;
    hit_write   = 1'b0;
    next_write  = 1'b0;
    if (!busy) begin
      hit_addr_a  = task_addr;
      next_addr_a = task_tail;
      hit_write   = take && task_store;
      next_write  = take && task_store && task_count >= 11'd4;
    end
  end

  // walk pipeline: s1 address, s2 data, s3 compare, s4 select, then accumulate
  logic        s1_valid, s1_odd, s1_a, s1_b, s1_first, s1_last;
  logic [9:0]  s1_addr_a, s1_addr_b;
  logic        s2_valid, s2_a, s2_b, s2_first, s2_last;
  logic [9:0]  s2_addr_a, s2_addr_b;
  stored_t     s2_rec_a, s2_rec_b;
  logic        s3_valid, s3_a, s3_b, s3_first, s3_last;
  logic [9:0]  s3_addr_a, s3_addr_b;
  key_t        s3_key_a, s3_key_b;
  logic        s3_above_a, s3_above_b, s3_a_over_b, s3_track_a, s3_track_b;
  logic [POSITION_W-1:0] s3_position_a, s3_position_b;
  logic [N_LAYERS-1:0] s3_same_a, s3_same_b;
  logic [8:0]  s3_limit_a, s3_limit_b;
  logic        s4_valid, s4_first, s4_last;
  logic        s4_share_a, s4_share_b;
  logic [POSITION_W-1:0] s4_position_a, s4_position_b;
  logic        s4_pick;
  logic [9:0]  s4_pick_addr;
  key_t        s4_pick_key;

  logic        pred_valid;
  logic [9:0]  pred_addr;
  key_t        pred_key;
  logic [TRACK_POSITIONS-1:0] share_bits;

  logic        acc_pred_valid;
  logic [9:0]  acc_pred_addr;
  key_t        acc_pred_key;
  logic [TRACK_POSITIONS-1:0] acc_share;

  // The predecessor is the worst record that ranks above the new one.
  always_comb begin
    acc_pred_valid = s4_first ? 1'b0 : pred_valid;
    acc_pred_addr  = pred_addr;
    acc_pred_key   = pred_key;
    if (s4_pick && (!acc_pred_valid || better(acc_pred_key, s4_pick_key))) begin
      acc_pred_valid = 1'b1;
      acc_pred_addr  = s4_pick_addr;
      acc_pred_key   = s4_pick_key;
    end
    acc_share = s4_first ? '0 : share_bits;
    if (s4_share_a) acc_share[s4_position_a] = 1'b1;
    if (s4_share_b) acc_share[s4_position_b] = 1'b1;
  end

  // insert stage
  logic        ins_read, ins_link;
  info_t       ins;
  logic        ins_pred_valid;
  logic [9:0]  ins_pred;
  logic [TRACK_POSITIONS-1:0] ins_share;
  logic [9:0]  job_head;

  // The first cycle moves the predecessor's pointer to the new record and
  // reads its old value, the second points the new record at that value.
  always_comb begin
    rank_addr  = ins.addr;
    rank_write = ins_link && ins.store;
    rank_data  = ins_pred_valid ? rank_q : head_q;
    if (ins_read) begin
      rank_addr  = ins_pred;
      rank_write = ins.store && ins_pred_valid;
      rank_data  = ins.addr;
    end
    aux_addr        = ins.addr;
    aux_write       = ins_read && ins.store;
    aux_data        = {ins_share, ins.position, ins.commit};
    head_read_slot  = ins.slot;
    head_write_slot = ins.slot;
    head_write      = ins_link && ins.store && !ins_pred_valid;
    head_data       = ins.addr;
    job_head        = (ins.store && !ins_pred_valid) ? ins.addr : head_q;
  end

  assign info_out = info[info_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      took       <= 1'b0;
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      ins_read   <= 1'b0;
      ins_link   <= 1'b0;
      job_valid  <= 1'b0;
      info_head  <= '0;
      info_tail  <= '0;
    end else begin
      job_valid <= 1'b0;

      // issue
      took <= take;
      if (took) begin
        compare_key    <= task_new.key;
        compare_layers <= task_new.layers;
        compare_ids    <= task_new.ids;
      end
      if (busy) begin
        issue <= issue + 10'd1;
        if (issue_last) busy <= 1'b0;
      end
      s1_valid  <= busy;
      s1_odd    <= issue[0];
      s1_a      <= issue_a;
      s1_b      <= issue_b;
      s1_first  <= issue_first;
      s1_last   <= issue_last;
      s1_addr_a <= hit_addr_a;
      s1_addr_b <= hit_addr_b;
      if (s1_valid) begin
        lane_ptr[{s1_odd, 1'b0}] <= next_q_a;
        lane_ptr[{s1_odd, 1'b1}] <= next_q_b;
      end
      if (take) begin
        busy     <= 1'b1;
        issue    <= '0;
        count    <= task_store ? task_count : 11'd0;
        beats    <= (task_store && task_count > 11'(2 * MIN_BEATS)) ? 10'((task_count + 11'd1) >> 1)
                                                                   : 10'(MIN_BEATS);
        lane_ptr <= task_heads;
        info[info_tail] <= {task_store, task_close, task_slot, task_addr, task_new.position, task_commit, task_job};
        info_tail <= info_tail + 2'd1;
      end

      // data
      s2_valid  <= s1_valid;
      s2_a      <= s1_a;
      s2_b      <= s1_b;
      s2_first  <= s1_first;
      s2_last   <= s1_last;
      s2_addr_a <= s1_addr_a;
      s2_addr_b <= s1_addr_b;
      s2_rec_a  <= hit_q_a;
      s2_rec_b  <= hit_q_b;

      // compare
      s3_valid      <= s2_valid;
      s3_a          <= s2_a;
      s3_b          <= s2_b;
      s3_first      <= s2_first;
      s3_last       <= s2_last;
      s3_addr_a     <= s2_addr_a;
      s3_addr_b     <= s2_addr_b;
      s3_key_a      <= s2_rec_a.key;
      s3_key_b      <= s2_rec_b.key;
      s3_above_a    <= better(s2_rec_a.key, compare_key);
      s3_above_b    <= better(s2_rec_b.key, compare_key);
      s3_a_over_b   <= better(s2_rec_a.key, s2_rec_b.key);
      s3_track_a    <= compare_key.track && s2_rec_a.key.track;
      s3_track_b    <= compare_key.track && s2_rec_b.key.track;
      s3_position_a <= s2_rec_a.position;
      s3_position_b <= s2_rec_b.position;
      s3_same_a     <= same_layers(compare_layers, compare_ids, s2_rec_a.layers, s2_rec_a.ids);
      s3_same_b     <= same_layers(compare_layers, compare_ids, s2_rec_b.layers, s2_rec_b.ids);
      s3_limit_a    <= threshold(compare_key.hits, s2_rec_a.key.hits, share_frac);
      s3_limit_b    <= threshold(compare_key.hits, s2_rec_b.key.hits, share_frac);

      // select: the worse of the two records that rank above the new one
      s4_valid      <= s3_valid;
      s4_first      <= s3_first;
      s4_last       <= s3_last;
      s4_share_a    <= s3_valid && s3_a && s3_track_a && shares(s3_same_a, s3_limit_a);
      s4_share_b    <= s3_valid && s3_b && s3_track_b && shares(s3_same_b, s3_limit_b);
      s4_position_a <= s3_position_a;
      s4_position_b <= s3_position_b;
      s4_pick       <= s3_valid && ((s3_a && s3_above_a) || (s3_b && s3_above_b));
      if (s3_b && s3_above_b && !(s3_a && s3_above_a && !s3_a_over_b)) begin
        s4_pick_addr <= s3_addr_b;
        s4_pick_key  <= s3_key_b;
      end else begin
        s4_pick_addr <= s3_addr_a;
        s4_pick_key  <= s3_key_a;
      end

      // accumulate
      if (s4_valid) begin
        pred_valid <= acc_pred_valid;
        pred_addr  <= acc_pred_addr;
        pred_key   <= acc_pred_key;
        share_bits <= acc_share;
      end
      // insert
      ins_read <= s4_valid && s4_last;
      ins_link <= ins_read;
      if (ins_link) begin
        job_valid <= ins.close;
        job       <= {ins.job[JOB_W-11:11], job_head, ins.job[10:0]};
      end
      if (s4_valid && s4_last) begin
        ins            <= info_out;
        info_head      <= info_head + 2'd1;
        ins_pred_valid <= acc_pred_valid;
        ins_pred       <= acc_pred_addr;
        ins_share      <= acc_share;
      end
    end
  end

endmodule
