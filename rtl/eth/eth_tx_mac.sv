// Transmit MAC: ARP replies, register replies and spy packets, one frame at a time.
// A frame is picked in that order of priority. Each of its 42 header bytes is looked up three
// cycles ahead as a constant or as one of 26 field bytes. The payload then streams from the
// reply buffer, or from one spy FIFO whose word count was fixed at the start, so the lengths
// in the headers are exact.
module eth_tx_mac import trkfit_pkg::*; #(
  parameter logic [47:0] MAC_ADDR = 48'h02_00_00_00_00_01,
  parameter logic [15:0] REG_PORT = 16'h7A00,
  parameter logic [15:0] SPY_PORT = 16'h7A01,
  parameter int          SPY_SOURCES = 5,
  parameter int          SPY_MAX_WORDS = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] ip_addr,

  output logic [7:0]  txd,
  output logic        tx_en,
  output logic        tx_er,

  // ARP reply
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_done,

  // register reply, UDP payload in the reply buffer
  input  logic        reply_valid,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [10:0] reply_length,
  output logic [10:0] reply_addr,
  input  logic [7:0]  reply_byte,
  output logic        reply_done,

  // spy FIFOs and the host that receives them
  input  logic        spy_dest_valid,
  input  logic [47:0] spy_mac,
  input  logic [31:0] spy_ip,
  input  logic [SPY_SOURCES-1:0][9:0]  spy_avail,
  input  logic [SPY_SOURCES-1:0][35:0] spy_word,
  output logic [SPY_SOURCES-1:0] spy_pop,

  output logic        frame_pulse,
  output logic        spy_pulse
);

  localparam logic [15:0] SPY_MAGIC = 16'h5453;
  localparam int MIN_FRAME = 60;     // without the FCS

  typedef enum logic [1:0] {JOB_ARP, JOB_REPLY, JOB_SPY} job_t;
  typedef enum logic [2:0] {T_IDLE, T_PREAMBLE, T_HEADER, T_PAYLOAD, T_PAD, T_FCS, T_GAP} state_t;

  state_t      state;
  job_t        job;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [10:0] payload_length;       // UDP payload bytes
  logic [10:0] payload_before_last;
  logic        payload_single;
  logic [15:0] ip_id;
  logic [2:0]  source;
  logic [8:0]  spy_words;
  logic [15:0] spy_first;
  logic        spy_no_first;     // no item starts in the datagram
  logic [31:0] spy_seq;
  logic [10:0] pos;
  logic        pos_end;          // pos is the last of its state
  logic [10:0] frame_bytes;
  logic        frame_long;       // at least the minimum frame, counting this cycle's byte
  logic [31:0] crc;
  logic [95:0]  spy_header;

  // Stream position of every spy source and the words left in its current item, in LUT RAM
  // read at the source being sent. These follow the FIFOs, which are never cleared, so they
  // are not cleared by a reset either.
  logic [36:0] position [8];

  initial
    for (int k = 0; k < 8; k++)
      position[k] = '0;

  logic [31:0] seq_now;
  logic [4:0]  item_now;

  assign {item_now, seq_now} = position[source];

  logic [2:0]  turn = '0;

  // Spy choice in three registered steps: waiting sources, the next one in turn, and its word
  // count, capped at a datagram. The counts are the FIFOs' own registers. They only grow while
  // the transmitter is idle, so a count taken a few cycles early is still safe to send.
  logic [SPY_SOURCES-1:0]      spy_waiting;
  logic       pick_ready;
  logic [2:0] pick;
  logic       spy_ready;
  logic [2:0] spy_pick;
  logic [8:0] spy_take;

  always_ff @(posedge clk) begin
    logic found;
    for (int k = 0; k < SPY_SOURCES; k++)
      spy_waiting[k] <= spy_avail[k] != 0;

    found = 1'b0;
    for (int k = 0; k < SPY_SOURCES; k++)
      if (!found && spy_waiting[k] && 3'(k) >= turn) begin
        pick  <= 3'(k);
        found = 1'b1;
      end
    for (int k = 0; k < SPY_SOURCES; k++)
      if (!found && spy_waiting[k]) begin
        pick  <= 3'(k);
        found = 1'b1;
      end
    pick_ready <= found && spy_dest_valid;

    spy_ready <= pick_ready;
    spy_pick  <= pick;
    spy_take  <= spy_avail[pick] > 10'(SPY_MAX_WORDS) ? 9'(SPY_MAX_WORDS) : 9'(spy_avail[pick]);
  end

  // Lengths and the IP header checksum. The checksum takes one term a cycle during the
  // preamble, starting from 0xC52D, the sum of 0x4500, 0x8011 and the 28 header bytes in the
  // total length, and its fold and complement settle before the header reaches them.
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [19:0] ip_sum;
  logic [16:0] ip_fold;
  logic [15:0] ip_check;

  // A term is registered in its preamble cycle and added in the next, so the adder starts
  // at flops.
  logic [15:0] sum_term;
  logic        sum_first;
  logic        sum_on;

  always_ff @(posedge clk) begin
    case (pos[2:0])
      3'd0:    sum_term <= 16'(payload_length);
      3'd1:    sum_term <= ip_id;
      3'd2:    sum_term <= ip_addr[31:16];
      3'd3:    sum_term <= ip_addr[15:0];
      3'd4:    sum_term <= dst_ip[31:16];
      3'd5:    sum_term <= dst_ip[15:0];
      default: sum_term <= '0;
    endcase
    sum_first <= pos[2:0] == 3'd0;
    sum_on    <= state == T_PREAMBLE;

    total_length <= 16'd28 + 16'(payload_length);
    udp_length   <= 16'd8 + 16'(payload_length);
    if (sum_on)
      ip_sum <= (sum_first ? 20'h0C52D : ip_sum) + 20'(sum_term);
    ip_fold    <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
    ip_check   <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
  end

  assign spy_header = {SPY_MAGIC, 5'd0, source, 8'd0, spy_seq, spy_first, 7'd0, spy_words};

  // Byte n of a big-endian vector, as an AND-OR over constant slices rather than a shifter
  function automatic logic [7:0] pick_byte(logic [95:0] v, logic [3:0] n);
    logic [7:0] b;
    b = '0;
    for (int i = 0; i < 12; i++)
      b |= v[8*(11 - i) +: 8] & {8{n == 4'(i)}};
    return b;
  endfunction

  // Header bytes. Every byte is either a constant or one of the field bytes below.
  logic [7:0] field [26];

  always_comb begin
    for (int i = 0; i < 6; i++)
      field[i] = dst_mac[8*(5 - i) +: 8];
    for (int i = 0; i < 4; i++) begin
      field[6 + i]  = ip_addr[8*(3 - i) +: 8];
      field[10 + i] = dst_ip[8*(3 - i) +: 8];
    end
    {field[14], field[15]} = total_length;
    {field[16], field[17]} = ip_id;
    {field[18], field[19]} = ip_check;
    {field[20], field[21]} = src_port;
    {field[22], field[23]} = dst_port;
    {field[24], field[25]} = udp_length;
  end

  localparam logic [4:0] F_DST_MAC = 5'd0;
  localparam logic [4:0] F_IP      = 5'd6;
  localparam logic [4:0] F_DST_IP  = 5'd10;
  localparam logic [4:0] F_TOTAL   = 5'd14;
  localparam logic [4:0] F_ID      = 5'd16;
  localparam logic [4:0] F_CHECK   = 5'd18;
  localparam logic [4:0] F_PORTS   = 5'd20;

  // {1, field index} or {0, constant}, one flat case so that it maps to a small ROM
  function automatic logic [8:0] header_select(logic arp, logic [5:0] n);
    logic [8:0] c;
    case (n)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:
        c = {4'b1000, F_DST_MAC + 5'(n)};
      6'd6:  c = {1'b0, MAC_ADDR[47:40]};
      6'd7:  c = {1'b0, MAC_ADDR[39:32]};
      6'd8:  c = {1'b0, MAC_ADDR[31:24]};
      6'd9:  c = {1'b0, MAC_ADDR[23:16]};
      6'd10: c = {1'b0, MAC_ADDR[15:8]};
      6'd11: c = {1'b0, MAC_ADDR[7:0]};
      6'd12: c = 9'h008;
      6'd13: c = arp ? 9'h006 : 9'h000;
      6'd14: c = arp ? 9'h000 : 9'h045;
      6'd15: c = arp ? 9'h001 : 9'h000;
      6'd16: c = arp ? 9'h008 : {4'b1000, F_TOTAL};
      6'd17: c = arp ? 9'h000 : {4'b1000, F_TOTAL + 5'd1};
      6'd18: c = arp ? 9'h006 : {4'b1000, F_ID};
      6'd19: c = arp ? 9'h004 : {4'b1000, F_ID + 5'd1};
      6'd20: c = arp ? 9'h000 : 9'h040;
      6'd21: c = arp ? 9'h002 : 9'h000;
      6'd22: c = arp ? {1'b0, MAC_ADDR[47:40]} : 9'h040;
      6'd23: c = arp ? {1'b0, MAC_ADDR[39:32]} : 9'h011;
      6'd24: c = arp ? {1'b0, MAC_ADDR[31:24]} : {4'b1000, F_CHECK};
      6'd25: c = arp ? {1'b0, MAC_ADDR[23:16]} : {4'b1000, F_CHECK + 5'd1};
      6'd26: c = arp ? {1'b0, MAC_ADDR[15:8]}  : {4'b1000, F_IP};
      6'd27: c = arp ? {1'b0, MAC_ADDR[7:0]}   : {4'b1000, F_IP + 5'd1};
      6'd28, 6'd29:
        c = arp ? {4'b1000, F_IP + 5'(n - 6'd28)} : {4'b1000, F_IP + 5'(n - 6'd26)};
      6'd30, 6'd31:
        c = arp ? {4'b1000, F_IP + 5'(n - 6'd28)} : {4'b1000, F_DST_IP + 5'(n - 6'd30)};
      6'd32, 6'd33:
        c = arp ? {4'b1000, F_DST_MAC + 5'(n - 6'd32)} : {4'b1000, F_DST_IP + 5'(n - 6'd30)};
      6'd34, 6'd35, 6'd36, 6'd37:
        c = arp ? {4'b1000, F_DST_MAC + 5'(n - 6'd32)} : {4'b1000, F_PORTS + 5'(n - 6'd34)};
      6'd38, 6'd39:
        c = arp ? {4'b1000, F_DST_IP + 5'(n - 6'd38)} : {4'b1000, F_PORTS + 5'(n - 6'd34)};
      6'd40, 6'd41:
        c = arp ? {4'b1000, F_DST_IP + 5'(n - 6'd38)} : 9'h000;
      default: c = 9'h000;
    endcase
    return c;
  endfunction

  // The choice, its one-hot form and the byte are registered in turn, so header_index runs
  // three bytes ahead of the header, from 0 in the third last preamble cycle. The one-hot
  // choice makes the byte an AND-OR of the field bytes rather than a 26-way multiplexer.
  logic [5:0]  header_index;
  logic [8:0]  header_next;
  logic [25:0] header_field;
  logic [7:0]  header_constant;
  logic [7:0]  header_byte;

  always_ff @(posedge clk) begin
    logic [7:0] b;

    if (state == T_HEADER || (state == T_PREAMBLE && pos[2:0] >= 3'd5))
      header_index <= header_index + 1'b1;
    else
      header_index <= '0;
    header_next <= header_select(job == JOB_ARP, header_index);

    for (int i = 0; i < 26; i++)
      header_field[i] <= header_next[8] && header_next[4:0] == 5'(i);
    header_constant <= header_next[8] ? 8'd0 : header_next[7:0];

    b = header_constant;
    for (int i = 0; i < 26; i++)
      b |= field[i] & {8{header_field[i]}};
    header_byte <= b;
  end


  // words that follow the first word of an item
  function automatic logic [4:0] item_rest(logic [2:0] src, word_t w);
    if (src == 3'd4)
      return w[35:34] == REC_TRACK ? 5'd3 : (w[35:34] == REC_FLAGGED || w[35:34] == REC_TRAILER ? 5'd1 : 5'd0);
    else
      return w[35:34] == KIND_CAND ? 5'(hdr_seeds(w)) + 5'(hdr_hits(w)) : 5'd0;
  endfunction

  // spy payload: twelve header bytes, then five bytes a word, high nibble first
  logic [2:0]  word_byte;
  word_t       word_now;
  logic [31:0] word_held;
  logic [7:0]  spy_byte;

  // The FIFO outputs come straight from block RAM, so each is registered before the source
  // mux and again after it. Only the source being sent is kept in its register, which makes
  // the mux an OR. A pop reaches word_now four cycles later and word_rest five,
  // just in time for the next word.
  logic [SPY_SOURCES-1:0][35:0] word_raw;

  logic [4:0] word_rest;

  always_ff @(posedge clk) begin
    logic [35:0] merged;
    merged = '0;
    for (int k = 0; k < SPY_SOURCES; k++) begin
      word_raw[k] <= (source == 3'(k)) ? spy_word[k] : '0;
      merged |= word_raw[k];
    end
    word_now  <= merged;
    word_rest <= item_rest(source, word_now);
  end

  // in_words is set from the thirteenth payload byte on, and word_start on the first byte of
  // each word, both registered a cycle ahead. Until in_words is set pos is below 12, so its
  // low four bits are enough.
  logic in_words;
  logic word_start;

  // The datagram header's bytes are picked a cycle ahead, by a counter of their own that
  // runs one byte ahead of the payload position, so no adder or compare lies in front of
  // the output byte
  logic [3:0] spy_index;
  logic [7:0] spy_head_byte;

  always_ff @(posedge clk) begin
    if (state == T_PAYLOAD)
      spy_index <= spy_index + 1'b1;
    else
      spy_index <= 4'(state == T_HEADER && pos_end);
    spy_head_byte <= pick_byte(spy_header, spy_index);
  end

  always_comb begin
    if (!in_words)
      spy_byte = spy_head_byte;
    else if (word_start)
      spy_byte = {4'd0, word_now[35:32]};
    else
      spy_byte = word_held[31:24];
  end


  // byte out
  logic [7:0] out_byte;
  logic       crc_on;

  always_comb begin
    out_byte = 8'h00;
    crc_on   = 1'b0;
    case (state)
      T_PREAMBLE: out_byte = pos_end ? 8'hD5 : 8'h55;
      T_HEADER: begin
        out_byte = header_byte;
        crc_on   = 1'b1;
      end
      T_PAYLOAD: begin
        out_byte = job == JOB_SPY ? spy_byte : reply_byte;
        crc_on   = 1'b1;
      end
      T_PAD:  crc_on = 1'b1;
      default: ;
    endcase
  end

  // The reply buffer answers two cycles after its address, so the address runs two bytes
  // ahead of the payload. It is registered to keep the buffer's address off the counters.
  always_ff @(posedge clk)
    if (state == T_HEADER && pos[5:0] == 6'd40)
      reply_addr <= 11'd1;
    else if (state == T_HEADER && pos_end)
      reply_addr <= 11'd2;
    else if (state == T_PAYLOAD)
      reply_addr <= reply_addr + 1'b1;
    else
      reply_addr <= '0;

  // Output in two stages: the byte and its kind are registered first, then the CRC is
  // taken and the FCS inserted, which keeps block RAM outputs away from the CRC logic.
  logic [7:0] stage_byte;
  logic       stage_en = 1'b0;
  logic       stage_start;
  logic       stage_crc;
  logic       stage_fcs;
  logic [1:0] stage_index;

  always_ff @(posedge clk) begin
    stage_byte  <= out_byte;
    stage_en    <= state == T_PREAMBLE || state == T_HEADER || state == T_PAYLOAD ||
                   state == T_PAD || state == T_FCS;
    stage_start <= state == T_PREAMBLE;
    stage_crc   <= crc_on;
    stage_fcs   <= state == T_FCS;
    stage_index <= pos[1:0];

    if (stage_start)
      crc <= ctrl_crc_pkg::CRC32_INIT;
    else if (stage_crc)
      crc <= ctrl_crc_pkg::crc32_byte(crc, stage_byte);

    txd   <= stage_fcs ? ~crc[8*int'(stage_index) +: 8] : stage_byte;
    tx_en <= stage_en;
    tx_er <= 1'b0;
  end

  // frame sequence
  always_ff @(posedge clk) begin
    arp_done    <= 1'b0;
    reply_done  <= 1'b0;
    frame_pulse <= 1'b0;
    spy_pulse   <= 1'b0;
    spy_pop     <= '0;

    if (crc_on)
      frame_bytes <= frame_bytes + 1'b1;
    frame_long <= frame_bytes >= 11'(MIN_FRAME - 1) || (crc_on && frame_bytes == 11'(MIN_FRAME - 2));
    in_words   <= state == T_PAYLOAD && (in_words || pos[3:0] == 4'd11);
    word_start <= state == T_PAYLOAD && job == JOB_SPY && !pos_end &&
                  (in_words ? word_byte == 3'd4 : pos[3:0] == 4'd11);

    // The end of each state's count is found a cycle ahead. Only the payload needs the
    // whole of pos, because every other state ends below 64, and a payload of one byte
    // ends in its first cycle.
    case (state)
      T_PREAMBLE: pos_end <= pos[2:0] == 3'd6;
      T_HEADER:   pos_end <= pos[5:0] == 6'd40 || (pos_end && payload_single && job != JOB_ARP);
      T_PAYLOAD:  pos_end <= pos == payload_before_last;
      T_FCS:      pos_end <= pos[1:0] == 2'd2;
      T_GAP:      pos_end <= pos[3:0] == 4'd10;
      default:    pos_end <= 1'b0;
    endcase

    if (rst) begin
      state   <= T_IDLE;
      ip_id   <= '0;
      pos_end <= 1'b0;
    end else begin
      pos <= pos + 1'b1;
      case (state)
        T_IDLE: begin
          pos         <= '0;
          frame_bytes <= '0;
          // a job's valid falls one cycle after its done pulse
          if (arp_done || reply_done) begin
            state <= T_IDLE;
          end else if (arp_valid) begin
            job     <= JOB_ARP;
            dst_mac <= arp_mac;
            dst_ip  <= arp_ip;
            state   <= T_PREAMBLE;
          end else if (reply_valid) begin
            job            <= JOB_REPLY;
            dst_mac        <= reply_mac;
            dst_ip         <= reply_ip;
            src_port       <= REG_PORT;
            dst_port       <= reply_port;
            payload_length <= reply_length;
            state          <= T_PREAMBLE;
          end else if (spy_ready) begin
            job            <= JOB_SPY;
            dst_mac        <= spy_mac;
            dst_ip         <= spy_ip;
            src_port       <= SPY_PORT;
            dst_port       <= SPY_PORT;
            source         <= spy_pick;
            spy_words      <= spy_take;
            payload_length <= 11'd12 + {spy_take, 2'b00} + 11'(spy_take);
            turn           <= spy_pick == 3'(SPY_SOURCES - 1) ? 3'd0 : spy_pick + 1'b1;
            state          <= T_PREAMBLE;
          end
        end

        T_PREAMBLE: begin
          spy_seq      <= seq_now;
          spy_first    <= 16'(item_now);
          spy_no_first <= spy_words <= 9'(item_now);
          payload_before_last <= payload_length - 11'd2;
          payload_single      <= payload_length == 11'd1;
          if (pos_end) begin
            pos   <= '0;
            state <= T_HEADER;
            if (job == JOB_SPY && spy_no_first)
              spy_first <= 16'hFFFF;
          end
        end

        T_HEADER:
          if (pos_end) begin
            pos       <= '0;
            word_byte <= '0;
            if (job != JOB_ARP && payload_length != 0)
              state <= T_PAYLOAD;
            else if (frame_long)
              state <= T_FCS;
            else
              state <= T_PAD;
          end

        T_PAYLOAD: begin
          if (job == JOB_SPY && in_words) begin
            word_byte <= word_byte == 3'd4 ? 3'd0 : word_byte + 1'b1;
            word_held <= {word_held[23:0], 8'd0};
          end
          if (word_start) begin
            word_held        <= word_now[31:0];
            spy_pop[source]  <= 1'b1;
            position[source] <= {item_now == 0 ? word_rest : item_now - 1'b1, seq_now + 1'b1};
          end
          if (pos_end) begin
            pos <= '0;
            if (frame_long)
              state <= T_FCS;
            else
              state <= T_PAD;
          end
        end

        T_PAD:
          if (frame_long) begin
            pos   <= '0;
            state <= T_FCS;
          end

        T_FCS:
          if (pos_end) begin
            pos   <= '0;
            state <= T_GAP;
          end

        T_GAP:
          if (pos_end) begin
            state       <= T_IDLE;
            frame_pulse <= 1'b1;
            if (job != JOB_ARP)
              ip_id <= ip_id + 1'b1;
            arp_done    <= job == JOB_ARP;
            reply_done  <= job == JOB_REPLY;
            spy_pulse   <= job == JOB_SPY;
          end

        default: state <= T_IDLE;
      endcase
    end
  end

endmodule
