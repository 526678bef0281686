// Close engine: ghost resolution and output of closed events and lone records.
// A closed event is walked along its rank list, best first, fetching the next record while the current one
// is decided and sent. A track is kept unless it shares with a track already kept, which we see from its own
// share bits (tracks that arrived before it) and from the bits that kept tracks left in `blocked` (tracks that
// arrived after it). A kept track is added to the masks in the cycle after its decision, before its words
// leave, and every record is freed as it is decided. The event ends with its two-word trailer. Words leave
// through a one-word hold register, so the output FIFO's ready never reaches the decision.
module merge_close import trkfit_pkg::*; #(
  parameter int TRACK_POSITIONS = 256,
  parameter int POSITION_W = $clog2(TRACK_POSITIONS),
  parameter int AUX_W = TRACK_POSITIONS + POSITION_W + TSTAMP_W,
  parameter int JOB_W = 59,
  parameter int QUEUE = 16,
  parameter int IN_FLIGHT = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  tstamp_t     now,

  input  logic        job_valid,
  input  logic [JOB_W-1:0] job,
  output logic        job_space,

  input  logic        lone_valid,
  input  word_t       lone_words [4],
  input  logic        lone_short,
  input  tstamp_t     lone_commit,
  output logic        lone_ready,

  output logic [9:0]  node,
  output logic        read_record,
  input  logic [143:0] record,
  input  logic [AUX_W-1:0] aux,
  input  logic [9:0]  rank_next,

  output logic        free_valid,
  output logic [9:0]  free_addr,

  output word_t       out_word,
  output tstamp_t     out_tstamp,
  output logic        out_valid,
  output logic        out_end,
  input  logic        out_ready,

  output logic        ghost_pulse,
  output logic        alone_pulse,
  output logic        event_pulse
);

  // close jobs
  logic [JOB_W-1:0] queue [QUEUE];
  logic [$clog2(QUEUE)-1:0] queue_head, queue_tail;
  logic [$clog2(QUEUE):0]   queue_count;
  logic             job_pop;
  logic [JOB_W-1:0] job_q;

  // The walk checks for room before it takes a closing task, so a job is never refused.
  logic [$clog2(QUEUE):0] queue_next, queue_pushed;
  logic                   space_held, space_popped;

  assign queue_pushed = queue_count + ($clog2(QUEUE) + 1)'(job_valid);
  assign queue_next   = queue_pushed - ($clog2(QUEUE) + 1)'(job_pop);

  // Room is worked out for both outcomes of a pop, which is placed near the
  // 512 mask clears that it drives, so it only picks one at the end.
  assign space_held   = queue_pushed <= ($clog2(QUEUE) + 1)'(QUEUE - IN_FLIGHT);
  assign space_popped = queue_pushed <= ($clog2(QUEUE) + 1)'(QUEUE - IN_FLIGHT + 1);

  assign job_q = queue[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      job_space   <= 1'b1;
    end else begin
      if (job_valid) begin
        queue[queue_tail] <= job;
        queue_tail <= queue_tail + 1'b1;
      end
      if (job_pop) queue_head <= queue_head + 1'b1;
      queue_count <= queue_next;
      job_space   <= job_pop ? space_popped : space_held;
    end
  end

  // event in progress: {number, links missing, announced, flags, rank head, records}
  logic        active;
  logic [15:0] number;
  logic [3:0]  links_missing;
  logic [11:0] announced;
  logic [5:0]  event_flags;
  logic [10:0] left, undecided;
  logic        fetching;
  logic [11:0] sent, ghosts;
  logic [TRACK_POSITIONS-1:0] kept, blocked;

  // fetched record
  logic        a_valid, a_track;
  logic [9:0]  a_node;
  logic [TRACK_POSITIONS-1:0] a_share;
  logic [POSITION_W-1:0] a_position;

  // decided record
  logic        b_valid, b_track, b_ghost;
  logic [9:0]  b_node;
  logic [143:0] b_record;
  logic [TRACK_POSITIONS-1:0] b_share;
  logic [POSITION_W-1:0] b_position;
  tstamp_t     b_commit;

  // words being sent
  logic        emit_busy, emit_end;
  word_t       words [4];
  logic [2:0]  word_count, word_index;
  tstamp_t     emit_tstamp;
  logic        emit_done, emit_free;
  logic        emit_last, emit_step;

  // word held at the port while out_ready is low
  logic        hold_valid, hold_end;
  word_t       hold_word;
  tstamp_t     hold_tstamp;

  logic        decide, update, fetch, finish;
  logic        ghost, mark_kept;

  // A word steps on whenever the hold register is empty. It goes straight to
  // the port and is held there if out_ready is low, so a word reaches the port
  // no later than it would without the register, and the engine may decide
  // the next record while the last word of a record waits.
  assign emit_last = word_index + 3'd1 == word_count;
  assign emit_step = emit_busy && !hold_valid;
  assign emit_done = emit_step && emit_last;
  assign emit_free = !emit_busy || emit_done;

  assign decide = a_valid && !b_valid;
  assign ghost  = a_track && (((a_share & kept) != '0) || blocked[a_position]);
  assign update = b_valid && (b_ghost || emit_free);
  assign fetch  = active && left != '0 && !fetching && (!a_valid || decide);
  assign finish = active && undecided == '0 && emit_free;

  // The store holds a fetched record's words and commit time at its outputs
  // until the decision takes them.
  assign read_record = !a_valid || decide;

  assign lone_ready = !rst && !active && emit_free && lone_valid;
  assign job_pop    = !rst && !active && !lone_valid && queue_count != '0;

  always_ff @(posedge clk) begin
    ghost_pulse <= 1'b0;
    event_pulse <= 1'b0;
    alone_pulse <= 1'b0;
    free_valid  <= 1'b0;
    mark_kept   <= 1'b0;

    if (rst) begin
      active    <= 1'b0;
      fetching  <= 1'b0;
      a_valid   <= 1'b0;
      b_valid   <= 1'b0;
      emit_busy <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (emit_step) word_index <= word_index + 3'd1;
      if (emit_done) emit_busy <= 1'b0;

      // hold a word the output link did not take
      if (emit_step && !out_ready) begin
        hold_valid  <= 1'b1;
        hold_word   <= words[word_index[1:0]];
        hold_end    <= emit_end && emit_last;
        hold_tstamp <= emit_tstamp;
      end
      if (hold_valid && out_ready) hold_valid <= 1'b0;

      // masks of the track that the last decision kept
      if (mark_kept) begin
        kept[b_position] <= 1'b1;
        blocked          <= blocked | b_share;
      end

      // start an event
      if (job_pop) begin
        {number, links_missing, announced, event_flags, node, left} <= job_q;
        undecided <= job_q[10:0];
        active    <= 1'b1;
        sent      <= '0;
        ghosts    <= '0;
        kept      <= '0;
        blocked   <= '0;
      end

      // fetch along the rank list
      fetching <= fetch;
      if (fetch) left <= left - 11'd1;
      if (fetching) begin
        a_valid    <= 1'b1;
        a_node     <= node;
        {a_share, a_position} <= aux[AUX_W-1:TSTAMP_W];
        a_track    <= record[143:142] == REC_TRACK;
        node       <= rank_next;
      end

      // The ghost decision is registered, and the next one waits for its
      // update. A kept track reaches the masks in the cycle after its
      // decision, so that only registers drive their 512 enables, and that is
      // never later than its update.
      mark_kept <= decide && a_track && !ghost;
      if (decide) begin
        b_valid    <= 1'b1;
        b_ghost    <= ghost;
        b_track    <= a_track;
        b_node     <= a_node;
        b_record   <= record;
        b_share    <= a_share;
        b_position <= a_position;
        b_commit   <= aux[TSTAMP_W-1:0];
        if (!fetching) a_valid <= 1'b0;
      end

      if (update) begin
        b_valid    <= 1'b0;
        undecided  <= undecided - 11'd1;
        free_valid <= 1'b1;
        free_addr  <= b_node;
        if (b_ghost) begin
          ghosts      <= ghosts + 12'd1;
          ghost_pulse <= 1'b1;
        end else begin
          sent        <= sent + 12'd1;
          emit_busy   <= 1'b1;
          emit_end    <= 1'b0;
          word_index  <= '0;
          word_count  <= b_track ? 3'd4 : 3'd2;
          words[0]    <= b_record[143:108];
          words[1]    <= b_record[107:72];
          words[2]    <= b_record[71:36];
          words[3]    <= b_record[35:0];
          emit_tstamp <= b_commit;
        end
      end

      // trailer
      if (finish) begin
        active      <= 1'b0;
        event_pulse <= 1'b1;
        emit_busy   <= 1'b1;
        emit_end    <= 1'b1;
        word_index  <= '0;
        word_count  <= 3'd2;
        words[0]    <= {REC_TRAILER, links_missing, 2'b00, sent, number};
        words[1]    <= {announced, ghosts, 6'd0, event_flags};
        emit_tstamp <= now;
      end

      // lone record
      if (lone_ready) begin
        alone_pulse <= 1'b1;
        emit_busy   <= 1'b1;
        emit_end    <= 1'b1;
        word_index  <= '0;
        word_count  <= lone_short ? 3'd2 : 3'd4;
        for (int index = 0; index < 4; index++) words[index] <= lone_words[index];
        emit_tstamp <= lone_commit;
      end
    end
  end

  assign out_valid  = !rst && (hold_valid || emit_busy);
  assign out_word   = hold_valid ? hold_word : words[word_index[1:0]];
  assign out_tstamp = hold_valid ? hold_tstamp : emit_tstamp;
  assign out_end    = out_valid && (hold_valid ? hold_end : emit_end && emit_last);

endmodule
