// Track store, comparison walk and rank insertion of the event merger.
// Each task from the core is taken in one cycle, in which the new record is written into the store and put at
// the head of one of its event's sixteen arrival lanes. The walk then reads a 71-bit summary of the event's
// earlier records, eight a cycle, ranks each against the new record and screens it for shared hits with a
// 3-bit code per layer. A record that passes the screen is compared exactly from the full store, so only the
// exact comparison sets a share bit, and the insert stage links the new record into the event's rank list.
module merge_walk import trkfit_pkg::*; #(
  parameter int TRACK_POSITIONS = 256,
  parameter int POSITION_W = $clog2(TRACK_POSITIONS),
  parameter int AUX_W = TRACK_POSITIONS + POSITION_W + TSTAMP_W,
  parameter int RECORD_W = 25 + POSITION_W + N_LAYERS + N_LAYERS * HITID_W,
  parameter int JOB_W = 59,
  parameter int LANES = 16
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
  input  logic [LANES-1:0][9:0] task_heads,
  input  logic [9:0]  task_next,
  input  logic [RECORD_W-1:0] task_record,
  input  logic [143:0] task_words,
  input  tstamp_t     task_commit,
  input  logic [JOB_W-11:0] task_job,

  output logic        job_valid,
  output logic [JOB_W-1:0] job,
  input  logic        job_space,

  input  logic [9:0]  close_node,
  input  logic        close_read,
  output logic [143:0] close_record,
  output logic [AUX_W-1:0] close_aux,
  output logic [9:0]  close_next
);

  localparam int READS = 8;            // summaries read a cycle, two per copy
  localparam int COPIES = READS / 2;
  localparam int INFO = 8;

  typedef struct packed {
    logic        track;
    logic [3:0]  hits;
    logic [7:0]  chi2;
    logic [11:0] candidate;
  } key_t;

  typedef logic [N_LAYERS-1:0][HITID_W-1:0] ids_t;
  typedef logic [N_LAYERS-1:0][2:0] codes_t;

  typedef struct packed {
    key_t                key;
    logic [POSITION_W-1:0] position;
    logic [N_LAYERS-1:0] layers;
    ids_t                ids;
  } stored_t;

  // what the exact comparison reads back
  typedef struct packed {
    logic                track;
    logic [3:0]          hits;
    logic [POSITION_W-1:0] position;
    logic [N_LAYERS-1:0] layers;
    ids_t                ids;
  } full_t;

  typedef logic [24:0] rank_t;

  typedef struct packed {
    rank_t      rank;
    codes_t     codes;
    logic [9:0] next;
  } summary_t;

  typedef struct packed {
    logic       valid;
    rank_t      rank;
    logic [9:0] addr;
  } node_t;

  // Tracks first, by hits, then chi2/ndf, then candidate number. With equal
  // hits the ndf cancel. Below five hits an unsigned ndf wraps and reverses
  // the chi2 order, and we keep that so that the order stays bit-exact. The
  // rank code puts these rules into one number, so a record ranks above
  // another exactly when its code is greater.
  function automatic rank_t rank_of(key_t key);
    logic [7:0] chi2;
    chi2 = key.hits > 4'd5 ? ~key.chi2 : key.hits < 4'd5 ? key.chi2 : 8'd0;
    return key.track ? {1'b1, key.hits, chi2, ~key.candidate} : {13'd0, ~key.candidate};
  endfunction

  function automatic node_t worse_by(node_t a, node_t b, logic a_greater);
    if (!a.valid) return b;
    if (!b.valid) return a;
    return a_greater ? b : a;
  endfunction

  function automatic node_t worse(node_t a, node_t b);
    return worse_by(a, b, a.rank > b.rank);
  endfunction

  // Equal hit identifiers always give equal codes, and an unused layer
  // gives code 0, so the screen never misses a pair that shares.
  function automatic codes_t codes_of(logic [N_LAYERS-1:0] layers, ids_t ids);
    codes_t codes;
    for (int layer = 0; layer < N_LAYERS; layer++) begin
      logic [HITID_W-1:0] id;
      logic [2:0] folded;
      id = ids[layer];
      folded = id[2:0] ^ id[5:3] ^ id[8:6] ^ id[11:9] ^ {1'b0, id[13:12]};
      codes[layer] = !layers[layer] ? 3'd0 : folded == 3'd0 ? 3'd7 : folded;
    end
    return codes;
  endfunction

  function automatic logic [3:0] ones(logic [N_LAYERS-1:0] bits);
    logic [3:0] count;
    count = '0;
    for (int layer = 0; layer < N_LAYERS; layer++) count = count + 4'(bits[layer]);
    return count;
  endfunction

  function automatic logic [N_LAYERS-1:0] same_codes(codes_t a, codes_t b);
    logic [N_LAYERS-1:0] same;
    for (int layer = 0; layer < N_LAYERS; layer++) same[layer] = a[layer] != 3'd0 && a[layer] == b[layer];
    return same;
  endfunction

  function automatic logic [N_LAYERS-1:0][HITID_W/2-1:0] pairs_equal(ids_t ids_a, ids_t ids_b);
    logic [N_LAYERS*HITID_W/2-1:0] equal;
    logic [N_LAYERS*HITID_W-1:0]   flat_a, flat_b;
    flat_a = ids_a;
    flat_b = ids_b;
    for (int pair = 0; pair < N_LAYERS * HITID_W / 2; pair++) equal[pair] = flat_a[2 * pair +: 2] == flat_b[2 * pair +: 2];
    return equal;
  endfunction

  function automatic logic [3:0] shorter(logic [3:0] a, logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // Common hits needed for a share, by the hit count of the shorter track:
  // 16 * common >= share_frac * hits becomes common >= need[hits].
  logic [4:0]       fraction;
  logic [15:0][4:0] need;

  always_ff @(posedge clk) begin
    fraction <= share_frac;
    for (int hits = 0; hits < 16; hits++) begin
      logic [8:0] product;
      product = 9'd15;
      for (int bit_index = 0; bit_index < 4; bit_index++)
        if (hits[bit_index]) product = product + (9'(fraction) << bit_index);
      need[hits] <= 5'(product >> 4);
    end
  end

  // stall: a beat at the last stage holds everything before it while its
  // screened records are compared exactly
  logic hold, advance;

  // store memories
  logic [9:0]   hit_addr_a, hit_addr_b;
  logic         hit_write;
  full_t        hit_q_a, hit_q_b, task_full;
  logic [9:0]   rank_addr, rank_data, rank_q;
  logic         rank_write;
  logic [9:0]   aux_addr;
  logic         aux_write;
  logic [AUX_W-1:0] aux_data;
  logic [143:0] unused_record_q;
  logic [AUX_W-1:0] unused_aux_q;

  merge_ram #(.WIDTH($bits(full_t)), .DEPTH(TRACK_STORE)) u_hits (
    .clk, .enable(1'b1), .addr_a(hit_addr_a), .write_a(hit_write),
    .data_a(task_full),
    .q_a(hit_q_a), .addr_b(hit_addr_b), .q_b(hit_q_b)
  );
  merge_ram #(.WIDTH(144), .DEPTH(TRACK_STORE)) u_records (
    .clk, .enable(close_read), .addr_a(task_addr), .write_a(hit_write), .data_a(task_words), .q_a(unused_record_q),
    .addr_b(close_node), .q_b(close_record)
  );
  merge_ram #(.WIDTH(AUX_W), .DEPTH(TRACK_STORE)) u_aux (
    .clk, .enable(close_read), .addr_a(aux_addr), .write_a(aux_write), .data_a(aux_data), .q_a(unused_aux_q),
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

  info_t      info [INFO];
  logic [$clog2(INFO)-1:0] info_head, info_tail;
  info_t      info_out;

  // issue
  logic        take, busy, busy_next, ready, phase;
  logic [9:0]  beats_left;
  logic [10:0] rest;
  logic [LANES-1:0][9:0] lane_ptr;
  stored_t     task_new;
  rank_t       issue_rank;
  logic [3:0]  issue_hits;
  codes_t      issue_codes;
  logic [READS-1:0] issue_lanes;
  logic        issue_first, issue_last;
  summary_t    task_summary;
  logic [$bits(summary_t)-1:0] summary_q [READS];
  logic [READS-1:0][9:0] summary_next;

  // Read m of a beat comes from copy m/2, port m%2, and serves lane
  // {m/2, phase, m%2}, so each lane is read every other cycle and has two
  // cycles to return its next pointer.
  function automatic logic [3:0] lane_of(int read, logic beat_phase);
    return {2'(read / 2), beat_phase, 1'(read % 2)};
  endfunction

  // Beats after the first to read the k earlier records. A row of lanes
  // takes two beats, and one when its last records sit in lanes 0 and 1.
  function automatic logic [9:0] more_beats(logic [10:0] k);
    if (k[3:0] == 4'd0) return k == '0 ? 10'd0 : {2'b00, k[10:4] - 7'd1, 1'b1};
    return {2'b00, k[10:4], k[3:0] > 4'd2};
  endfunction

  assign task_new     = task_record;
  assign task_full    = {task_new.key.track, task_new.key.hits, task_new.position, task_new.layers, task_new.ids};
  assign task_summary = {rank_of(task_new.key), codes_of(task_new.layers, task_new.ids), task_next};
  assign task_ready   = ready && (!task_close || job_space);
  assign busy_next    = take || (busy && !(advance && issue_last));
  assign take         = task_valid && task_ready;

  // the next pointer is the low ten bits of a summary
  always_comb
    for (int read = 0; read < READS; read++) summary_next[read] = summary_q[read][9:0];

  // `rest` counts the earlier records from the current row of lanes on
  always_comb
    for (int read = 0; read < READS; read++)
      issue_lanes[read] = busy && (rest[10:4] != '0 || rest[3:0] > lane_of(read, phase));

  // A take needs `ready`, which implies `advance`, so gating the write by
  // the enable changes nothing and keeps the take off the clock enables.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    merge_ram #(.WIDTH($bits(summary_t)), .DEPTH(TRACK_STORE), .WRITE_ENABLED(1'b1)) u_summary (
      .clk, .enable(advance),
      .addr_a(busy ? lane_ptr[lane_of(2 * copy, phase)] : task_addr), .write_a(hit_write),
      .data_a(task_summary), .q_a(summary_q[2 * copy]),
      .addr_b(lane_ptr[lane_of(2 * copy + 1, phase)]), .q_b(summary_q[2 * copy + 1])
    );
  end

  // walk pipeline: s1 read, s2 data, s3 rank and common codes, s4 to s6 the
  // worst record above the new one and the screen, then exact comparisons
  // and accumulate
  logic        s1_valid, s1_phase, s1_first, s1_last;
  logic [READS-1:0] s1_lanes;
  logic [READS-1:0][9:0] s1_addr;
  rank_t       s1_rank;
  logic [3:0]  s1_hits;
  codes_t      s1_codes;

  logic        s2_valid, s2_first, s2_last;
  logic [READS-1:0] s2_lanes;
  logic [READS-1:0][9:0] s2_addr;
  logic [$bits(summary_t)-1:0] s2_summary [READS];
  rank_t       s2_other [READS];
  logic [READS-1:0] s2_above, s2_tracks;
  logic [READS-1:0][3:0] s2_common;
  logic [READS-1:0][4:0] s2_need;
  rank_t       s2_rank;
  logic [3:0]  s2_hits;
  codes_t      s2_codes;

  logic        s3_valid, s3_first, s3_last;
  logic [READS-1:0] s3_above, s3_tracks;
  logic [READS-1:0][3:0] s3_common;
  logic [READS-1:0][4:0] s3_need;
  logic [READS-1:0][9:0] s3_addr;
  rank_t       s3_rank [READS];
  logic [READS/2-1:0] s3_pair_greater;

  logic        s4_valid, s4_first, s4_last;
  node_t       s4_node [4];
  logic [READS-1:0] s4_screen;
  logic [READS-1:0][9:0] s4_addr;

  logic        s5_valid, s5_first, s5_last;
  node_t       s5_node [2];
  logic [READS-1:0] s5_screen;
  logic [READS-1:0][9:0] s5_addr;

  logic        s6_valid, s6_first, s6_last;
  node_t       s6_node;
  logic [READS-1:0] pending;
  logic [READS-1:0][9:0] s6_addr;

  // exact comparison of one screened record a cycle
  logic        verify_issue, verify_valid;
  logic [READS-1:0] pending_rest;
  logic [9:0]  verify_addr, s5_verify_addr;
  logic        compare_valid, same_valid, count_valid, share_valid;
  logic [READS-1:0] pending_next;
  logic        s6_valid_next, s6_last_next, hold_next;

  function automatic logic [2:0] lowest(logic [READS-1:0] bits);
    logic [2:0] index;
    index = '0;
    for (int read = READS - 1; read >= 0; read--) if (bits[read]) index = 3'(read);
    return index;
  endfunction

  assign pending_rest = pending & (pending - 1'b1);

  assign verify_issue = s6_valid && pending != '0;
  assign advance      = !hold;

  // The hold and the walk's readiness are registered, so that they reach the
  // many enables and the store's write enables straight from flip-flops.
  always_comb begin
    pending_next  = pending;
    s6_valid_next = s6_valid;
    s6_last_next  = s6_last;
    if (advance) begin
      pending_next  = s5_valid ? s5_screen : '0;
      s6_valid_next = s5_valid;
      s6_last_next  = s5_last;
    end else if (verify_issue) begin
      pending_next = pending_rest;
    end
    hold_next = s6_valid_next && (pending_next != '0
                                  || (s6_last_next && (verify_issue || verify_valid || compare_valid || same_valid
                                                       || count_valid)));
  end

  assign info_out   = info[info_head];
  // Both read addresses come from registers. Port A writes only in a take,
  // which needs `ready` and so never meets a comparison, and `verify_addr` is
  // always the lowest pending record of the beat at the last stage.
  assign hit_addr_a = ready ? task_addr : info_out.addr;
  assign hit_addr_b = verify_addr;
  assign hit_write  = task_store && task_ready;

  // The store's outputs are slow, so the exact comparison takes five
  // cycles: pairs of identifier bits, equal layers, their count, the share
  // rule and the share bit.
  logic [TRACK_POSITIONS-1:0] share_bits;
  logic        compare_tracks, count_tracks, share_found;
  logic [3:0]  count_same;
  logic [4:0]  count_need;
  logic [POSITION_W-1:0] count_position;
  logic [N_LAYERS-1:0][HITID_W/2-1:0] compare_pairs;
  logic [N_LAYERS-1:0] compare_both;
  logic [3:0]  compare_hits_a, compare_hits_b;
  logic [POSITION_W-1:0] compare_position, share_position;
  logic [N_LAYERS-1:0] same_layers;
  logic        same_tracks;
  logic [3:0]  same_hits;
  logic [POSITION_W-1:0] same_position;
  logic [POSITION_W-1:0] unused_new_position;

  assign unused_new_position = hit_q_a.position;

  always_comb
    for (int read = 0; read < READS; read++) begin
      rank_t  other_rank;
      codes_t other_codes;
      {other_rank, other_codes} = s2_summary[read][$bits(summary_t)-1:10];
      s2_other[read]  = other_rank;
      s2_above[read]  = s2_valid && s2_lanes[read] && other_rank > s2_rank;
      s2_tracks[read] = s2_valid && s2_lanes[read] && s2_rank[24] && other_rank[24];
      s2_common[read] = ones(same_codes(s2_codes, other_codes));
      s2_need[read]   = need[shorter(s2_hits, other_rank[23:20])];
    end

  // The predecessor is the worst record that ranks above the new one.
  logic        pred_valid, acc_pred_valid;
  logic [9:0]  pred_addr, acc_pred_addr;
  rank_t       pred_rank, acc_pred_rank;

  always_comb begin
    acc_pred_valid = s6_first ? 1'b0 : pred_valid;
    acc_pred_addr  = pred_addr;
    acc_pred_rank  = pred_rank;
    if (s6_node.valid && (!acc_pred_valid || acc_pred_rank > s6_node.rank)) begin
      acc_pred_valid = 1'b1;
      acc_pred_addr  = s6_node.addr;
      acc_pred_rank  = s6_node.rank;
    end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      s4_valid     <= 1'b0;
      s5_valid     <= 1'b0;
      s6_valid     <= 1'b0;
      pending      <= '0;
      hold         <= 1'b0;
      ready        <= 1'b0;
      verify_valid <= 1'b0;
      compare_valid <= 1'b0;
      same_valid   <= 1'b0;
      count_valid  <= 1'b0;
      share_valid  <= 1'b0;
      ins_read     <= 1'b0;
      ins_link     <= 1'b0;
      job_valid    <= 1'b0;
      info_head    <= '0;
      info_tail    <= '0;
    end else begin
      job_valid    <= 1'b0;
      verify_valid <= verify_issue;
      compare_valid <= verify_valid;
      same_valid   <= compare_valid;
      count_valid  <= same_valid;
      share_valid  <= count_valid;
      hold         <= hold_next;
      ready        <= !busy_next && !hold_next;
      pending      <= pending_next;
      if (advance)           verify_addr <= s5_verify_addr;
      else if (verify_issue) verify_addr <= s6_addr[lowest(pending_rest)];
      ins_read     <= advance && s6_valid && s6_last;
      ins_link     <= ins_read;

      if (advance) begin
        // issue
        if (busy) begin
          phase       <= !phase;
          issue_first <= 1'b0;
          issue_last  <= beats_left == 10'd1;
          beats_left  <= beats_left - 10'd1;
          if (phase && rest[10:4] != '0) rest <= rest - 11'd16;
          if (issue_last) busy <= 1'b0;
        end
        s1_valid <= busy;
        s1_phase <= phase;
        s1_lanes <= issue_lanes;
        s1_first <= issue_first;
        s1_last  <= issue_last;
        s1_rank  <= issue_rank;
        s1_hits  <= issue_hits;
        s1_codes <= issue_codes;
        for (int read = 0; read < READS; read++) s1_addr[read] <= lane_ptr[lane_of(read, phase)];

        // data, and each lane's next pointer
        if (s1_valid)
          for (int read = 0; read < READS; read++) lane_ptr[lane_of(read, s1_phase)] <= summary_next[read];
        s2_valid   <= s1_valid;
        s2_first   <= s1_first;
        s2_last    <= s1_last;
        s2_lanes   <= s1_lanes;
        s2_addr    <= s1_addr;
        s2_rank    <= s1_rank;
        s2_hits    <= s1_hits;
        s2_codes   <= s1_codes;
        for (int read = 0; read < READS; read++) s2_summary[read] <= summary_q[read];

        // rank and screen
        s3_valid <= s2_valid;
        s3_first <= s2_first;
        s3_last  <= s2_last;
        s3_addr  <= s2_addr;
        s3_above  <= s2_above;
        s3_tracks <= s2_tracks;
        s3_common <= s2_common;
        s3_need   <= s2_need;
        for (int read = 0; read < READS; read++) s3_rank[read] <= s2_other[read];
        for (int node = 0; node < READS / 2; node++) s3_pair_greater[node] <= s2_other[2 * node] > s2_other[2 * node + 1];

        // worst of the records above the new one, over three stages
        s4_valid  <= s3_valid;
        s4_first  <= s3_first;
        s4_last   <= s3_last;
        for (int read = 0; read < READS; read++)
          s4_screen[read] <= s3_tracks[read] && 5'(s3_common[read]) >= s3_need[read];
        s4_addr   <= s3_addr;
        for (int node = 0; node < 4; node++)
          s4_node[node] <= worse_by({s3_above[2 * node], s3_rank[2 * node], s3_addr[2 * node]},
                                    {s3_above[2 * node + 1], s3_rank[2 * node + 1], s3_addr[2 * node + 1]},
                                    s3_pair_greater[node]);
        s5_valid  <= s4_valid;
        s5_first  <= s4_first;
        s5_last   <= s4_last;
        s5_screen <= s4_screen;
        s5_addr   <= s4_addr;
        s5_verify_addr <= s4_addr[lowest(s4_screen)];
        for (int node = 0; node < 2; node++) s5_node[node] <= worse(s4_node[2 * node], s4_node[2 * node + 1]);
        s6_valid <= s5_valid;
        s6_first <= s5_first;
        s6_last  <= s5_last;
        s6_addr  <= s5_addr;
        s6_node  <= worse(s5_node[0], s5_node[1]);
        if (s5_valid && s5_first) share_bits <= '0;

        // accumulate the beat that leaves
        if (s6_valid) begin
          pred_valid <= acc_pred_valid;
          pred_addr  <= acc_pred_addr;
          pred_rank  <= acc_pred_rank;
        end
      end

      compare_tracks   <= hit_q_a.track && hit_q_b.track;
      compare_both     <= hit_q_a.layers & hit_q_b.layers;
      compare_pairs    <= pairs_equal(hit_q_a.ids, hit_q_b.ids);
      compare_hits_a   <= hit_q_a.hits;
      compare_hits_b   <= hit_q_b.hits;
      compare_position <= hit_q_b.position;
      for (int layer = 0; layer < N_LAYERS; layer++)
        same_layers[layer] <= compare_both[layer] && &compare_pairs[layer];
      same_tracks      <= compare_tracks;
      same_hits        <= shorter(compare_hits_a, compare_hits_b);
      same_position    <= compare_position;
      count_tracks     <= same_tracks;
      count_same       <= ones(same_layers);
      count_need       <= need[same_hits];
      count_position   <= same_position;
      share_found      <= count_valid && count_tracks && 5'(count_same) >= count_need;
      share_position   <= count_position;
      if (share_valid && share_found) share_bits[share_position] <= 1'b1;

      if (take) begin
        busy        <= 1'b1;
        phase       <= 1'b0;
        issue_first <= 1'b1;
        issue_last  <= !task_store || task_count <= 11'd2;
        rest        <= task_store ? task_count : 11'd0;
        beats_left  <= task_store ? more_beats(task_count) : 10'd0;
        lane_ptr    <= task_heads;
        issue_rank  <= rank_of(task_new.key);
        issue_hits  <= task_new.key.hits;
        issue_codes <= codes_of(task_new.layers, task_new.ids);
        info[info_tail] <= {task_store, task_close, task_slot, task_addr, task_new.position, task_commit, task_job};
        info_tail <= info_tail + 1'b1;
      end

      // insert
      if (ins_link) begin
        job_valid <= ins.close;
        job       <= {ins.job[JOB_W-11:11], job_head, ins.job[10:0]};
      end
      if (advance && s6_valid && s6_last) begin
        ins            <= info_out;
        info_head      <= info_head + 1'b1;
        ins_pred_valid <= acc_pred_valid;
        ins_pred       <= acc_pred_addr;
        ins_share      <= share_bits;
      end
    end
  end

endmodule
