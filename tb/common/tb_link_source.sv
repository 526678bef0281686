// Bit-level link source: framer, 8b/10b, four lanes and a forwarded clock with drift
//
// Words are queued as whole units (a candidate or an end-of-event word) and
// framed as the specification's Link frames section describes, or symbol
// times are queued directly when the framer is off. Every bit is driven on
// the pins at 600 Mb/s against a forwarded clock whose period wanders
// around its nominal value, and each lane has its own skew.
`timescale 1ns/1fs
module tb_link_source import tb_pkg::*; #(
  parameter int LINK = 0
) (
  output logic       clk_out,
  output logic [3:0] data_out,
  input  logic       throttle
);

  // Clock and lane settings
  real half_ns        = 1.0e3 / 600.0;
  real ppm_offset     = 0.0;
  real ppm_amplitude  = 0.0;
  real drift_period   = 100.0e3;
  real data_phase     = 0.5;
  real lane_skew [4]  = '{0.0, 0.0, 0.0, 0.0};
  bit  clock_stopped  = 0;

  // Framer settings
  bit  use_framer      = 1;
  bit  honour_throttle = 1;
  int  max_frame_words = 200;
  int  empty_period    = 200;
  int  min_idles       = 4;
  int  corrupt_frames  = 0;     // next non-empty frames sent with a bad CRC
  int  garbage_symbols = 0;     // symbol times of random bits, for lock loss
  int  slip_lane       = -1;    // lane that drops one bit, for comma loss

  // Unit queue; a tag names the unit that ends with that word
  logic [35:0] word_q [$];
  int          word_tag [$];
  int          unit_words [$];

  // Symbol queue
  symtime_t    sym_q [$];
  int          sym_tag [$];

  // Symbol times already encoded elsewhere, lane n's code at bits 10n+9..10n
  // with bit a lowest; these go out ahead of the framer
  logic [39:0] code_q [$];

  // Unit log, by tag
  realtime     unit_end_time [int];
  int          unit_frame [int];
  bit          unit_corrupt [int];

  // Statistics
  int  frames_sent = 0;
  int  data_frames_sent = 0;
  int  frames_throttled = 0;
  logic [15:0] seq = 16'h0;
  int  idle_run = 8;
  int  since_start = 0;

  task automatic push_unit(input logic [35:0] words [$], input int tag);
    for (int i = 0; i < words.size(); i++) begin
      word_q.push_back(words[i]);
      word_tag.push_back(i == words.size() - 1 ? tag : -1);
    end
    unit_words.push_back(words.size());
  endtask

  task automatic push_symbol(input symtime_t s, input int tag);
    sym_q.push_back(s);
    sym_tag.push_back(tag);
  endtask

  function automatic int words_queued();
    return word_q.size();
  endfunction

  // Drifting clock
  function automatic real half_now();
    real ppm;
    ppm = ppm_offset;
    if (ppm_amplitude != 0.0)
      ppm += ppm_amplitude * $sin(6.283185307179586 * $realtime / drift_period);
    return half_ns * (1.0 + 1.0e-6 * ppm);
  endfunction

  initial begin
    clk_out = 1'b0;
    forever begin
      #(half_now());
      if (!clock_stopped) clk_out = ~clk_out;
    end
  end

  // Framer
  task automatic push_ctrl(input logic [7:0] s);
    push_symbol(ctrl_symtime(s), -1);
    if (s == SYM_I) idle_run++;
    else            idle_run = 0;
    since_start++;
  endtask

  task automatic send_frame(input bit with_data);
    int n_words = 0;
    int n_units = 0;
    int used = 0;
    logic [35:0] words [$];
    int tags [$];
    logic [31:0] hdr, crc, sym;
    int n_sym, bit_pos, last_bit;
    bit bad;

    // Whole units up to the frame limit
    if (with_data) begin
      while (n_units < unit_words.size() && used + unit_words[n_units] <= max_frame_words) begin
        used += unit_words[n_units];
        n_units++;
      end
      if (n_units == 0 && unit_words.size() > 0) begin
        $display("[%0t] link source %0d: unit of %0d words exceeds the frame limit", $realtime, LINK,
                 unit_words[0]);
        n_units = 1;
        used = unit_words[0];
      end
      for (int u = 0; u < n_units; u++) void'(unit_words.pop_front());
      for (int i = 0; i < used; i++) begin
        words.push_back(word_q.pop_front());
        tags.push_back(word_tag.pop_front());
      end
      n_words = used;
    end
    bad = (n_words > 0 && corrupt_frames > 0);
    if (bad) corrupt_frames--;

    // Preamble
    while (idle_run < min_idles) push_ctrl(SYM_I);
    push_ctrl(SYM_A);
    push_ctrl(SYM_S);
    since_start = 0;

    // Header
    hdr = {8'(n_words), seq, 6'b0, 2'(LINK)};
    crc = 32'hffffffff;
    crc = crc32_symtime(crc, hdr);
    push_symbol(data_symtime(hdr), -1);
    since_start++;

    // Payload, bit 36i+j of the stream is bit j of word i
    n_sym = payload_symtimes(n_words);
    for (int s = 0; s < n_sym; s++) begin
      int tag = -1;
      for (int b = 0; b < 32; b++) begin
        bit_pos = 32 * s + b;
        sym[b] = (bit_pos < 36 * n_words) ? words[bit_pos / 36][bit_pos % 36] : 1'b0;
      end
      for (int i = 0; i < n_words; i++) begin
        last_bit = 36 * i + 35;
        if (tags[i] >= 0 && last_bit / 32 == s) begin
          tag = tags[i];
          unit_frame[tags[i]] = int'(seq);
          unit_corrupt[tags[i]] = bad;
        end
      end
      crc = crc32_symtime(crc, sym);
      push_symbol(data_symtime(sym), tag);
      since_start++;
    end

    // CRC and end
    crc = ~crc;
    if (bad) crc[0] = ~crc[0];
    push_symbol(data_symtime(crc), -1);
    since_start++;
    push_ctrl(SYM_T);
    seq++;
    frames_sent++;
    if (n_words > 0) data_frames_sent++;
  endtask

  task automatic fill();
    bit stopped;
    stopped = honour_throttle && throttle;
    if (unit_words.size() > 0 && !stopped) begin
      send_frame(1'b1);
    end else if (since_start + min_idles + 1 >= empty_period) begin
      if (stopped && unit_words.size() > 0) frames_throttled++;
      send_frame(1'b0);
    end else begin
      push_ctrl(SYM_I);
    end
  endtask

  // Serializer, one bit per clock edge on every lane
  bit       rd [4] = '{0, 0, 0, 0};
  bit       lane_bits [4][$];
  int       bit_tag [$];
  symtime_t cur;
  int       cur_tag;
  logic [9:0] code;
  bit       disparity;

  task automatic encode_next();
    if (code_q.size() > 0) begin
      logic [39:0] codes = code_q.pop_front();
      for (int l = 0; l < 4; l++)
        for (int b = 0; b < 10; b++) lane_bits[l].push_back(codes[10*l + b]);
      for (int b = 0; b < 10; b++) bit_tag.push_back(-1);
      return;
    end
    if (sym_q.size() == 0) begin
      if (use_framer) fill();
      else            push_symbol(ctrl_symtime(SYM_I), -1);
    end
    cur = sym_q.pop_front();
    cur_tag = sym_tag.pop_front();
    for (int l = 0; l < 4; l++) begin
      disparity = rd[l];
      code = enc8b10b(cur[8*l +: 8], cur[32 + l], disparity);
      rd[l] = disparity;
      if (garbage_symbols > 0) code = 10'($urandom);
      for (int b = 0; b < 10; b++) lane_bits[l].push_back(code[b]);
    end
    for (int b = 0; b < 10; b++) bit_tag.push_back(b == 9 ? cur_tag : -1);
    if (garbage_symbols > 0) garbage_symbols--;
  endtask

  logic lane0 = 1'b0, lane1 = 1'b0, lane2 = 1'b0, lane3 = 1'b0;
  assign data_out = {lane3, lane2, lane1, lane0};

  initial begin
    int tag;
    forever begin
      @(clk_out);
      while (lane_bits[0].size() == 0 || lane_bits[1].size() == 0 ||
             lane_bits[2].size() == 0 || lane_bits[3].size() == 0)
        encode_next();

      // A slipped lane repeats one bit and stays a bit behind the others.
      if (slip_lane >= 0) begin
        lane_bits[slip_lane].push_front(lane_bits[slip_lane][0]);
        slip_lane = -1;
      end

      // An intra-assignment delay holds the whole process under Verilator, so each
      // lane's delayed bit goes out from its own forked process instead.
      fork
        automatic logic b0 = lane_bits[0].pop_front();
        automatic logic b1 = lane_bits[1].pop_front();
        automatic logic b2 = lane_bits[2].pop_front();
        automatic logic b3 = lane_bits[3].pop_front();
        automatic real  base = data_phase * half_ns;
        begin #(base + lane_skew[0]) lane0 = b0; end
        begin #(base + lane_skew[1]) lane1 = b1; end
        begin #(base + lane_skew[2]) lane2 = b2; end
        begin #(base + lane_skew[3]) lane3 = b3; end
      join_none
      tag = bit_tag.pop_front();
      if (tag >= 0) unit_end_time[tag] = $realtime;
    end
  end

endmodule
