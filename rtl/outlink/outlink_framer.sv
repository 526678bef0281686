// Output framer: frame plan, payload packing, late flag and CRC, in tx_sclk
//
// Between frames a planner looks at the committed words and finds the
// largest run of whole records that fits in 200 words, by reading the
// record-end bits of the last four words of the run. At /S/ that count is
// frozen (zero while the farm throttles), and the words are then read,
// flagged late where their record is past the ceiling, packed 36 bits at a
// time into symbol times and covered by the CRC. The read commit moves to
// the frame's end once /T/ has gone to the lanes, so a reset before then
// sends the cut frame again.
module outlink_framer import trkfit_pkg::*; #(
  parameter int LATE_LIMIT = 4500,      // 400 us in units of eight fit_clk cycles
  parameter int FRAME_PERIOD = 234      // symbol times from /S/ to the decision to start the next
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

  // record sideband: bit 17 last word of a record, bits 16..0 timestamp bits 19..3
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
  logic [7:0]  symbols_left;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] payload;

  // The sequence number runs on across a reset, so a resent frame gets a new one
  logic [15:0] seq = '0;

  crc32_d32 u_crc (.crc_in(crc), .data(payload), .crc_out(crc_next));

  logic [3:0]  commit_delay;
  logic        term_pending;
  logic        filling;

  assign filling = !sym_ready || sym_take;

  // Planner
  typedef enum logic [1:0] {L_SNAP, L_READ, L_DONE} plan_t;

  plan_t       plan_state;
  logic [7:0]  plan_avail;
  logic [2:0]  plan_step;
  logic        plan_pending;
  logic [7:0]  plan_words;
  logic [7:0]  plan_best;
  logic        planning;

  // Plan only once the last frame is committed, because the offsets count
  // from the read commit point
  assign planning = (state == S_IDLE || state == S_ALIGN) && !term_pending && commit_delay == '0;

  always_ff @(posedge clk) begin
    plan_pending <= 1'b0;
    case (plan_state)
      L_SNAP: begin
        plan_avail <= (fifo_avail > 11'(FRAME_MAX_WORDS)) ? 8'(FRAME_MAX_WORDS) : 8'(fifo_avail);
        plan_step <= '0;
        plan_best <= '0;
        plan_state <= L_READ;
      end
      L_READ: begin
        // Offsets avail-1 down to avail-4, one a cycle, each bit back a cycle later
        if (plan_pending && side_q[17] && plan_best == 0) plan_best <= plan_avail - 8'(plan_step) + 8'd1;
        if (plan_step == 3'd4 || 8'(plan_step) == plan_avail) begin
          plan_state <= L_DONE;
        end else begin
          plan_pending <= 1'b1;
          plan_step <= plan_step + 1'b1;
        end
      end
      default: begin
        if (plan_pending && side_q[17] && plan_best == 0) plan_best <= plan_avail - 8'(plan_step) + 8'd1;
        if (!plan_pending) begin
          plan_words <= plan_best;
          plan_state <= L_SNAP;
        end
      end
    endcase
    if (rst || !planning) begin
      plan_state <= L_SNAP;
      plan_pending <= 1'b0;
    end
    if (rst || (state == S_START && filling)) plan_words <= '0;
  end

  // Payload words
  logic [7:0]  words_read;
  logic [67:0] pack_buf;
  logic [6:0]  pack_count;
  logic        side_fresh;
  logic        prev_end;
  logic        load;
  logic        emit;
  word_t       word;
  logic        late;
  logic [67:0] joined;
  logic [6:0]  count_now;

  assign late = (now_coarse - side_q[16:0]) >= 17'(LATE_LIMIT);

  always_comb begin
    word = fifo_data;
    if (late && prev_end) word[28 + FLAG_LATE] = 1'b1;
  end

  assign load = (state == S_HEADER || state == S_PAYLOAD) && words_read != frame_words &&
                pack_count < 7'd32 && fifo_valid && side_fresh;
  assign fifo_read = load;
  assign joined = load ? (pack_buf | (68'(word) << pack_count)) : pack_buf;
  assign count_now = pack_count + (load ? 7'd36 : 7'd0);
  assign emit = (state == S_PAYLOAD) && filling &&
                (count_now >= 7'd32 || (words_read + 8'(load)) == frame_words);
  assign payload = (state == S_HEADER) ? {frame_words, seq, 8'h00} : joined[31:0];

  always_comb begin
    if (planning && plan_state == L_READ) side_addr = fifo_base + 10'(plan_avail) - 10'(plan_step) - 10'd1;
    else                                  side_addr = fifo_base + 10'(words_read);
  end

  // Packing buffer
  always_ff @(posedge clk) begin
    side_fresh <= 1'b1;
    late_record <= 1'b0;
    if (load) begin
      words_read <= words_read + 1'b1;
      prev_end <= side_q[17];
      side_fresh <= 1'b0;
      late_record <= late && prev_end;
    end
    if (emit) begin
      pack_buf <= joined >> 32;
      pack_count <= (count_now >= 7'd32) ? count_now - 7'd32 : 7'd0;
    end else begin
      pack_buf <= joined;
      pack_count <= count_now;
    end
    if (state == S_START && filling) begin
      words_read <= '0;
      prev_end <= 1'b1;
      side_fresh <= 1'b0;
      pack_buf <= '0;
      pack_count <= '0;
    end
    if (rst) begin
      words_read <= '0;
      pack_count <= '0;
      late_record <= 1'b0;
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
          frame_words <= throttle ? 8'd0 : plan_words;
          crc <= 32'hFFFFFFFF;
          state <= S_HEADER;
        end
        S_HEADER: begin
          sym_data <= payload;
          sym_k <= 4'h0;
          sym_ready <= 1'b1;
          since_start <= '0;
          crc <= crc_next;
          symbols_left <= 8'(((16'(frame_words) << 5) + (16'(frame_words) << 2) + 16'd31) >> 5);
          if (frame_words == 0) state <= S_CRC;
          else                  state <= S_PAYLOAD;
        end
        S_PAYLOAD: begin
          if (emit) begin
            sym_data <= payload;
            sym_k <= 4'h0;
            sym_ready <= 1'b1;
            crc <= crc_next;
            symbols_left <= symbols_left - 1'b1;
            if (symbols_left == 8'd1) state <= S_CRC;
          end
        end
        S_CRC: begin
          sym_data <= ~crc;
          sym_k <= 4'h0;
          sym_ready <= 1'b1;
          state <= S_END;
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

  // Read commit, a few cycles after /T/ has left so the gearbox has sent it whole
  always_ff @(posedge clk) begin
    commit_delay <= {commit_delay[2:0], 1'b0};
    if (state == S_END && filling) term_pending <= 1'b1;
    if (term_pending && sym_take) begin
      term_pending <= 1'b0;
      commit_delay[0] <= 1'b1;
    end
    if (rst) begin
      commit_delay <= '0;
      term_pending <= 1'b0;
    end
  end

  assign fifo_commit = commit_delay[3];
  assign frame_sent = commit_delay[3];

endmodule
