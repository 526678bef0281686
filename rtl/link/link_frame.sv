// Frame parser: header, payload unpacking, CRC check and FIFO commit
//
// Symbol times from the deskew are classified in an input register and
// parsed against the frame format. Payload bits are cut into 36-bit words,
// which go into the FIFO as they arrive, with the link number written into
// candidate headers and end-of-event words. At /T/ the frame is committed
// if its CRC matched, no symbol had a code error and it ended on a
// candidate boundary; otherwise it is rolled back. A frame that does not
// fit in the FIFO's free space is dropped whole.
module link_frame import trkfit_pkg::*; #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,         // lanes in step; low aborts a frame in flight

  input  logic        st_valid,
  input  logic [31:0] st_data,
  input  logic [3:0]  st_k,
  input  logic [3:0]  st_err,
  input  logic [3:0]  st_start,       // K27.7 on each lane
  input  logic [3:0]  st_term,        // K29.7
  input  logic [3:0]  st_idle,        // K28.5
  input  logic [3:0]  st_align,       // K28.3

  output logic        wr_en,
  output word_t       wr_data,
  output logic        wr_commit,
  output logic        wr_rollback,
  input  logic [9:0]  wr_free,

  output logic        frame_good,     // one cycle each
  output logic        frame_bad,
  output logic        frame_dropped,
  output logic        frame_start,
  output logic [15:0] seq_gap,        // frames missing before a good frame
  output logic        seq_gap_valid
);


  // The register holds the CRC XOR the last symbol time, and one step of
  // this seed gives the initial 0xFFFFFFFF. After the CRC symbol time has
  // been folded in, a good frame leaves all ones.
  localparam logic [31:0] CRC_SEED = 32'h9226F562;

  // Input register and symbol classes
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_control;
  logic        sym_error;
  logic        sym_start;
  logic        sym_term;
  logic        sym_filler;

  always_ff @(posedge clk) begin
    sym_valid <= st_valid && !rst;
    sym_data <= st_data;
    sym_control <= (st_k != 0);
    sym_error <= (st_err != 0);
    sym_start <= (st_start == 4'hF) && st_err == 0;
    sym_term <= (st_term == 4'hF) && st_err == 0;
    sym_filler <= (st_idle == 4'hF || st_align == 4'hF) && st_err == 0;
  end

  typedef enum logic [2:0] {P_IDLE, P_HEADER, P_PAYLOAD, P_CRC, P_TERM} parse_t;

  parse_t      state;

  // CRC. crc_ok is a cycle late, and /T/ comes at least two cycles after the
  // CRC symbol time.
  logic [31:0] crc_sum;
  logic [31:0] crc_step;
  logic        crc_ok;

  crc32_d32 u_crc (.sum(crc_sum), .crc_out(crc_step));

  always_ff @(posedge clk) crc_ok <= (crc_sum == 32'hFFFFFFFF);

  // Unpacker. What is left over after each symbol time is a whole number
  // of nibbles, kept where it sits in the next word. The symbol time is
  // rotated by the leftover, its low nibbles complete the word and the rest
  // is what is left over next.
  logic [31:0] unpack_buf;
  logic [3:0]  unpack_nibbles;
  logic [31:0] unpack_rot;
  logic [35:0] unpack_word;
  logic        unpack_emit;       // a word is complete in this symbol time
  logic        last_word;         // and it is the frame's last

  always_comb begin
    unpack_rot = 32'(({sym_data, sym_data} << {unpack_nibbles[2:0], 2'b00}) >> 32);
    for (int k = 0; k < 8; k++)
      unpack_word[4*k +: 4] = (4'(k) < unpack_nibbles) ? unpack_buf[4*k +: 4] : unpack_rot[4*k +: 4];
    unpack_word[35:32] = unpack_rot[3:0];
  end

  // Frame bookkeeping
  logic [7:0]  words_left;
  logic [4:0]  item_left;
  logic [9:0]  free_words;
  logic        dropping;
  logic        bad;
  logic [15:0] seq;
  logic        gap_pending;

  // The last good sequence number survives a link reset, so frames missed
  // across the reset and the retraining are still counted
  logic [15:0] last_seq = '0;
  logic        last_seq_valid = 1'b0;

  // Words that follow the first word of an item
  function automatic logic [4:0] item_rest(word_t w);
    if (w[35:34] == KIND_CAND) return 5'(hdr_seeds(w)) + 5'(hdr_hits(w));
    return 5'd0;
  endfunction

  // Unpacked words, one stage ahead of the item bookkeeping
  word_t       unpacked;
  logic        unpacked_valid;

  // A free count one cycle old is safe, because the FIFO is not written near
  // a header
  always_ff @(posedge clk) free_words <= wr_free;

  always_ff @(posedge clk) begin
    logic [7:0] count;

    unpacked_valid <= 1'b0;
    wr_commit <= 1'b0;
    wr_rollback <= 1'b0;
    frame_good <= 1'b0;
    frame_bad <= 1'b0;
    frame_dropped <= 1'b0;
    frame_start <= 1'b0;
    gap_pending <= 1'b0;
    seq_gap_valid <= gap_pending && seq_gap != 0;

    if (sym_valid) begin
      case (state)
        P_IDLE: begin
          if (sym_start) begin
            state <= P_HEADER;
            crc_sum <= CRC_SEED;
            frame_start <= 1'b1;
          end
        end

        P_HEADER: begin
          count = sym_data[31:24];
          crc_sum <= crc_step ^ sym_data;
          seq <= sym_data[23:8];
          words_left <= count;
          unpack_buf <= '0;
          unpack_nibbles <= '0;
          unpack_emit <= 1'b0;
          last_word <= (count == 8'd1);
          bad <= 1'b0;
          dropping <= (10'(count) > free_words);
          if (sym_control || sym_error || count > 8'(FRAME_MAX_WORDS)) begin
            frame_bad <= 1'b1;
            state <= P_IDLE;
          end else begin
            if (count == 0) state <= P_CRC;
            else            state <= P_PAYLOAD;
          end
        end

        // The last word is complete in the last payload symbol time
        P_PAYLOAD: begin
          crc_sum <= crc_step ^ sym_data;
          if (sym_control || sym_error) bad <= 1'b1;
          if (unpack_emit) begin
            unpacked <= unpack_word;
            unpacked_valid <= 1'b1;
            words_left <= words_left - 1'b1;
            last_word <= (words_left == 8'd2);
            unpack_buf <= {4'b0, unpack_rot[31:4]};
            unpack_nibbles <= unpack_nibbles - 1'b1;
            unpack_emit <= (unpack_nibbles != 4'd1);
            if (last_word) state <= P_CRC;
          end else begin
            unpack_buf <= unpack_rot;
            unpack_nibbles <= 4'd8;
            unpack_emit <= 1'b1;
          end
        end

        P_CRC: begin
          crc_sum <= crc_step ^ sym_data;
          if (sym_control || sym_error) bad <= 1'b1;
          state <= P_TERM;
        end

        default: begin
          state <= P_IDLE;
          if (!sym_term || bad || !crc_ok || item_left != 0) begin
            frame_bad <= 1'b1;
            wr_rollback <= 1'b1;
          end else if (dropping) begin
            frame_dropped <= 1'b1;
          end else begin
            wr_commit <= 1'b1;
            frame_good <= 1'b1;
            last_seq <= seq;
            last_seq_valid <= 1'b1;
            seq_gap <= seq - last_seq - 1'b1;
            gap_pending <= last_seq_valid;
          end
        end
      endcase

      // A filler or start symbol inside a frame ends it
      if (state != P_IDLE && state != P_HEADER && (sym_filler || sym_start)) begin
        frame_bad <= 1'b1;
        wr_rollback <= 1'b1;
        if (sym_start) begin
          state <= P_HEADER;
          crc_sum <= CRC_SEED;
          frame_start <= 1'b1;
        end else begin
          state <= P_IDLE;
        end
      end
    end

    if (!enable && state != P_IDLE) begin
      state <= P_IDLE;
      wr_rollback <= 1'b1;
      frame_bad <= 1'b1;
    end

    if (rst) begin
      state <= P_IDLE;
      unpacked_valid <= 1'b0;
      wr_commit <= 1'b0;
      wr_rollback <= 1'b0;
      frame_good <= 1'b0;
      frame_bad <= 1'b0;
      frame_dropped <= 1'b0;
      frame_start <= 1'b0;
      gap_pending <= 1'b0;
      seq_gap_valid <= 1'b0;
    end
  end

  // Item bookkeeping and the link number. The unpacked word goes into the
  // FIFO as it is, with the link number put into a header on the way.
  logic item_first;

  assign item_first = (item_left == 0);

  always_comb begin
    wr_data = unpacked;
    if (item_first && (unpacked[35:34] == KIND_CAND || unpacked[35:34] == KIND_EOE)) wr_data[17:16] = 2'(LINK);
  end

  assign wr_en = unpacked_valid && !dropping && !wr_rollback;

  always_ff @(posedge clk) begin
    if (unpacked_valid) item_left <= item_first ? item_rest(unpacked) : item_left - 1'b1;
    if (sym_valid && state == P_HEADER) item_left <= '0;
  end

endmodule
