// Close engine: ghost resolution and output of closed events and lone records.
// A closed event is walked along its rank list, best first. A track is kept
// unless it shares with a track already kept, which we see from its own share
// bits (tracks that arrived before it) and from the bits that kept tracks left
// in `blocked` (tracks that arrived after it). Every node is freed as it is
// read, and the event ends with its two-word trailer.
module merge_close import trkfit_pkg::*; #(
  parameter int TRACK_POSITIONS = 64,
  parameter int LATE_AGE = 375 * FIT_MHZ
) (
  input  logic        clk,
  input  logic        rst,
  input  tstamp_t     now,

  input  logic        job_valid,
  input  logic [59:0] job,
  output logic        job_ready,

  input  logic        lone_valid,
  input  word_t       lone_words [4],
  input  logic        lone_short,
  input  tstamp_t     lone_commit,
  output logic        lone_ready,

  output logic [9:0]  node,
  input  logic [143:0] record,
  input  logic [TRACK_POSITIONS+25:0] aux,
  input  logic [9:0]  rank_next,

  output logic        free_valid,
  output logic [9:0]  free_addr,

  output word_t       out_word,
  output logic        out_valid,
  output logic        out_end,
  input  logic        out_ready,

  output logic        ghost_pulse,
  output logic        alone_pulse,
  output logic        late_pulse,
  output logic        event_pulse
);

  typedef enum logic [2:0] {IDLE, FETCH, LOAD, DECIDE, EMIT, TRAILER} state_t;
  state_t state;

  // close jobs
  logic [59:0] queue [16];
  logic [3:0]  queue_head, queue_tail;
  logic [4:0]  queue_count;
  logic        job_pop;

  assign job_ready = queue_count != 5'd16 && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (job_valid && job_ready) begin
        queue[queue_tail] <= job;
        queue_tail <= queue_tail + 4'd1;
      end
      if (job_pop) queue_head <= queue_head + 4'd1;
      queue_count <= queue_count + 5'(job_valid && job_ready) - 5'(job_pop);
    end
  end

  // job: {number, links missing, announced, flags, rank valid, rank head, records}
  logic [15:0] number;
  logic [3:0]  links_missing;
  logic [11:0] announced;
  logic [5:0]  event_flags;
  logic [10:0] left;
  logic [11:0] sent, ghosts;
  logic [TRACK_POSITIONS-1:0] kept, blocked;

  word_t      words [4];
  logic [2:0] word_count, word_index;
  logic       lone_group;

  logic [143:0] record_q;
  logic [TRACK_POSITIONS+25:0] aux_q;
  logic [9:0]   next_q;

  logic [TRACK_POSITIONS-1:0] share;
  logic [5:0]  position;
  tstamp_t     commit;
  logic        is_track, is_ghost, is_late;

  assign {share, position, commit} = aux_q;
  assign is_track = record_q[143:142] == REC_TRACK;
  assign is_ghost = is_track && (((share & kept) != '0) || blocked[position]);
  assign is_late  = (now - commit) >= tstamp_t'(LATE_AGE);

  assign job_pop    = state == IDLE && !lone_valid && queue_count != 5'd0;
  assign lone_ready = state == IDLE && lone_valid && !rst;

  always_ff @(posedge clk) begin
    ghost_pulse <= 1'b0;
    late_pulse  <= 1'b0;
    event_pulse <= 1'b0;
    alone_pulse <= 1'b0;
    free_valid  <= 1'b0;

    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (lone_valid) begin
            words[0]    <= lone_words[0];
            words[1]    <= lone_words[1];
            words[2]    <= lone_words[2];
            words[3]    <= lone_words[3];
            word_count  <= lone_short ? 3'd2 : 3'd4;
            word_index  <= '0;
            lone_group  <= 1'b1;
            alone_pulse <= 1'b1;
            if ((now - lone_commit) >= tstamp_t'(LATE_AGE)) begin
              words[0][28 + FLAG_LATE] <= 1'b1;
              late_pulse <= 1'b1;
            end
            state <= EMIT;
          end else if (queue_count != 5'd0) begin
            {number, links_missing, announced, event_flags} <= queue[queue_head][59:22];
            node       <= queue[queue_head][20:11];
            left       <= queue[queue_head][10:0];
            sent       <= '0;
            ghosts     <= '0;
            kept       <= '0;
            blocked    <= '0;
            lone_group <= 1'b0;
            if (queue[queue_head][10:0] == 11'd0) state <= TRAILER;
            else                                  state <= FETCH;
            word_index <= '0;
          end
        end

        FETCH: state <= LOAD;

        LOAD: begin
          record_q <= record;
          aux_q    <= aux;
          next_q   <= rank_next;
          state    <= DECIDE;
        end

        DECIDE: begin
          free_valid <= 1'b1;
          free_addr  <= node;
          node       <= next_q;
          left       <= left - 11'd1;
          words[0]   <= record_q[143:108];
          words[1]   <= record_q[107:72];
          words[2]   <= record_q[71:36];
          words[3]   <= record_q[35:0];
          word_count <= is_track ? 3'd4 : 3'd2;
          word_index <= '0;
          if (is_ghost) begin
            ghosts      <= ghosts + 12'd1;
            ghost_pulse <= 1'b1;
            if (left == 11'd1) state <= TRAILER;
            else               state <= FETCH;
          end else begin
            if (is_track) begin
              kept[position] <= 1'b1;
              blocked        <= blocked | share;
            end
            if (is_late) begin
              words[0][28 + FLAG_LATE] <= 1'b1;
              late_pulse <= 1'b1;
            end
            sent  <= sent + 12'd1;
            state <= EMIT;
          end
        end

        EMIT: if (out_ready) begin
          word_index <= word_index + 3'd1;
          if (word_index + 3'd1 == word_count) begin
            word_index <= '0;
            if (lone_group)        state <= IDLE;
            else if (left == '0)   state <= TRAILER;
            else                   state <= FETCH;
          end
        end

        TRAILER: if (out_ready) begin
          word_index <= word_index + 3'd1;
          if (word_index == 3'd1) begin
            event_pulse <= 1'b1;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // output word
  always_comb begin
    out_valid = !rst && (state == EMIT || state == TRAILER);
    out_end   = 1'b0;
    out_word  = words[word_index[1:0]];
    if (state == EMIT)
      out_end = lone_group && word_index + 3'd1 == word_count;
    if (state == TRAILER) begin
      out_end  = word_index == 3'd1;
      out_word = (word_index == 3'd0)
               ? {REC_TRAILER, links_missing, 2'b00, sent, number}
               : {announced, ghosts, 6'd0, event_flags};
    end
  end

endmodule
