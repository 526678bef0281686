// Transmit MAC: ARP replies, register replies and spy packets, one frame at a time.
// A frame is picked in that order of priority, and its 42 header bytes are built while
// the preamble goes out. The payload then streams from the reply buffer, or from one spy
// FIFO whose word count was fixed at the start, so the lengths in the headers are exact.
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
  logic [15:0] ip_id;
  logic [2:0]  source;
  logic [8:0]  spy_words;
  logic [15:0] spy_first;
  logic [31:0] spy_seq;
  logic [10:0] pos;
  logic [10:0] frame_bytes;
  logic [31:0] crc;
  logic [335:0] header;
  logic [95:0]  spy_header;

  // Stream position of every spy source. These follow the FIFOs, which are never
  // cleared, so they are not cleared by a reset either.
  logic [SPY_SOURCES-1:0][31:0] seq = '0;
  logic [SPY_SOURCES-1:0][4:0]  item_left = '0;
  logic [2:0]  turn = '0;

  // Spy choice, in two registered steps. Counts only grow while the transmitter is idle,
  // so a choice made two cycles early is still safe to send.
  logic       spy_ready;
  logic [2:0] spy_pick;
  logic [8:0] spy_take;

  logic [SPY_SOURCES-1:0]      spy_waiting;
  logic [SPY_SOURCES-1:0][8:0] spy_count;

  always_ff @(posedge clk) begin
    logic [3:0] s;
    for (int k = 0; k < SPY_SOURCES; k++) begin
      spy_waiting[k] <= spy_avail[k] != 0;
      spy_count[k]   <= spy_avail[k] > 10'(SPY_MAX_WORDS) ? 9'(SPY_MAX_WORDS) : 9'(spy_avail[k]);
    end

    spy_ready <= 1'b0;
    for (int k = SPY_SOURCES - 1; k >= 0; k--) begin
      s = 4'(turn) + 4'(k);
      if (s >= 4'(SPY_SOURCES))
        s = s - 4'(SPY_SOURCES);
      if (spy_waiting[s[2:0]]) begin
        spy_ready <= spy_dest_valid;
        spy_pick  <= s[2:0];
        spy_take  <= spy_count[s[2:0]];
      end
    end
  end

  // IP header checksum, a pipeline that settles during the preamble
  logic [15:0] total_length;
  logic [17:0] ip_part [3];
  logic [19:0] ip_sum;
  logic [16:0] ip_fold;
  logic [15:0] ip_check;

  assign total_length = 16'd28 + 16'(payload_length);

  always_ff @(posedge clk) begin
    ip_part[0] <= 18'h4500 + 18'(total_length) + 18'(ip_id);
    ip_part[1] <= 18'h8011 + 18'(ip_addr[31:16]) + 18'(ip_addr[15:0]);
    ip_part[2] <= 18'(dst_ip[31:16]) + 18'(dst_ip[15:0]);
    ip_sum     <= 20'(ip_part[0]) + 20'(ip_part[1]) + 20'(ip_part[2]);
    ip_fold    <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
    ip_check   <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
  end

  always_comb begin
    if (job == JOB_ARP)
      header = {dst_mac, MAC_ADDR, 16'h0806,
                16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                MAC_ADDR, ip_addr, dst_mac, dst_ip};
    else
      header = {dst_mac, MAC_ADDR, 16'h0800,
                8'h45, 8'h00, total_length, ip_id, 16'h4000, 8'd64, 8'd17, ip_check,
                ip_addr, dst_ip,
                src_port, dst_port, 16'd8 + 16'(payload_length), 16'h0000};
    spy_header = {SPY_MAGIC, 5'd0, source, 8'd0, spy_seq, spy_first, 7'd0, spy_words};
  end

  // Byte n of a big-endian vector, as an AND-OR over constant slices rather than a shifter
  function automatic logic [7:0] pick_byte(logic [335:0] v, logic [5:0] n);
    logic [7:0] b;
    b = '0;
    for (int i = 0; i < 42; i++)
      b |= v[8*(41 - i) +: 8] & {8{n == 6'(i)}};
    return b;
  endfunction

  // spy payload: twelve header bytes, then five bytes a word, high nibble first
  logic [2:0]  word_byte;
  word_t       word_now;
  word_t       word_held;
  logic [7:0]  spy_byte;

  // The FIFO outputs come straight from block RAM, so the selected word is registered
  // before use. A pop reaches it two cycles later, well inside the five bytes of a word.
  always_ff @(posedge clk)
    word_now <= spy_word[source];

  always_comb begin
    if (pos < 11'd12)
      spy_byte = pick_byte({spy_header, 240'd0}, pos[5:0]);
    else if (word_byte == 3'd0)
      spy_byte = {4'd0, word_now[35:32]};
    else
      spy_byte = word_held[8*(4 - int'(word_byte)) +: 8];
  end

  function automatic logic [4:0] item_length(logic [2:0] src, word_t w);
    if (src == 3'd4)
      return w[35:34] == REC_TRACK ? 5'd4 : (w[35:34] == REC_FLAGGED || w[35:34] == REC_TRAILER ? 5'd2 : 5'd1);
    else
      return w[35:34] == KIND_CAND ? 5'd1 + 5'(hdr_seeds(w)) + 5'(hdr_hits(w)) : 5'd1;
  endfunction

  // byte out
  logic [7:0] out_byte;
  logic       crc_on;

  always_comb begin
    out_byte = 8'h00;
    crc_on   = 1'b0;
    case (state)
      T_PREAMBLE: out_byte = pos == 11'd7 ? 8'hD5 : 8'h55;
      T_HEADER: begin
        out_byte = pick_byte(header, pos[5:0]);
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

  // the reply buffer answers two cycles after its address
  always_comb
    if (state == T_PAYLOAD)
      reply_addr = pos + 11'd2;
    else if (state == T_HEADER && pos == 11'd41)
      reply_addr = 11'd1;
    else
      reply_addr = 11'd0;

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

    if (rst) begin
      state <= T_IDLE;
      ip_id <= '0;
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
            spy_seq        <= seq[spy_pick];
            spy_first      <= 16'(item_left[spy_pick]);
            turn           <= spy_pick == 3'(SPY_SOURCES - 1) ? 3'd0 : spy_pick + 1'b1;
            state          <= T_PREAMBLE;
          end
        end

        T_PREAMBLE:
          if (pos == 11'd7) begin
            pos   <= '0;
            state <= T_HEADER;
            if (job == JOB_SPY && 16'(spy_words) <= spy_first)
              spy_first <= 16'hFFFF;
          end

        T_HEADER:
          if (pos == 11'd41) begin
            pos       <= '0;
            word_byte <= '0;
            if (job != JOB_ARP && payload_length != 0)
              state <= T_PAYLOAD;
            else if (frame_bytes >= 11'(MIN_FRAME - 1))
              state <= T_FCS;
            else
              state <= T_PAD;
          end

        T_PAYLOAD: begin
          if (job == JOB_SPY && pos >= 11'd12) begin
            word_byte <= word_byte == 3'd4 ? 3'd0 : word_byte + 1'b1;
            if (word_byte == 3'd0) begin
              word_held <= word_now;
              spy_pop[source] <= 1'b1;
              for (int k = 0; k < SPY_SOURCES; k++)
                if (3'(k) == source) begin
                  seq[k]       <= seq[k] + 1'b1;
                  item_left[k] <= item_left[k] == 0 ? item_length(source, word_now) - 1'b1
                                                    : item_left[k] - 1'b1;
                end
            end
          end
          if (pos == payload_length - 1'b1) begin
            pos <= '0;
            if (frame_bytes >= 11'(MIN_FRAME - 1))
              state <= T_FCS;
            else
              state <= T_PAD;
          end
        end

        T_PAD:
          if (frame_bytes >= 11'(MIN_FRAME - 1)) begin
            pos   <= '0;
            state <= T_FCS;
          end

        T_FCS:
          if (pos == 11'd3) begin
            pos   <= '0;
            state <= T_GAP;
          end

        T_GAP:
          if (pos == 11'd11) begin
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
