// Output framer: frame plan, payload packing, late flag and CRC, in tx_sclk
//
// Between frames a planner looks at the committed words and finds the
// largest run of whole records that fits in 200 words, by reading the
// record-end bits of the last four words of the run. At /S/ that count is
// frozen (zero while the farm throttles), and the words are then read,
// packed 36 bits at a time into symbol times, flagged late where their
// record is past its deadline, and covered by the CRC. The read commit moves
// to the frame's end once /T/ has reached the lanes, so a reset before then
// sends the cut frame again.
module outlink_framer import trkfit_pkg::*; #(
  parameter int FRAME_PERIOD = 234,     // symbol times from /S/ to the decision to start the next
  parameter int HOLD_LIMIT = 60000      // 400 us of tx_sclk
) (
  input  logic        clk,              // tx_sclk
  input  logic        rst,

  input  logic        throttle,         // farm throttle, synchronized
  input  logic [16:0] now_coarse,       // fit_clk timestamp bits 19..3, synchronized

  // FIFO read side
  input  word_t       fifo_data,
  input  logic        fifo_valid,
  output logic        fifo_read,
  output logic        fifo_commit,
  input  logic [10:0] fifo_avail,
  input  logic [9:0]  fifo_base,

  // record sideband: bit 17 last word of a record, bits 16..0 its deadline
  // in units of eight fit_clk cycles
  output logic [9:0]  side_addr,
  input  logic [17:0] side_q,

  // symbol times to the lanes
  output logic [31:0] sym_data,
  output logic [3:0]  sym_k,
  output logic        sym_ready,
  input  logic        sym_take,

  output logic        frame_sent,       // one cycle at each /T/
  output logic        late_record       // one cycle for each record flagged late
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  typedef enum logic [2:0] {S_IDLE, S_ALIGN, S_START, S_HEADER, S_PAYLOAD, S_CRC, S_END} frame_t;

  frame_t      state;
  logic [7:0]  idle_run;
  logic [7:0]  since_start;
  logic [7:0]  frame_words;
  logic [31:0] payload;

  // The sequence number runs on across a reset, so a resent frame gets a new one
  logic [15:0] seq = '0;

  // CRC of the symbol times in sym_data, folded in the cycle after each is
  // filled. The register holds the CRC XOR the last symbol time, and one
  // step of the seed gives 0xFFFFFFFF.
  localparam logic [31:0] CRC_SEED = 32'h9226F562;

  logic [31:0] crc_sum;
  logic [31:0] crc;
  logic        crc_fold;

  crc32_d32 u_crc (.sum(crc_sum), .crc_out(crc));

  logic [3:0]  commit_delay;
  logic        term_pending;
  logic        term_encoded;
  logic        filling;

  assign filling = !sym_ready || sym_take;

  // Sideband reads take three cycles: the address register here, and the
  // RAM's latch and output register
  logic [17:0] side_data;
  logic        plan_ask;
  logic [7:0]  plan_offset;
  logic        side_ask;
  logic [7:0]  side_asked;

  always_ff @(posedge clk) side_addr <= fifo_base + 10'(plan_ask ? plan_offset : side_asked);

  assign side_data = side_q;

  // Committed words not yet read, two cycles old, in full and capped at a
  // frame. They only grow while nothing is read, so an old count is safe.
  logic [10:0] avail_all;
  logic [7:0]  avail_frame;

  always_ff @(posedge clk) begin
    avail_all <= fifo_avail;
    avail_frame <= (avail_all > 11'(FRAME_MAX_WORDS)) ? 8'(FRAME_MAX_WORDS) : 8'(avail_all);
  end

  // Planner: asks for the record-end bits at offsets avail-1 down to
  // avail-4, one a cycle, and keeps the first one set
  typedef enum logic [1:0] {L_SNAP, L_ASK, L_WAIT} plan_t;

  plan_t       plan_state;
  logic [7:0]  plan_avail;
  logic [2:0]  plan_step;
  logic [7:0]  plan_words;
  logic        plan_any;
  logic [7:0]  plan_best;
  logic        planning;
  logic [2:0]  plan_pending;
  logic [7:0]  plan_count [3];

  // Plan only once the last frame is committed, because the offsets count
  // from the read commit point
  assign planning = (state == S_IDLE || state == S_ALIGN) && !term_pending && !term_encoded &&
                    commit_delay == '0;

  // plan_ask is high in L_ASK while plan_step is below 4 and below
  // plan_avail. It is kept as a register because it steers the sideband
  // address adder.
  always_ff @(posedge clk) begin
    plan_ask <= 1'b0;
    plan_pending <= {plan_pending[1:0], plan_ask};
    plan_count[0] <= plan_offset + 1'b1;
    plan_count[1] <= plan_count[0];
    plan_count[2] <= plan_count[1];
    if (plan_pending[2] && side_data[17] && plan_best == 0) plan_best <= plan_count[2];

    case (plan_state)
      L_SNAP: begin
        plan_avail <= avail_frame;
        plan_offset <= avail_frame - 1'b1;
        plan_step <= '0;
        plan_best <= '0;
        plan_state <= L_ASK;
        plan_ask <= avail_frame != 0;
      end
      L_ASK: begin
        if (plan_ask) begin
          plan_step <= plan_step + 1'b1;
          plan_offset <= plan_offset - 1'b1;
          plan_ask <= plan_step != 3'd3 && 8'(plan_step + 1'b1) != plan_avail;
        end else begin
          plan_state <= L_WAIT;
        end
      end
      default: begin
        if (plan_pending == 0) begin
          plan_words <= plan_best;
          plan_any <= plan_best != 0;
          plan_state <= L_SNAP;
        end
      end
    endcase
    if (rst || !planning) begin
      plan_state <= L_SNAP;
      plan_ask <= 1'b0;
      plan_pending <= '0;
    end
    if (rst || (state == S_START && filling)) begin
      plan_words <= '0;
      plan_any <= 1'b0;
    end
  end

  // Payload sideband, asked for ahead of the words into a queue of
  // {record end, overdue}. The deadline compare is made on the way in.
  logic [7:0]  start_words;
  logic        start_any;
  logic [2:0]  side_pending;
  logic [1:0]  side_queue [4];
  logic [2:0]  side_count;
  logic        side_any;
  logic        side_pop;
  logic        overdue;

  assign start_words = throttle ? 8'd0 : plan_words;
  assign start_any = plan_any && !throttle;

  // A deadline counts as passed while now is up to 2^16 steps (5.8 ms)
  // beyond it. A longer wait is caught by the hold rule below.
  assign overdue = (now_coarse - side_data[16:0]) < 17'h10000;

  // The first word's sideband is asked for as /S/ is filled, one cycle
  // before the header state, which gives the first payload symbol time a
  // cycle to spare. The queue is therefore cleared in the idle state rather
  // than at /S/.
  assign side_ask = ((state == S_START && filling && start_any) ||
                     ((state == S_HEADER || state == S_PAYLOAD) && side_asked != frame_words)) &&
                    !plan_ask &&
                    side_count + 3'(side_pending[0]) + 3'(side_pending[1]) + 3'(side_pending[2]) < 3'd4;

  always_ff @(posedge clk) begin
    logic [2:0] count;
    count = side_count - 3'(side_pop);
    if (side_pop) begin
      for (int i = 0; i < 3; i++) side_queue[i] <= side_queue[i + 1];
    end
    if (side_pending[2]) begin
      side_queue[count[1:0]] <= {side_data[17], overdue};
      count = count + 1'b1;
    end
    side_pending <= {side_pending[1:0], side_ask};
    if (side_ask) side_asked <= side_asked + 1'b1;

    if (rst || state == S_IDLE) begin
      side_asked <= '0;
      side_pending <= '0;
      count = '0;
    end
    side_count <= count;
    side_any <= count != 0;
  end

  // Payload words
  logic [7:0]  words_left;
  logic        none_left;
  logic        one_left;
  logic [63:0] pack_buf;
  logic [4:0]  pack_nibbles;
  logic        pack_open;
  logic        pack_flush;
  logic        prev_end;
  logic        load;
  logic        emit;
  logic        late;
  logic [63:0] joined;
  logic [63:0] late_mask;
  logic [10:0] hold_left = '0;
  logic        hold_any = 1'b0;

  // Bit 33 of a trailer is a link-missing bit, so a trailer is never flagged
  assign late = prev_end && fifo_data[35:34] != REC_TRAILER && (side_queue[0][0] || hold_any);

  // Load and emit come from flags kept beside the counts, because they
  // select every bit of the packing buffer. A word is loaded only into a
  // buffer of fewer than eight nibbles and a symbol time is emitted only
  // from eight or more, so the two never meet and a word leaves at the
  // earliest in the cycle after its load. none_left is low only in the
  // header and payload states.
  assign load = pack_open && side_any && fifo_valid;
  assign fifo_read = load;
  assign side_pop = load;

  assign joined = pack_buf | late_mask;
  assign emit = (state == S_PAYLOAD) && filling && pack_flush;
  assign payload = (state == S_HEADER) ? {frame_words, seq, 8'h00} : joined[31:0];

  // Packing buffer. It holds whole nibbles, fewer than eight when a word is
  // added, so a word lands at one of eight places. The late flag of a word
  // is ORed in one cycle after the word, at its place in the buffer, which
  // keeps the deadline compare out of the packing path.
  always_ff @(posedge clk) begin
    logic [4:0] nibbles;
    logic       none;

    nibbles = pack_nibbles;
    none = none_left;
    late_record <= 1'b0;
    late_mask <= '0;
    if (load) begin
      words_left <= words_left - 1'b1;
      none = one_left;
      one_left <= (words_left == 8'd2);
      prev_end <= side_queue[0][1];
      late_record <= late;
      if (late) late_mask <= 64'(1) << (6'(pack_nibbles[2:0]) * 6'd4 + 6'(28 + FLAG_LATE));
      pack_buf <= joined | (64'(fifo_data) << {pack_nibbles[2:0], 2'b00});
      nibbles = pack_nibbles + 5'd9;
    end else if (emit) begin
      pack_buf <= joined >> 32;
      nibbles = (pack_nibbles >= 5'd8) ? pack_nibbles - 5'd8 : '0;
    end else begin
      pack_buf <= joined;
    end
    if (state == S_START && filling) begin
      words_left <= start_words;
      none = !start_any;
      one_left <= (start_words == 8'd1);
      prev_end <= 1'b1;
      pack_buf <= '0;
      nibbles = '0;
    end
    if (rst) begin
      none = 1'b1;
      one_left <= 1'b0;
      nibbles = '0;
      late_record <= 1'b0;
    end
    pack_nibbles <= nibbles;
    none_left <= none;

    // pack_open and pack_flush become !none_left && pack_nibbles < 8 and
    // none_left || pack_nibbles >= 8, taken case by case so that no count
    // lies in front of them. A load leaves nine nibbles or more, and an
    // emit leaves fewer than eight unless sixteen were held.
    if (rst) begin
      pack_open <= 1'b0;
      pack_flush <= 1'b1;
    end else if (state == S_START && filling) begin
      pack_open <= start_any;
      pack_flush <= !start_any;
    end else if (emit) begin
      pack_open <= !none_left && !pack_nibbles[4];
      pack_flush <= none_left || pack_nibbles[4];
    end else if (load) begin
      pack_open <= 1'b0;
      pack_flush <= 1'b1;
    end
  end

  // Farm hold. Once the throttle or a reset has held the link for 400 us,
  // every word committed when the hold ends is flagged late, because a hold
  // beyond the deadline range would make an old record look young. The count
  // is not cleared by the reset, which it also measures.
  logic [15:0] hold_count = '0;

  always_ff @(posedge clk) begin
    if (throttle || rst) begin
      if (hold_count != 16'(HOLD_LIMIT)) hold_count <= hold_count + 1'b1;
    end else begin
      hold_count <= '0;
    end
    if (load && hold_any) begin
      hold_left <= hold_left - 1'b1;
      hold_any <= hold_left != 11'd1;
    end
    if (!throttle && !rst && hold_count == 16'(HOLD_LIMIT)) begin
      hold_left <= avail_all;
      hold_any <= avail_all != 0;
    end
  end

  // Symbol times
  always_ff @(posedge clk) begin
    if (sym_take) begin
      sym_ready <= 1'b0;
      if (since_start != 8'hFF) since_start <= since_start + 1'b1;
    end

    if (filling) begin
      case (state)
        S_IDLE: begin
          sym_data <= {4{K28_5}};
          sym_k <= 4'hF;
          sym_ready <= 1'b1;
          if (idle_run != 8'hFF) idle_run <= idle_run + 1'b1;
          if (idle_run >= 8'd3 && ((plan_words != 0 && !throttle) || since_start >= 8'(FRAME_PERIOD)))
            state <= S_ALIGN;
        end
        S_ALIGN: begin
          sym_data <= {4{K28_3}};
          sym_k <= 4'hF;
          sym_ready <= 1'b1;
          state <= S_START;
        end
        S_START: begin
          sym_data <= {4{K27_7}};
          sym_k <= 4'hF;
          sym_ready <= 1'b1;
          frame_words <= start_words;
          state <= S_HEADER;
        end
        S_HEADER: begin
          sym_data <= payload;
          sym_k <= 4'h0;
          sym_ready <= 1'b1;
          since_start <= '0;
          if (frame_words == 0) state <= S_CRC;
          else                  state <= S_PAYLOAD;
        end
        // The last symbol time takes what is left once every word is in
        S_PAYLOAD: begin
          if (emit) begin
            sym_data <= payload;
            sym_k <= 4'h0;
            sym_ready <= 1'b1;
            if (none_left && pack_nibbles <= 5'd8) state <= S_CRC;
          end
        end
        // A payload symbol time filled one cycle after a take can be
        // followed by a take in the next cycle, before its CRC fold, so the
        // CRC waits for the fold and is still ready for the take after.
        S_CRC: begin
          if (!crc_fold) begin
            sym_data <= ~crc;
            sym_k <= 4'h0;
            sym_ready <= 1'b1;
            state <= S_END;
          end
        end
        default: begin
          sym_data <= {4{K29_7}};
          sym_k <= 4'hF;
          sym_ready <= 1'b1;
          idle_run <= '0;
          seq <= seq + 1'b1;
          state <= S_IDLE;
        end
      endcase
    end

    if (rst) begin
      state <= S_IDLE;
      sym_ready <= 1'b0;
      idle_run <= '0;
      since_start <= '0;
      frame_words <= '0;
    end
  end

  always_ff @(posedge clk) begin
    crc_fold <= filling && (state == S_HEADER || emit);
    if (crc_fold) crc_sum <= crc ^ sym_data;
    if (filling && state == S_START) crc_sum <= CRC_SEED;
  end

  // Read commit, a few cycles after /T/ has reached the gearbox, which is two
  // takes after it was filled because the lanes encode one symbol time ahead
  always_ff @(posedge clk) begin
    commit_delay <= {commit_delay[2:0], 1'b0};
    if (state == S_END && filling) term_pending <= 1'b1;
    if (term_pending && sym_take) begin
      term_pending <= 1'b0;
      term_encoded <= 1'b1;
    end
    if (term_encoded && sym_take) begin
      term_encoded <= 1'b0;
      commit_delay[0] <= 1'b1;
    end
    if (rst) begin
      commit_delay <= '0;
      term_pending <= 1'b0;
      term_encoded <= 1'b0;
    end
  end

  assign fifo_commit = commit_delay[3];
  assign frame_sent = commit_delay[3];

endmodule
