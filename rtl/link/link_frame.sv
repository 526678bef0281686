// Frame parser: header, payload unpacking, CRC check and FIFO commit
//
// Symbol times from the deskew are parsed against the frame format. Payload
// bits are cut into 36-bit words, which go into the FIFO as they arrive,
// with the link number written into candidate headers and end-of-event
// words. At /T/ the frame is committed if its CRC matched, no symbol had a
// code error and it ended on a candidate boundary; otherwise it is rolled
// back. A frame that does not fit in the FIFO's free space is dropped whole.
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

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  typedef enum logic [2:0] {P_IDLE, P_HEADER, P_PAYLOAD, P_CRC, P_TERM} parse_t;

  parse_t      state;
  logic        all_k;
  logic        any_k;
  logic        any_err;
  logic        same4;
  logic        is_start;
  logic        is_term;
  logic        is_filler;

  assign all_k = (st_k == 4'hF);
  assign any_k = (st_k != 4'h0);
  assign any_err = (st_err != 4'h0);
  assign same4 = (st_data[7:0] == st_data[15:8]) && (st_data[7:0] == st_data[23:16]) &&
                 (st_data[7:0] == st_data[31:24]);
  assign is_start = all_k && same4 && st_data[7:0] == K27_7 && !any_err;
  assign is_term = all_k && same4 && st_data[7:0] == K29_7 && !any_err;
  assign is_filler = all_k && same4 && (st_data[7:0] == K28_5 || st_data[7:0] == K28_3) && !any_err;

  // CRC
  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32_d32 u_crc (.crc_in(crc), .data(st_data), .crc_out(crc_next));

  // Unpacker
  logic [63:0] unpack_buf;
  logic [5:0]  unpack_count;
  logic [63:0] unpack_join;

  assign unpack_join = unpack_buf | (64'(st_data) << unpack_count);

  // Frame bookkeeping
  logic [7:0]  words_left;       // words still to unpack
  logic [7:0]  symbols_left;     // payload symbol times still to come
  logic [4:0]  item_left;        // words left in the current candidate
  logic        dropping;
  logic        bad;
  logic [15:0] seq;

  // The last good sequence number survives a link reset, so frames missed
  // across the reset and the retraining are still counted
  logic [15:0] last_seq = '0;
  logic        last_seq_valid = 1'b0;

  // Item length from its first word
  function automatic logic [4:0] item_length(word_t w);
    if (w[35:34] == KIND_CAND) return 5'd1 + 5'(hdr_seeds(w)) + 5'(hdr_hits(w));
    return 5'd1;
  endfunction

  // Unpacked words, one stage ahead of the item bookkeeping
  word_t       unpacked;
  logic        unpacked_valid;

  always_ff @(posedge clk) begin
    logic [7:0] count;

    unpacked_valid <= 1'b0;
    wr_commit <= 1'b0;
    wr_rollback <= 1'b0;
    frame_good <= 1'b0;
    frame_bad <= 1'b0;
    frame_dropped <= 1'b0;
    frame_start <= 1'b0;
    seq_gap_valid <= 1'b0;

    if (st_valid) begin
      case (state)
        P_IDLE: begin
          if (is_start) begin
            state <= P_HEADER;
            crc <= 32'hFFFFFFFF;
            frame_start <= 1'b1;
          end
        end

        P_HEADER: begin
          count = st_data[31:24];
          crc <= crc_next;
          seq <= st_data[23:8];
          words_left <= count;
          symbols_left <= 8'(((16'(count) << 5) + (16'(count) << 2) + 16'd31) >> 5);
          unpack_buf <= '0;
          unpack_count <= '0;
          bad <= 1'b0;
          dropping <= (10'(count) > wr_free);
          if (any_k || any_err || count > 8'(FRAME_MAX_WORDS)) begin
            frame_bad <= 1'b1;
            state <= P_IDLE;
          end else begin
            if (count == 0) state <= P_CRC;
            else            state <= P_PAYLOAD;
          end
        end

        P_PAYLOAD: begin
          crc <= crc_next;
          if (any_k || any_err) bad <= 1'b1;
          symbols_left <= symbols_left - 1'b1;
          if (symbols_left == 8'd1) state <= P_CRC;

          if (unpack_count >= 6'd4 && words_left != 0) begin
            unpacked <= unpack_join[35:0];
            unpacked_valid <= 1'b1;
            words_left <= words_left - 1'b1;
            unpack_buf <= unpack_join >> 36;
            unpack_count <= unpack_count - 6'd4;
          end else begin
            unpack_buf <= unpack_join;
            unpack_count <= unpack_count + 6'd32;
          end
        end

        P_CRC: begin
          if (any_k || any_err || st_data != ~crc) bad <= 1'b1;
          state <= P_TERM;
        end

        default: begin
          state <= P_IDLE;
          if (!is_term || bad || item_left != 0) begin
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
            seq_gap_valid <= last_seq_valid && (seq != last_seq + 1'b1);
          end
        end
      endcase

      // A filler or start symbol inside a frame ends it
      if (state != P_IDLE && state != P_HEADER && (is_filler || is_start)) begin
        frame_bad <= 1'b1;
        wr_rollback <= 1'b1;
        if (is_start) state <= P_HEADER;
        else          state <= P_IDLE;
        if (is_start) begin
          crc <= 32'hFFFFFFFF;
          frame_start <= 1'b1;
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
      seq_gap_valid <= 1'b0;
    end
  end

  // Item bookkeeping and the link number
  always_ff @(posedge clk) begin
    word_t word;

    wr_en <= 1'b0;
    if (unpacked_valid) begin
      word = unpacked;
      if (item_left == 0) begin
        if (word[35:34] == KIND_CAND || word[35:34] == KIND_EOE) word[17:16] = 2'(LINK);
        item_left <= item_length(word) - 1'b1;
      end else begin
        item_left <= item_left - 1'b1;
      end
      wr_data <= word;
      wr_en <= !dropping && !wr_rollback;
    end
    if (st_valid && state == P_HEADER) item_left <= '0;
    if (rst) wr_en <= 1'b0;
  end

endmodule
