// Bit-level link sink: lane capture, comma alignment, 8b/10b, deskew, frames, CRC
//
// Each lane is sampled half a bit away from where its own data changes,
// measured against the forwarded clock, so the sink works whether the
// clock is edge- or centre-aligned. Frames are checked against the
// specification's Link frames section and the words of good frames are
// queued with the time at which their frame ended at the pins.
`timescale 1ns/1fs
module tb_link_sink import tb_pkg::*; #(
  parameter string NAME = "sink"
) (
  input  logic       clk_in,
  input  logic [3:0] data_in
);

  // Words of good frames
  logic [35:0] word_q [$];
  realtime     word_time [$];
  event        frame_done;

  // Statistics
  int      frames_good = 0;
  int      frames_empty = 0;
  int      crc_errors = 0;
  int      format_errors = 0;
  int      code_errors = 0;
  int      disparity_errors = 0;
  int      realigns = 0;
  int      deskew_errors = 0;
  int      preamble_errors = 0;
  int      seq_gaps = 0;
  int      link_errors = 0;
  int      expect_link = 0;
  realtime max_frame_gap = 0.0;
  realtime first_frame_time = 0.0;
  realtime last_start_time = 0.0;
  bit      started = 0;
  bit      deskewed = 0;

  // Decode table: {valid, allowed with rd-, allowed with rd+, k, data}
  logic [11:0] dec_table [1024];

  initial begin
    bit rd;
    logic [9:0] c;
    for (int i = 0; i < 1024; i++) dec_table[i] = '0;
    for (int k = 0; k < 2; k++)
      for (int d = 0; d < 256; d++)
        for (int r = 0; r < 2; r++) begin
          rd = r[0];
          c = enc8b10b(8'(d), k[0], rd);
          if (c != 10'h3ff) begin
            dec_table[c][11] = 1'b1;
            dec_table[c][10 - r] = 1'b1;
            dec_table[c][8] = k[0];
            dec_table[c][7:0] = 8'(d);
          end
        end
  end

  // Bit recovery. Each clock edge yields one bit per lane, read from the
  // lane's recent history at the centre between its own transitions, so no
  // sampling event is scheduled against an edge.
  int      debug_lane = -1;
  bit      lane_rd [4] = '{0, 0, 0, 0};
  realtime last_edge = 0.0;
  realtime half_est = 1.0e3 / 600.0;

  always @(clk_in) begin
    if (last_edge > 0.0 && $realtime - last_edge < 4.0) half_est = $realtime - last_edge;
    last_edge = $realtime;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    realtime change_time [$];
    logic    change_value [$];
    realtime offset;
    realtime sample_time;
    logic    sample;
    logic [9:0] sr = '0;
    int  bit_count = 0;
    bit  aligned = 0;

    always @(data_in[l]) begin
      change_time.push_back($realtime);
      change_value.push_back(data_in[l]);
      if (change_time.size() > 16) begin
        void'(change_time.pop_front());
        void'(change_value.pop_front());
      end
    end

    always @(clk_in) begin
      if (change_time.size() == 0) begin
        sample = data_in[l];
      end else begin
        offset = $realtime - (change_time[$] + half_est / 2.0);
        while (offset >= half_est) offset -= half_est;
        while (offset < 0.0) offset += half_est;
        sample_time = $realtime - offset;
        sample = change_value[0];
        for (int i = 0; i < change_time.size(); i++)
          if (change_time[i] <= sample_time) sample = change_value[i];
      end
      shift_bit();
    end

    function automatic void shift_bit();
      sr = {sample, sr[9:1]};
      bit_count++;
      if (sr == 10'b0101111100 || sr == 10'b1010000011) begin
        if (aligned && bit_count != 10) realigns++;
        if (!aligned || bit_count != 10) lane_rd[l] = sr[0];
        aligned = 1;
        bit_count = 10;
      end
      if (aligned && bit_count == 10) begin
        bit_count = 0;
        lane_symbol(l, sr);
      end else if (bit_count >= 10) begin
        bit_count = 0;
      end
    endfunction
  end

  // Lane symbols: {code error, k, data}
  logic [9:0] lane_q [4][$];

  function automatic void lane_symbol(input int l, input logic [9:0] c);
    logic [11:0] e;
    bit err, rd;
    rd = lane_rd[l];
    e = dec_table[c];
    err = 0;
    if (!e[11]) begin
      err = 1;
      code_errors++;
    end else if ((rd && !e[9]) || (!rd && !e[10])) begin
      err = 1;
      disparity_errors++;
    end
    if (ones(c, 10) > 5) rd = 1;
    else if (ones(c, 10) < 5) rd = 0;
    lane_rd[l] = rd;
    lane_q[l].push_back({err, e[8], e[7:0]});
    if (debug_lane == l) $display("%s lane %0d %0t: %b err %0d k %0d %h", NAME, l, $realtime, c, err, e[8], e[7:0]);
    deskew();
  endfunction

  // Deskew on /A/, which every lane carries in the same symbol time
  function automatic bit is_align(input logic [9:0] s);
    return s == {2'b01, SYM_A};
  endfunction

  function automatic void deskew();
    logic [9:0] s [4];
    bit any_a, all_a;
    // An /A/ that waited more than eight symbol times for the other lanes
    // belongs to an earlier frame.
    if (!deskewed) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_q[l].size() > 8) void'(lane_q[l].pop_front());
        while (lane_q[l].size() > 0 && !is_align(lane_q[l][0])) void'(lane_q[l].pop_front());
      end
      if (lane_q[0].size() > 0 && lane_q[1].size() > 0 && lane_q[2].size() > 0 && lane_q[3].size() > 0) begin
        // the idles before this /A/ went by before the lanes lined up
        deskewed = 1;
        idles = 4;
      end else
        return;
    end
    while (lane_q[0].size() > 0 && lane_q[1].size() > 0 && lane_q[2].size() > 0 && lane_q[3].size() > 0) begin
      any_a = 0;
      all_a = 1;
      for (int l = 0; l < 4; l++) begin
        s[l] = lane_q[l].pop_front();
        any_a |= is_align(s[l]);
        all_a &= is_align(s[l]);
      end
      if (any_a && !all_a) begin
        deskew_errors++;
        deskewed = 0;
        for (int l = 0; l < 4; l++) lane_q[l].delete();
        frame_abort();
        return;
      end
      symbol_time({s[3][9], s[2][9], s[1][9], s[0][9]}, {s[3][8], s[2][8], s[1][8], s[0][8]},
                  {s[3][7:0], s[2][7:0], s[1][7:0], s[0][7:0]});
    end
  endfunction

  // Frame parser
  typedef enum int {F_IDLE, F_HEADER, F_PAYLOAD, F_CRC, F_END} fstate_t;
  fstate_t     fstate = F_IDLE;
  int          idles = 0;
  bit          align_seen = 0;
  int          n_words = 0;
  int          n_sym = 0;
  logic [31:0] payload [$];
  realtime     payload_time [$];
  logic [31:0] crc = '0;
  logic [31:0] got_crc = '0;
  logic [15:0] frame_seq = '0;
  logic [15:0] next_seq = '0;
  bit          seq_valid = 0;

  function automatic void frame_abort();
    if (fstate != F_IDLE) format_errors++;
    fstate = F_IDLE;
    idles = 0;
    align_seen = 0;
  endfunction

  function automatic void symbol_time(input logic [3:0] err, input logic [3:0] k, input logic [31:0] d);
    if (err != 0) begin
      frame_abort();
      return;
    end
    if (k != 0 && k != 4'hf) begin
      frame_abort();
      return;
    end
    case (fstate)
      F_IDLE: begin
        if (k == 4'hf && d == {4{SYM_I}}) begin
          idles++;
          align_seen = 0;
        end else if (k == 4'hf && d == {4{SYM_A}}) begin
          if (idles < 4) preamble_errors++;
          align_seen = 1;
          idles = 0;
        end else if (k == 4'hf && d == {4{SYM_S}}) begin
          if (!align_seen) preamble_errors++;
          align_seen = 0;
          frame_start();
          fstate = F_HEADER;
        end else begin
          format_errors++;
          idles = 0;
          align_seen = 0;
        end
      end
      F_HEADER: begin
        if (k != 0) begin
          frame_abort();
        end else begin
          crc = crc32_symtime(32'hffffffff, d);
          n_words = int'(d[31:24]);
          frame_seq = d[23:8];
          if (int'(d[1:0]) != expect_link || d[7:2] != 0) link_errors++;
          if (n_words > 200) begin
            frame_abort();
          end else begin
            n_sym = payload_symtimes(n_words);
            payload.delete();
            payload_time.delete();
            fstate = (n_sym == 0) ? F_CRC : F_PAYLOAD;
          end
        end
      end
      F_PAYLOAD: begin
        if (k != 0) begin
          frame_abort();
        end else begin
          crc = crc32_symtime(crc, d);
          payload.push_back(d);
          payload_time.push_back($realtime);
          if (payload.size() == n_sym) fstate = F_CRC;
        end
      end
      F_CRC: begin
        if (k != 0) begin
          frame_abort();
        end else begin
          got_crc = d;
          fstate = F_END;
        end
      end
      F_END: begin
        if (k == 4'hf && d == {4{SYM_T}}) frame_end();
        else frame_abort();
        fstate = F_IDLE;
        idles = 0;
      end
      default: fstate = F_IDLE;
    endcase
  endfunction

  function automatic void frame_start();
    realtime gap;
    if (started) begin
      gap = $realtime - last_start_time;
      if (gap > max_frame_gap) max_frame_gap = gap;
    end else begin
      first_frame_time = $realtime;
    end
    started = 1;
    last_start_time = $realtime;
  endfunction

  function automatic void frame_end();
    logic [35:0] w;
    int s;
    if (~crc != got_crc) begin
      crc_errors++;
      return;
    end
    if (seq_valid && frame_seq != next_seq) seq_gaps++;
    seq_valid = 1;
    next_seq = frame_seq + 16'd1;
    frames_good++;
    if (n_words == 0) frames_empty++;
    for (int i = 0; i < n_words; i++) begin
      for (int j = 0; j < 36; j++) begin
        s = 36 * i + j;
        w[j] = payload[s / 32][s % 32];
      end
      word_q.push_back(w);
      word_time.push_back($realtime);
    end
    for (int i = 36 * n_words; i < 32 * n_sym; i++)
      if (payload[i / 32][i % 32] != 1'b0) format_errors++;
    -> frame_done;
  endfunction

  // Arrival of word i of the frame just ended, timed by the payload symbol
  // time that holds its first bit
  function automatic realtime word_start(input int i);
    return payload_time[(36 * i) / 32];
  endfunction

  // Lock is lost when a stopped clock or a realignment is seen by the owner
  function automatic void relock();
    deskewed = 0;
    for (int l = 0; l < 4; l++) lane_q[l].delete();
    frame_abort();
  endfunction

endmodule
