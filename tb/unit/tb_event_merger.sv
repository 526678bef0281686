// Unit testbench of event_merger
`timescale 1ns/1ps
module tb_event_merger;
  import tb_pkg::*;
  import trkfit_pkg::*;

  `include "cases.svh"

  localparam int PORTS = N_ENGINES + 1;
  localparam int SCAN_DELAY = 700;     // a full scanner round and the close, in cycles
  localparam int EVENT_TRACKS = 256;   // track positions of one event

  typedef logic [143:0] record_t;      // {w0, w1, w2, w3}, w2 and w3 zero for two words
  typedef logic [5*72-1:0] message_t;  // beat b at bits 72(4-b)+71..72(4-b)

  string fault = "";

  logic clk = 1'b0;
  always #(1.0e3 / 90.0 / 2.0) clk = ~clk;
  logic    rst = 1'b1;
  tstamp_t now = '0;
  longint  cycle = 0;
  always @(posedge clk) begin
    now <= now + 1'b1;
    cycle <= cycle + 1;
  end

  // Device under test
  logic [N_LINKS-1:0] link_locked = '1;
  word_t   eoe_word  [N_LINKS];
  tstamp_t eoe_time  [N_LINKS];
  logic    eoe_valid [N_LINKS];
  logic    eoe_ready [N_LINKS];
  beat_t   res_data  [PORTS];
  logic    res_valid [PORTS];
  logic    res_last  [PORTS];
  logic    res_ready [PORTS];
  logic [4:0] share_frac = 5'd8;
  word_t   out_word;
  tstamp_t out_tstamp;
  logic    out_valid, out_end;
  logic    out_ready = 1'b1;
  logic    ghost_pulse, alone_pulse, drop_pulse, event_pulse;
  logic [10:0] store_used;

  event_merger dut (
    .clk, .rst, .now, .link_locked,
    .eoe_word, .eoe_time, .eoe_valid, .eoe_ready,
    .res_data, .res_valid, .res_last, .res_ready,
    .share_frac,
    .out_word, .out_tstamp, .out_valid, .out_end, .out_ready,
    .ghost_pulse, .alone_pulse, .drop_pulse, .event_pulse, .store_used
  );

  // End-of-event drivers, stamped when offered unless a word brings its own
  // arrival time from a queue that held it
  word_t eoe_store [int];              // key link * 65536 + sequence number
  tstamp_t eoe_stamp [int];
  int    eoe_queued [N_LINKS] = '{0, 0, 0, 0};
  int    eoe_taken [N_LINKS] = '{0, 0, 0, 0};
  bit    eoe_busy [N_LINKS] = '{0, 0, 0, 0};

  // Cycle of the last word and the last result taken for each event, by the
  // low 12 bits of its number
  longint input_cycle [int];

  function automatic void note_input(input int ev);
    input_cycle[ev & 12'hfff] = cycle;
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < N_LINKS; n++) begin
      if (eoe_valid[n] === 1'b1 && eoe_ready[n] === 1'b1) begin
        eoe_busy[n] = 0;
        note_input(int'(eoe_word[n][11:0]));
      end
      if (!eoe_busy[n] && eoe_taken[n] < eoe_queued[n]) begin
        int key;
        key = n * 65536 + eoe_taken[n];
        eoe_word[n] <= eoe_store[key];
        eoe_time[n] <= eoe_stamp.exists(key) ? eoe_stamp[key] : now + 1'b1;
        eoe_taken[n]++;
        eoe_busy[n] = 1;
      end
      eoe_valid[n] <= eoe_busy[n];
    end
  end

  // Result drivers. Messages are kept as beats in one store and each port
  // numbers the messages queued on it. Arrays of queues are avoided, because
  // push_back() on them can overwrite in Verilator 5.046.
  beat_t    beat_store [$];
  int       port_message [int];      // key port * 65536 + sequence number
  int       port_queued [PORTS];
  int       port_taken [PORTS];
  int       res_current [PORTS];
  int       res_beat [PORTS];
  bit       res_busy [PORTS];
  int       messages_taken = 0;
  int       message_count = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        res_busy[p] = 0;
      end else if (res_valid[p] === 1'b1 && res_ready[p] === 1'b1) begin
        res_beat[p]++;
        if (res_beat[p] == RESULT_BEATS) begin
          res_busy[p] = 0;
          messages_taken++;
          note_input(int'(beat_store[RESULT_BEATS * res_current[p]][47:36]));
        end
      end
      if (!res_busy[p] && port_taken[p] < port_queued[p]) begin
        res_current[p] = port_message[p * 65536 + port_taken[p]];
        port_taken[p]++;
        res_beat[p] = 0;
        res_busy[p] = 1;
        if (verbose > 1) $display("port %0d takes %0d: %h", p, res_current[p], beat_store[RESULT_BEATS * res_current[p]]);
      end
      res_valid[p] <= res_busy[p];
      res_data[p]  <= res_busy[p] ? beat_store[RESULT_BEATS * res_current[p] + res_beat[p]] : '0;
      res_last[p]  <= res_busy[p] && res_beat[p] == RESULT_BEATS - 1;
    end
  end

  function automatic void send(input int port, input message_t m);
    int index;
    if (port < 0 || port >= PORTS) $fatal(1, "no result port %0d", port);
    index = message_count;
    message_count++;
    port_message[port * 65536 + port_queued[port]] = index;
    port_queued[port]++;
    for (int b = 0; b < RESULT_BEATS; b++) beat_store.push_back(beat_of(m, b));
    if (verbose > 1) $display("send %0d to %0d: %h", index, port, m[359:288]);
  endfunction

  function automatic beat_t beat_of(input message_t m, input int b);
    case (b)
      0: return m[359:288];
      1: return m[287:216];
      2: return m[215:144];
      3: return m[143:72];
      default: return m[71:0];
    endcase
  endfunction

  function automatic int results_waiting();
    int c = 0;
    for (int p = 0; p < PORTS; p++) c += port_queued[p] - port_taken[p] + int'(res_busy[p]);
    return c;
  endfunction

  // Output: records gathered into groups that end at a trailer, or lone records
  int      out_stall = 0;             // chance of out_ready low, in 1/100
  word_t   partial [$];
  record_t group [$];
  record_t groups [int][$];            // by event number
  logic [71:0] trailers [int];
  longint  trailer_cycle [int];
  int      trailer_count [int];
  word_t   group_words [int][$];
  record_t lone [$];
  longint  lone_cycle [$];
  int      framing_errors = 0;
  int      ghost_pulses = 0, alone_pulses = 0, drop_pulses = 0, event_pulses = 0;

  function automatic void framing(input string text);
    if (framing_errors < 5) $display("[%0d] %s", cycle, text);
    framing_errors++;
  endfunction

  function automatic int record_length(input word_t w0);
    case (w0[35:34])
      REC_TRACK: return 4;
      REC_FLAGGED, REC_TRAILER: return 2;
      default: return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst && out_valid === 1'b1 && out_ready === 1'b1) begin
      word_t words [$];
      partial.push_back(out_word);
      words = partial;
      if (record_length(words[0]) == 1) begin
        framing($sformatf("output word %h starts no record", words[0]));
        partial.delete();
      end else if (words.size() == record_length(words[0])) begin
        record_t r;
        r = '0;
        foreach (words[i]) r[36 * (3 - i) +: 36] = words[i];
        partial.delete();
        if (verbose > 0) $display("[%0d] out %h", cycle, r[143 -: 36 * 4]);
        if (words[0][35:34] == REC_TRAILER) begin
          int ev;
          ev = int'(words[0][15:0]);
          trailers[ev] = {words[0], words[1]};
          trailer_cycle[ev] = cycle;
          trailer_count[ev] = trailer_count.exists(ev) ? trailer_count[ev] + 1 : 1;
          groups[ev] = group;
          group.delete();
          if (out_end !== 1'b1) framing($sformatf("trailer of %0d without out_end", ev));
        end else if (words[0][28 + FLAG_ALONE]) begin
          lone.push_back(r);
          lone_cycle.push_back(cycle);
          if (out_end !== 1'b1) framing("lone record without out_end");
          if (group.size() > 0) framing("lone record inside a group");
        end else begin
          group.push_back(r);
          if (out_end === 1'b1) framing("out_end inside a group");
        end
      end else if (out_end === 1'b1) begin
        framing("out_end inside a record");
      end
    end
    if (!rst) begin
      ghost_pulses += int'(ghost_pulse === 1'b1);
      alone_pulses += int'(alone_pulse === 1'b1);
      drop_pulses += int'(drop_pulse === 1'b1);
      event_pulses += int'(event_pulse === 1'b1);
    end
    out_ready <= $urandom_range(99) >= out_stall;
  end

  // Ports stay closed in reset and while the window is cleared
  int reset_errors = 0;
  always @(posedge clk)
    if (rst) begin
      for (int n = 0; n < N_LINKS; n++) if (eoe_ready[n] !== 1'b0) reset_errors++;
      for (int p = 0; p < PORTS; p++) if (res_ready[p] !== 1'b0) reset_errors++;
      if (out_valid !== 1'b0) reset_errors++;
    end

  // Message and record builders
  function automatic message_t flagged_message(input int link, input int index, input int ev, input int flag,
                                               input int hits, input tstamp_t commit);
    word_t w0, w1;
    logic [FLAG_W-1:0] flags = '0;
    flags[flag] = 1'b1;
    w0 = {REC_FLAGGED, flags, 4'(hits), 2'(link), 10'(index), 12'(ev)};
    w1 = {12'($urandom()), 12'($urandom()), 12'($urandom())};
    return {w0, w1, 72'd0, 72'd0, 72'd0, 12'd0, commit, 40'd0};
  endfunction

  function automatic message_t track_message(input int link, input int index, input int ev, input int chi2,
                                             input int id_base, input tstamp_t commit);
    word_t w0, w1, w2, w3;
    logic [N_LAYERS-1:0][HITID_W-1:0] ids;
    w0 = {REC_TRACK, 6'd0, 4'd12, 2'(link), 10'(index), 12'(ev)};
    w1 = {$urandom(), 4'($urandom())};
    w2 = {$urandom(), 4'($urandom())};
    w3 = {18'($urandom()), 10'd0, 8'(chi2)};
    for (int l = 0; l < N_LAYERS; l++) ids[l] = HITID_W'(id_base + l);
    return {w0, w1, w2, w3, 2'b00, ids[4], ids[3], ids[2], ids[1], ids[0], 2'b00, ids[9], ids[8], ids[7], ids[6],
            ids[5], 12'd0, commit, 12'hfff, ids[11], ids[10]};
  endfunction

  // A track message with its own hit identifiers
  function automatic message_t track_with_ids(input int link, input int index, input int ev, input int chi2,
                                              input logic [N_LAYERS-1:0][HITID_W-1:0] ids, input tstamp_t commit);
    message_t m = track_message(link, index, ev, chi2, 0, commit);
    m[215:144] = {2'b00, ids[4], ids[3], ids[2], ids[1], ids[0]};
    m[143:72]  = {2'b00, ids[9], ids[8], ids[7], ids[6], ids[5]};
    m[27:0]    = {ids[11], ids[10]};
    return m;
  endfunction

  function automatic record_t message_record(input message_t m);
    record_t r = m[5*72-1 -: 144];
    if (m[5*72-1 -: 2] != REC_TRACK) r[71:0] = '0;
    return r;
  endfunction

  function automatic message_t stamped(input message_t m, input tstamp_t commit);
    m[59:40] = commit;
    return m;
  endfunction

  function automatic void push_eoe(input int link, input word_t w);
    eoe_store[link * 65536 + eoe_queued[link]] = w;
    eoe_queued[link]++;
  endfunction

  function automatic void queue_eoe(input int link, input int ev, input int count);
    push_eoe(link, {KIND_EOE, 6'd0, 10'(count), 2'(link), 16'(ev)});
  endfunction

  function automatic void queue_eoe_at(input int link, input int ev, input int count, input tstamp_t arrival);
    eoe_stamp[link * 65536 + eoe_queued[link]] = arrival;
    queue_eoe(link, ev, count);
  endfunction

  // Waits
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_eoe_taken(input int link, input int limit);
    for (int waited = 0; waited < limit && (eoe_busy[link] || eoe_taken[link] < eoe_queued[link]); waited++)
      @(posedge clk);
  endtask

  task automatic wait_trailer(input int ev, input int limit);
    for (int waited = 0; waited < limit && !trailers.exists(ev); waited++) @(posedge clk);
  endtask

  task automatic wait_results(input int limit);
    for (int waited = 0; waited < limit && results_waiting() > 0; waited++) @(posedge clk);
  endtask

  task automatic reset_merger();
    rst <= 1'b1;
    cycles(4);
    rst <= 1'b0;
    cycles(EVENT_WINDOW + 20);
  endtask

  // Trailer and group checks
  function automatic logic [71:0] trailer(input int ev, input int missing_links, input int records,
                                          input int announced, input int ghosts, input int flags);
    return {REC_TRAILER, 4'(missing_links), 2'b00, 12'(records), 16'(ev), 12'(announced), 12'(ghosts), 12'(flags)};
  endfunction

  function automatic string flag_text(input logic [11:0] f);
    return $sformatf("%b", f[5:0]);
  endfunction

  function automatic bit same_set(input record_t a [$], input record_t b [$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) begin
      int hit = -1;
      foreach (b[j])
        if (a[i] == b[j]) begin
          hit = j;
          break;
        end
      if (hit < 0) return 0;
      b.delete(hit);
    end
    return 1;
  endfunction

  function automatic bit same_words(input word_t a [$], input word_t b [$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  function automatic void check_trailer(input int ev, input logic [71:0] want, input string what);
    if (!trailers.exists(ev)) begin
      fail($sformatf("%s: event %0d has no trailer", what, ev));
      return;
    end
    if (trailers[ev] !== want)
      $display("event %0d trailer %h %h, expected %h %h (flags %s, expected %s)", ev, trailers[ev][71:36],
               trailers[ev][35:0], want[71:36], want[35:0], flag_text(trailers[ev][11:0]), flag_text(want[11:0]));
    check(trailers[ev] === want, $sformatf("%s: event %0d trailer", what, ev));
  endfunction

  function automatic void check_group(input int ev, input record_t want [$], input string what);
    bit ok;
    if (!groups.exists(ev)) begin
      fail($sformatf("%s: event %0d has no group", what, ev));
      return;
    end
    ok = same_set(groups[ev], want);
    if (!ok) begin
      $display("event %0d: %0d records, expected %0d", ev, groups[ev].size(), want.size());
      foreach (groups[ev][i]) $display("  got      %h", groups[ev][i]);
      foreach (want[i]) $display("  expected %h", want[i]);
    end
    check(ok, $sformatf("%s: event %0d records as a set", what, ev));
  endfunction

  // Case files from the model
  function automatic void read_words(input string name, input int count, output word_t words [$]);
    logic [35:0] mem [0:99];
    string dir;
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    for (int i = 0; i < 100; i++) mem[i] = 'x;
    $readmemh({dir, "/", name}, mem);
    words.delete();
    for (int i = 0; i < count; i++) words.push_back(mem[i]);
    check(count > 0 && !$isunknown(mem[count - 1]), $sformatf("case file %s read", name));
  endfunction

  function automatic void read_messages(input string name, input int beats, output message_t messages [$]);
    logic [71:0] mem [0:399];
    string dir;
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    for (int i = 0; i < 400; i++) mem[i] = 'x;
    $readmemh({dir, "/", name}, mem);
    messages.delete();
    for (int m = 0; m < beats / RESULT_BEATS; m++)
      messages.push_back({mem[5 * m], mem[5 * m + 1], mem[5 * m + 2], mem[5 * m + 3], mem[5 * m + 4]});
    check(beats > 0 && !$isunknown(mem[beats - 1]), $sformatf("case file %s read", name));
  endfunction

  function automatic void words_to_records(input word_t words [$], output record_t records [$],
                                           output logic [71:0] last_trailer);
    int i = 0;
    records.delete();
    while (i < words.size()) begin
      int length = record_length(words[i]);
      record_t r = '0;
      for (int k = 0; k < length; k++) r[36 * (3 - k) +: 36] = words[i + k];
      if (words[i][35:34] == REC_TRAILER) last_trailer = {words[i], words[i + 1]};
      else records.push_back(r);
      i += length;
    end
  endfunction

  // DR-06: a 12-hit track and its 6-hit clone
  task automatic case_short_clone();
    word_t eoe [$], expected_words [$];
    message_t messages [$];
    record_t want [$];
    logic [71:0] want_trailer;
    int ev;
    read_words("short_clone_eoe.hex", SHORT_CLONE_EOE_WORDS, eoe);
    read_words("short_clone_expected.hex", SHORT_CLONE_EXPECTED_WORDS, expected_words);
    read_messages("short_clone_results.hex", SHORT_CLONE_RESULT_BEATS, messages);
    words_to_records(expected_words, want, want_trailer);
    if (fault == "expect") want[0][100] = !want[0][100];
    ev = int'(want_trailer[51:36]);
    foreach (eoe[n]) push_eoe(n, eoe[n]);
    cycles(50);
    foreach (messages[m]) send(m * 5, stamped(messages[m], now - 20'd500));
    wait_trailer(ev, 2000);
    check_group(ev, want, "short clone");
    check_trailer(ev, want_trailer, "short clone");
    check(ghost_pulses == 1, $sformatf("short clone: one ghost pulse (%0d)", ghost_pulses));
  endtask

  // DR-07: one event's results in three orders give the same output
  task automatic case_three_orders();
    word_t eoe [$], expected_words [$];
    message_t messages [$];
    record_t want [$];
    logic [71:0] want_trailer;
    word_t first_words [$];
    int ev, per_order;
    read_words("three_orders_eoe.hex", THREE_ORDERS_EOE_WORDS, eoe);
    read_words("three_orders_expected.hex", THREE_ORDERS_EXPECTED_WORDS, expected_words);
    read_messages("three_orders_results.hex", THREE_ORDERS_RESULT_BEATS, messages);
    words_to_records(expected_words, want, want_trailer);
    ev = int'(want_trailer[51:36]);
    per_order = messages.size() / 3;
    for (int order = 0; order < 3; order++) begin
      word_t this_words [$];
      reset_merger();
      trailers.delete(ev);
      groups.delete(ev);
      // After a reset the merger opens no event for a result until an
      // end-of-event word has set its 16-bit reference, so an empty event
      // ahead of this one sets it first.
      trailers.delete(ev - 1);
      for (int n = 0; n < N_LINKS; n++) queue_eoe(n, ev - 1, 0);
      wait_trailer(ev - 1, 1000);
      // the end-of-event words come first, in the middle or last
      for (int m = 0; m <= per_order; m++) begin
        if (m == order * per_order / 2) foreach (eoe[n]) push_eoe(n, eoe[n]);
        if (m == per_order) break;
        send($urandom_range(PORTS - 1), stamped(messages[order * per_order + m], now - 20'd800));
        wait_results(200);
        cycles($urandom_range(30));
      end
      wait_trailer(ev, 5000);
      check_group(ev, want, $sformatf("three orders, order %0d", order));
      check_trailer(ev, want_trailer, $sformatf("three orders, order %0d", order));
      if (groups.exists(ev)) foreach (groups[ev][i]) for (int k = 0; k < 4; k++) this_words.push_back(groups[ev][i][36 * (3 - k) +: 36]);
      if (order == 0) first_words = this_words;
      else check(same_words(this_words, first_words), $sformatf("three orders: order %0d sends the same sequence as order 0",
                                                        order));
    end
    check(reset_errors == 0, $sformatf("no port open in reset (%0d)", reset_errors));
  endtask

  // Screened pairs. Each odd track shares six of its twelve hits with the
  // even track before it, which meets the default cut exactly. On layers 6
  // to 11 every even track differs from every other even track only by bit
  // flips that the walk's 3-bit codes fold away, so each pair of even tracks
  // passes the screen and only the exact comparison finds that they share
  // nothing. The even tracks are kept and the odd ones are ghosts, whatever
  // the arrival order.
  task automatic case_screen();
    localparam int TRACKS = 40;
    localparam int EV = 900;
    logic [N_LAYERS-1:0][HITID_W-1:0] ids [TRACKS];
    message_t messages [TRACKS];
    record_t want [$];
    int order [$];
    int ghosts_before;
    reset_merger();
    for (int k = 0; k < TRACKS; k++)
      for (int l = 0; l < N_LAYERS; l++) begin
        logic [HITID_W-1:0] invisible;
        invisible = '0;
        for (int b = 0; b < 6; b++)
          if ((k / 2) >> b & 1) invisible = invisible | (HITID_W'(9) << (b < 3 ? b : b + 3));
        if (k % 2 == 1 && l < 6) ids[k][l] = ids[k - 1][l];
        else if (k % 2 == 0 && l >= 6) ids[k][l] = HITID_W'(14'h2000 + 64 * l) ^ invisible;
        else ids[k][l] = HITID_W'(256 * k + l);
      end
    for (int k = 0; k < TRACKS; k++) begin
      messages[k] = track_with_ids(0, k, EV, 10 + k, ids[k], now - 20'd500);
      if (k % 2 == 0) want.push_back(message_record(messages[k]));
      order.push_back(k);
    end
    order.shuffle();
    queue_eoe(0, EV, TRACKS);
    for (int n = 1; n < N_LINKS; n++) queue_eoe(n, EV, 0);
    cycles(50);
    ghosts_before = ghost_pulses;
    foreach (order[i]) send($urandom_range(N_ENGINES - 1), messages[order[i]]);
    wait_trailer(EV, 20000);
    check_group(EV, want, "screen");
    check_trailer(EV, trailer(EV, 0, TRACKS / 2, TRACKS, TRACKS / 2, 0), "screen");
    check(ghost_pulses - ghosts_before == TRACKS / 2,
          $sformatf("screen: %0d ghost pulses (%0d)", TRACKS / 2, ghost_pulses - ghosts_before));
  endtask

  // Closing rules: unlocked link, deadline with a lost candidate (DR-13),
  // skew allowance (DR-15), a lone result, a late record
  task automatic case_closing();
    message_t lost, held, late;
    longint eoe_cycle [int];
    int ev;

    // a link not locked at opening is not awaited
    link_locked = 4'b1011;
    queue_eoe(0, 600, 0);
    queue_eoe(1, 600, 0);
    queue_eoe(3, 600, 0);
    wait_trailer(600, 1000);
    check_trailer(600, trailer(600, 4'b0100, 0, 0, 0, 1 << EVF_UNLOCKED), "unlocked link");
    link_locked = 4'b1111;
    cycles(20);

    // the unlocked link's word for the closed event is dropped
    begin
      int events_before = event_pulses;
      queue_eoe(2, 600, 0);
      cycles(200);
      check(drop_pulses == 1 && event_pulses == events_before,
            $sformatf("end-of-event word for a closed event dropped (%0d drops)", drop_pulses));
    end

    // DR-13: the only candidate was lost, every link announced
    eoe_cycle[601] = cycle;
    queue_eoe(0, 601, 0);
    queue_eoe(1, 601, 1);
    queue_eoe(2, 601, 0);
    queue_eoe(3, 601, 0);
    lost = flagged_message(1, 0, 601, FLAG_CHI2, 9, 0);

    // DR-15: link 3 never announces; 602 has a candidate out, 603 none
    eoe_cycle[602] = cycle;
    for (int n = 0; n < 3; n++) queue_eoe(n, 602, n == 0 ? 1 : 0);
    for (int n = 0; n < 3; n++) queue_eoe(n, 603, 0);
    held = track_message(0, 0, 602, 20, 100, 0);

    // a result committed 34,000 cycles ago opens its event, which is past
    // its deadline at once. FLAG_LATE is left out of the compare, because
    // the late rule is moving from the merger to the output link.
    cycles(100);
    eoe_cycle[603] = eoe_cycle[602];
    late = track_message(2, 0, 604, 30, 200, now - 20'(34000));
    send(3, late);
    wait_trailer(604, 2000);
    check_trailer(604, trailer(604, 4'b1111, 1, 0, 0, 1 << EVF_DEADLINE), "deadline from an old commit");
    if (groups.exists(604) && groups[604].size() == 1) groups[604][0][108 + 28 + FLAG_LATE] = 1'b0;
    check_group(604, '{message_record(late)}, "record past its deadline");

    wait_trailer(603, SKEW_ALLOWANCE + SCAN_DELAY);
    check(trailers.exists(603) && trailer_cycle[603] - eoe_cycle[603] >= SKEW_ALLOWANCE,
          $sformatf("skew: event 603 closed %0d cycles after its first end-of-event word",
                    trailers.exists(603) ? trailer_cycle[603] - eoe_cycle[603] : -1));
    check_trailer(603, trailer(603, 4'b1000, 0, 0, 0, 1 << EVF_SKEW), "skew with nothing outstanding");
    cycles(3000);
    check(!trailers.exists(602), "skew: event 602 stays open while its candidate is out");
    send(7, stamped(held, now - 20'd100));
    wait_trailer(602, 1000);
    check_trailer(602, trailer(602, 4'b1000, 1, 1, 0, 1 << EVF_SKEW), "skew marks the link missing only");
    check_group(602, '{message_record(held)}, "skew");

    wait_trailer(601, EVENT_DEADLINE + SCAN_DELAY);
    check(trailers.exists(601) && trailer_cycle[601] - eoe_cycle[601] >= EVENT_DEADLINE &&
          trailer_cycle[601] - eoe_cycle[601] <= EVENT_DEADLINE + SCAN_DELAY,
          $sformatf("DR-13: event 601 closed %0d cycles after its first end-of-event word",
                    trailers.exists(601) ? trailer_cycle[601] - eoe_cycle[601] : -1));
    check_trailer(601, trailer(601, 0, 0, 1, 0, (1 << EVF_DEADLINE) | (1 << EVF_MISSING)), "DR-13");

    // the lost candidate turns up after all and goes alone
    lone.delete();
    send(12, stamped(lost, now - 20'd100));
    for (int waited = 0; waited < 1000 && lone.size() == 0; waited++) @(posedge clk);
    check(lone.size() == 1 && lone[0] == (message_record(lost) | (record_t'(1) << (108 + 28 + FLAG_ALONE))),
          "result for a closed event sent alone with FLAG_ALONE");
    check(alone_pulses == 1, $sformatf("one alone pulse (%0d)", alone_pulses));
  endtask

  // Store full: 64 events hold 1,024 flagged records, then one more result
  // goes alone
  task automatic case_store();
    record_t want [int][$];
    message_t extra;
    int alone_before = lone.size();
    for (int e = 0; e < 64; e++) begin
      queue_eoe(0, 700 + e, 17);
      for (int n = 1; n < 4; n++) queue_eoe(n, 700 + e, 0);
    end
    for (int k = 0; k < 16; k++)
      for (int e = 0; e < 64; e++) begin
        message_t m;
        m = flagged_message(0, k, 700 + e, FLAG_CHI2, 10, now - 20'd50);
        want[700 + e].push_back(message_record(m));
        send((k + e) % PORTS, m);
      end
    wait_results(60000);
    cycles(100);
    if (verbose > 0) $display("store case: %0d messages sent, %0d taken, %0d waiting, cycle %0d", message_count,
                              messages_taken, results_waiting(), cycle);
    check(store_used == 11'(TRACK_STORE), $sformatf("store_used %0d with 1,024 records held", store_used));
    extra = flagged_message(0, 16, 700, FLAG_PIVOT, 8, now - 20'd50);
    send(0, extra);
    wait_trailer(700, 2000);
    check(lone.size() == alone_before + 1 &&
          lone[lone.size() - 1] == (message_record(extra) | (record_t'(1) << (108 + 28 + FLAG_ALONE))),
          "result at a full store sent alone");
    check_trailer(700, trailer(700, 0, 16, 17, 0, 1 << EVF_STOREFULL), "store full");
    check_group(700, want[700], "store full");
    for (int e = 1; e < 64; e++) begin
      message_t m = flagged_message(0, 16, 700 + e, FLAG_FEW_HITS, 4, now - 20'd50);
      want[700 + e].push_back(message_record(m));
      send(e % PORTS, m);
    end
    wait_results(20000);
    for (int e = 1; e < 64; e++) wait_trailer(700 + e, 2000);
    begin
      int right = 0;
      for (int e = 1; e < 64; e++)
        if (trailers.exists(700 + e) && trailers[700 + e] == trailer(700 + e, 0, 17, 17, 0, 0) &&
            same_set(groups[700 + e], want[700 + e])) right++;
      check(right == 63, $sformatf("store freed: the other 63 events close normally with 17 records (%0d)", right));
    end
  endtask

  // 257 tracks of one event that share nothing. Each waits until it has been
  // taken, so the 257th is also the last to arrive, which decides the one
  // that goes alone.
  task automatic case_track257();
    record_t want [int][$];
    message_t extra;
    int alone_before = lone.size();
    int tracks = EVENT_TRACKS + 1;
    int alone_track = fault == "track" ? EVENT_TRACKS - 1 : EVENT_TRACKS;
    for (int n = 0; n < 4; n++) queue_eoe(n, 800, n == 1 ? tracks : 0);
    for (int k = 0; k < tracks; k++) begin
      message_t m = track_message(1, k, 800, k % 200, 16 * k, now - 20'd50);
      if (k != alone_track) want[800].push_back(message_record(m));
      else extra = m;
      send(k % N_ENGINES, m);
      wait_results(500);
    end
    wait_trailer(800, 20000);
    check(lone.size() == alone_before + 1 &&
          lone[lone.size() - 1] == (message_record(extra) | (record_t'(1) << (108 + 28 + FLAG_ALONE))),
          "257th track of an event sent alone");
    check_trailer(800, trailer(800, 0, EVENT_TRACKS, tracks, 0, 1 << EVF_STOREFULL), "257th track");
    check_group(800, want[800], "257th track");
  endtask

  // DR-14: 512 events open at once, the 513th evicts the oldest
  task automatic case_window();
    int first = 1000;
    longint opened;
    int early = 0;
    trailers.delete();
    opened = cycle;
    for (int e = 0; e < EVENT_WINDOW; e++) queue_eoe(0, first + e, 1);
    for (int waited = 0; waited < 8000 && eoe_taken[0] < eoe_queued[0]; waited++) @(posedge clk);
    cycles(50);
    foreach (trailers[ev]) early++;
    check(early == 0 && cycle - opened < SKEW_ALLOWANCE - 500,
          $sformatf("512 events open together (%0d closed early, %0d cycles)", early, cycle - opened));
    queue_eoe(0, first + EVENT_WINDOW, 1);
    wait_trailer(first, 1000);
    check_trailer(first, trailer(first, 4'b1110, 0, 1, 0, (1 << EVF_EVICTED) | (1 << EVF_MISSING)),
                  "window of 512, eviction");
    check(!trailers.exists(first + 1), "only the oldest event evicted");
    cycles(EVENT_DEADLINE + 1500);
    begin
      int closed = 0, right = 0;
      for (int e = 1; e <= EVENT_WINDOW; e++)
        if (trailers.exists(first + e)) begin
          closed++;
          if (trailers[first + e] == trailer(first + e, 4'b1110, 0, 1, 0,
                                             (1 << EVF_DEADLINE) | (1 << EVF_MISSING) | (1 << EVF_SKEW))) right++;
        end
      check(closed == EVENT_WINDOW && right == EVENT_WINDOW,
            $sformatf("the other 512 close at their deadline with the link mask and flags (%0d closed, %0d right)",
                      closed, right));
    end
  endtask

  // Skew allowance on arrival times. A word that waited in its queue keeps
  // the time it arrived, so a hold longer than the allowance or the deadline
  // must not mark a link missing, and only a word that arrived the allowance
  // or more after the event's earliest word is late. One link's word is taken
  // before the others are offered, so the rotation does not choose it.
  task automatic offer_held(input int ev, input int first, input int counts [N_LINKS],
                            input tstamp_t arrivals [N_LINKS]);
    queue_eoe_at(first, ev, counts[first], arrivals[first]);
    wait_eoe_taken(first, 200);
    for (int n = 0; n < N_LINKS; n++) if (n != first) queue_eoe_at(n, ev, counts[n], arrivals[n]);
    for (int n = 0; n < N_LINKS; n++) wait_eoe_taken(n, 200);
  endtask

  task automatic check_drops(input int previous, input int want, input string what);
    check(drop_pulses - previous == want, $sformatf("%s: %0d dropped end-of-event words (%0d)", what, want,
                                                    drop_pulses - previous));
  endtask

  task automatic case_skew_hold();
    tstamp_t arrivals [N_LINKS];
    message_t m [$];
    record_t want [$];
    longint first_cycle, taken_cycle;
    int drops_before;
    reset_merger();
    trailers.delete();
    groups.delete();

    // Arrived together, taken 12,000 cycles later with link 3 first
    drops_before = drop_pulses;
    foreach (arrivals[n]) arrivals[n] = now;
    cycles(SKEW_ALLOWANCE + 3000);
    offer_held(2000, 3, '{1, 2, 0, 0}, arrivals);
    m = '{flagged_message(0, 0, 2000, FLAG_CHI2, 9, now - 20'd50), flagged_message(1, 0, 2000, FLAG_CHI2, 8, now - 20'd50),
          flagged_message(1, 1, 2000, FLAG_PIVOT, 7, now - 20'd50)};
    want.delete();
    foreach (m[i]) begin
      want.push_back(message_record(m[i]));
      send(i + 2, m[i]);
    end
    wait_trailer(2000, 2000);
    check_trailer(2000, trailer(2000, 0, 3, 3, 0, 0), "held past the skew allowance");
    check_group(2000, want, "held past the skew allowance");
    check_drops(drops_before, 0, "held past the skew allowance");

    // Arrivals 0, 6,000 and 8,000 cycles apart, taken 18,000 cycles after
    // the first with the latest arrival first. Its time is later than the
    // others', so a difference taken the wrong way round wraps.
    drops_before = drop_pulses;
    foreach (arrivals[n]) arrivals[n] = now;
    arrivals[1] = now + 20'd6000;
    arrivals[2] = now + 20'd8000;
    cycles(SKEW_ALLOWANCE + 9000);
    offer_held(2001, 2, '{0, 0, 1, 0}, arrivals);
    m = '{flagged_message(2, 0, 2001, FLAG_CHI2, 10, now - 20'd50)};
    send(5, m[0]);
    wait_trailer(2001, 2000);
    check_trailer(2001, trailer(2001, 0, 1, 1, 0, 0), "spread arrivals, latest taken first");
    check_group(2001, '{message_record(m[0])}, "spread arrivals, latest taken first");
    check_drops(drops_before, 0, "spread arrivals, latest taken first");

    // Arrived together, taken 2,000 cycles past the deadline with link 1
    // first. The deadline runs from arrival, so the event closes at the
    // scanner's next visit, with no link missing.
    drops_before = drop_pulses;
    foreach (arrivals[n]) arrivals[n] = now;
    cycles(EVENT_DEADLINE + 2000);
    offer_held(2002, 1, '{1, 0, 0, 0}, arrivals);
    taken_cycle = cycle;
    wait_trailer(2002, SCAN_DELAY + 100);
    check(trailers.exists(2002) && trailer_cycle[2002] - taken_cycle <= SCAN_DELAY,
          $sformatf("held past the deadline: closed %0d cycles after its words were taken",
                    trailers.exists(2002) ? trailer_cycle[2002] - taken_cycle : -1));
    check_trailer(2002, trailer(2002, 0, 0, 1, 0, (1 << EVF_DEADLINE) | (1 << EVF_MISSING)),
                  "held past the deadline");
    check_drops(drops_before, 0, "held past the deadline");

    // Control: link 3 arrives 9,500 cycles after the others, which were
    // taken at once. It is missing and its word is dropped.
    drops_before = drop_pulses;
    first_cycle = cycle;
    queue_eoe(0, 2003, 1);
    for (int n = 1; n < 3; n++) queue_eoe(n, 2003, 0);
    cycles(SKEW_ALLOWANCE + 500);
    queue_eoe(3, 2003, 0);
    wait_eoe_taken(3, 200);
    m = '{flagged_message(0, 0, 2003, FLAG_CHI2, 9, now - 20'd50)};
    send(1, m[0]);
    wait_trailer(2003, 2000);
    check(trailers.exists(2003) && trailer_cycle[2003] - first_cycle >= SKEW_ALLOWANCE,
          $sformatf("late link: closed %0d cycles after the first end-of-event word",
                    trailers.exists(2003) ? trailer_cycle[2003] - first_cycle : -1));
    check_trailer(2003, trailer(2003, 4'b1000, 1, 1, 0, 1 << EVF_SKEW), "late link");
    check_group(2003, '{message_record(m[0])}, "late link");
    check_drops(drops_before, 1, "late link");

    // Control under a hold: link 3 arrived 9,500 cycles after the others,
    // and all four are taken 12,000 cycles after the first arrival, link 3
    // last. Link 3 alone is missing.
    drops_before = drop_pulses;
    foreach (arrivals[n]) arrivals[n] = now;
    arrivals[3] = now + tstamp_t'(SKEW_ALLOWANCE + 500);
    cycles(SKEW_ALLOWANCE + 3000);
    for (int n = 0; n < 3; n++) queue_eoe_at(n, 2004, n == 0 ? 1 : 0, arrivals[n]);
    for (int n = 0; n < 3; n++) wait_eoe_taken(n, 200);
    queue_eoe_at(3, 2004, 0, arrivals[3]);
    wait_eoe_taken(3, 200);
    m = '{flagged_message(0, 0, 2004, FLAG_CHI2, 9, now - 20'd50)};
    send(4, m[0]);
    wait_trailer(2004, 2000);
    check_trailer(2004, trailer(2004, 4'b1000, 1, 1, 0, 1 << EVF_SKEW), "late link under a hold");
    check_group(2004, '{message_record(m[0])}, "late link under a hold");
    check_drops(drops_before, 1, "late link under a hold");
  endtask

  // A link that runs ahead of the others. Each step is 90 cycles (1 us), in
  // which link 3 sends one event and links 0 to 2 the event `lead` numbers
  // behind it. Link 3's word goes first and is taken before the others are
  // offered, so that it is the event's first word whenever link 3 sends one.
  // A link has a track in four events of seven. The results of the events in
  // `early` come one step before the words of links 0 to 2, and link 3
  // sends nothing when `link3` is low.
  record_t lead_want [int][$];
  int      lead_announced [int];

  function automatic bit lead_candidate(input int ev, input int n);
    return (ev * 5 + n * 3) % 7 < 4;
  endfunction

  function automatic message_t lead_message(input int first, input int ev, input int n);
    return track_message(n, 0, ev, 20 + n, 16 * (4 * (ev - first) + n), now - 20'd50);
  endfunction

  task automatic lead_results(input int first, input int ev, input int links);
    for (int n = 0; n < N_LINKS; n++)
      if (links >> n & 1 && lead_candidate(ev, n)) begin
        message_t m = lead_message(first, ev, n);
        lead_want[ev].push_back(message_record(m));
        send((4 * ev + n) % PORTS, m);
      end
  endtask

  function automatic bit listed(input int ev, input int list [$]);
    foreach (list[i]) if (list[i] == ev) return 1;
    return 0;
  endfunction

  function automatic record_t alone_record(input record_t r);
    return r | (record_t'(1) << (108 + 28 + FLAG_ALONE));
  endfunction

  task automatic run_lead(input int first, input int link3_first, input int last, input int lead, input bit link3,
                          input int early [$]);
    for (int ev = first; ev <= last; ev++) begin
      lead_announced[ev] = 0;
      lead_want[ev].delete();
    end
    for (int step = 0; link3_first - lead + step <= last; step++) begin
      int ev3 = link3_first + step;
      int ev = link3_first - lead + step;

      if (ev + 1 >= first && ev + 1 <= last && listed(ev + 1, early)) lead_results(first, ev + 1, 4'b0111);
      if (link3 && ev3 <= last) begin
        queue_eoe(3, ev3, int'(lead_candidate(ev3, 3)));
        lead_announced[ev3] += int'(lead_candidate(ev3, 3));
        wait_eoe_taken(3, 200);
      end
      if (ev >= first) begin
        for (int n = 0; n < 3; n++) begin
          queue_eoe(n, ev, int'(lead_candidate(ev, n)));
          lead_announced[ev] += int'(lead_candidate(ev, n));
        end
      end

      cycles(20);
      if (link3 && ev3 <= last) lead_results(first, ev3, 4'b1000);
      if (ev >= first && !listed(ev, early)) lead_results(first, ev, 4'b0111);
      cycles(70);
    end
  endtask

  task automatic check_lead(input int first, input int last, input logic [3:0] mask, input int flags,
                            input string what);
    int events = last - first + 1;
    int closed = 0, repeated = 0, right_trailer = 0, right_group = 0, prompt = 0, printed = 0;
    longint slowest = 0;
    for (int ev = first; ev <= last; ev++) begin
      logic [71:0] want;
      want = trailer(ev, mask, lead_want[ev].size(), lead_announced[ev], 0, flags);
      if (!trailers.exists(ev)) begin
        if (printed++ < 3) $display("%s: event %0d has no trailer", what, ev);
        continue;
      end
      closed++;
      if (trailer_count[ev] > 1) begin
        repeated++;
        if (printed++ < 3) $display("%s: event %0d has %0d trailers", what, ev, trailer_count[ev]);
      end
      if (trailers[ev] === want) right_trailer++;
      else if (printed++ < 3)
        $display("%s: event %0d trailer %h %h, expected %h %h", what, ev, trailers[ev][71:36], trailers[ev][35:0],
                 want[71:36], want[35:0]);
      if (groups.exists(ev) && same_set(groups[ev], lead_want[ev])) right_group++;
      else if (printed++ < 3)
        $display("%s: event %0d group of %0d records, expected %0d", what, ev, groups.exists(ev) ? groups[ev].size() : 0,
                 lead_want[ev].size());
      if (trailer_cycle[ev] - input_cycle[ev & 12'hfff] > slowest) slowest = trailer_cycle[ev] - input_cycle[ev & 12'hfff];
      if (trailer_cycle[ev] - input_cycle[ev & 12'hfff] <= SCAN_DELAY) prompt++;
    end
    check(closed == events, $sformatf("%s: events %0d to %0d get a trailer (%0d of %0d)", what, first, last, closed,
                                      events));
    check(repeated == 0, $sformatf("%s: no event gets two trailers (%0d do)", what, repeated));
    check(right_trailer == events, $sformatf("%s: trailer with link mask %b and flags %s (%0d of %0d)", what, mask,
                                             flag_text(12'(flags)), right_trailer, events));
    check(right_group == events, $sformatf("%s: every result of the links that announced in its group (%0d of %0d)",
                                           what, right_group, events));
    check(prompt == events, $sformatf("%s: trailer at most %0d cycles after the event's last word or result (%0d of %0d, largest %0d)",
                                      what, SCAN_DELAY, prompt, events, slowest));
  endtask

  task automatic check_quiet(input int drops_before, input int lone_before, input string what);
    check(drop_pulses == drops_before, $sformatf("%s: no end-of-event word dropped (%0d)", what,
                                                 drop_pulses - drops_before));
    check(lone.size() == lone_before, $sformatf("%s: no record sent alone (%0d)", what, lone.size() - lone_before));
  endtask

  task automatic check_lone(input int lone_before, input record_t want [$], input string what);
    record_t got [$];
    for (int i = lone_before; i < lone.size(); i++) got.push_back(lone[i]);
    check(same_set(got, want), $sformatf("%s: exactly their %0d records go alone with FLAG_ALONE (%0d alone)", what,
                                         want.size(), got.size()));
  endtask

  task automatic lead_start();
    reset_merger();
    trailers.delete();
    trailer_count.delete();
    groups.delete();
    lead_want.delete();
    lead_announced.delete();
  endtask

  task automatic lead_finish();
    wait_results(5000);
    cycles(SKEW_ALLOWANCE + SCAN_DELAY);
  endtask

  // Link 3 loses lock while every event is closed, links 0 to 2 go on alone
  // for five events, and after the relock link 3's first word is for
  // AHEAD + 20 while links 0 to 2 are at AHEAD. The 20 events between open
  // on the words and results of links 0 to 2, and link 3 is marked missing
  // in them at once, because its newest word is ahead of them. From
  // AHEAD + 20 on, link 3 is expected.
  task automatic case_relock_ahead();
    localparam int FIRST = 3000;
    localparam int UNLOCKED = 3005;
    localparam int AHEAD = 3010;
    localparam int LAST = AHEAD + 59;
    int drops_before, lone_before;
    lead_start();
    drops_before = drop_pulses;
    lone_before = lone.size();

    run_lead(FIRST, FIRST, UNLOCKED - 1, 0, 1, '{});
    wait_results(2000);
    cycles(SCAN_DELAY);
    link_locked[3] = 1'b0;
    cycles(100);
    run_lead(UNLOCKED, UNLOCKED, AHEAD - 1, 0, 0, '{});
    link_locked[3] = 1'b1;
    cycles(100);
    run_lead(AHEAD, AHEAD + 20, LAST, 20, 1, '{AHEAD + 3, AHEAD + 11});
    lead_finish();

    check_lead(FIRST, UNLOCKED - 1, 4'b0000, 0, "links in step");
    check_lead(UNLOCKED, AHEAD - 1, 4'b1000, 1 << EVF_UNLOCKED, "link 3 unlocked");
    check_lead(AHEAD, AHEAD + 19, 4'b1000, 1 << EVF_SKEW, "link 3 relocked 20 events ahead, events it skipped");
    check_lead(AHEAD + 20, LAST, 4'b0000, 0, "link 3 relocked 20 events ahead, events it sends");
    check_quiet(drops_before, lone_before, "link 3 relocked 20 events ahead");
  endtask

  // Every link locked and link 3 20 us ahead, inside the skew allowance
  task automatic case_lead_locked();
    localparam int FIRST = 3200;
    localparam int LAST = 3259;
    int drops_before, lone_before;
    lead_start();
    drops_before = drop_pulses;
    lone_before = lone.size();
    run_lead(FIRST, FIRST, LAST, 20, 1, '{});
    lead_finish();
    check_lead(FIRST, LAST, 4'b0000, 0, "link 3 20 us ahead, every link locked");
    check_quiet(drops_before, lone_before, "link 3 20 us ahead, every link locked");
  endtask

  // After a reset link 3 is ten events ahead, so its word for FIRST is the
  // first to open an event and the words of links 0 to 2 for BEHIND to
  // FIRST - 1 must not open theirs. Link 3 then relocks with one word, for
  // AHEAD, and falls silent. Links 0 to 2 open PASSED to AHEAD - 1 behind
  // it without link 3, AHEAD closes on the skew allowance without them, and
  // their late words for AHEAD must not open it a second time. Last, all
  // four links send a few events in step.
  task automatic case_reset_ahead();
    localparam int BEHIND = 3290;
    localparam int FIRST = 3300;
    localparam int LAST = 3339;
    localparam int PASSED = 3340;
    localparam int AHEAD = 3360;
    localparam int REJOIN_LAST = AHEAD + 5;
    int drops_before, lone_before, opened = 0;
    record_t want_alone [$];
    record_t link3_group [$];
    message_t m;
    longint ahead_cycle;

    // Behind the first event opened after the reset. The planted fault lets
    // link 0's word for BEHIND come first.
    lead_start();
    drops_before = drop_pulses;
    lone_before = lone.size();
    if (fault == "behind") begin
      queue_eoe(0, BEHIND, int'(lead_candidate(BEHIND, 0)));
      wait_eoe_taken(0, 200);
    end
    run_lead(BEHIND, FIRST, LAST, 10, 1, '{});
    lead_finish();
    for (int ev = BEHIND; ev < FIRST; ev++) begin
      opened += int'(trailers.exists(ev));
      foreach (lead_want[ev][i]) want_alone.push_back(alone_record(lead_want[ev][i]));
    end
    check(opened == 0, $sformatf("events %0d to %0d, behind the first event opened after the reset, never open (%0d do)",
                                 BEHIND, FIRST - 1, opened));
    check_drops(drops_before, 3 * (FIRST - BEHIND), "words of links 0 to 2 behind the first event after the reset");
    check_lone(lone_before, want_alone, "results behind the first event after the reset");
    check_lead(FIRST, LAST, 4'b0000, 0, "link 3 ten events ahead after the reset");

    // One word of link 3 far ahead, then links 0 to 2 alone
    drops_before = drop_pulses;
    lone_before = lone.size();
    link_locked[3] = 1'b0;
    cycles(100);
    link_locked[3] = 1'b1;
    cycles(100);
    queue_eoe(3, AHEAD, 1);
    wait_eoe_taken(3, 200);
    ahead_cycle = cycle;
    m = lead_message(PASSED, AHEAD, 3);
    link3_group = '{message_record(m)};
    send(3, m);
    run_lead(PASSED, PASSED, AHEAD - 1, 0, 0, '{});
    wait_trailer(AHEAD, SKEW_ALLOWANCE + SCAN_DELAY);
    check(trailers.exists(AHEAD) && trailer_cycle[AHEAD] - ahead_cycle >= SKEW_ALLOWANCE,
          $sformatf("event %0d closes on the skew allowance, %0d cycles after link 3's word", AHEAD,
                    trailers.exists(AHEAD) ? trailer_cycle[AHEAD] - ahead_cycle : -1));
    check_trailer(AHEAD, trailer(AHEAD, 4'b0111, 1, 1, 0, 1 << EVF_SKEW), "links 0 to 2 late for link 3's event");
    check_group(AHEAD, link3_group, "links 0 to 2 late for link 3's event");

    // Their words for it after the close
    want_alone.delete();
    for (int n = 0; n < 3; n++) queue_eoe(n, AHEAD, int'(lead_candidate(AHEAD, n)));
    cycles(20);
    for (int n = 0; n < 3; n++)
      if (lead_candidate(AHEAD, n)) begin
        m = lead_message(PASSED, AHEAD, n);
        want_alone.push_back(alone_record(message_record(m)));
        send(4 + n, m);
      end
    lead_finish();
    check_lead(PASSED, AHEAD - 1, 4'b1000, 1 << EVF_SKEW, "events behind link 3's word after its relock");
    check_drops(drops_before, 3, "late words for a closed event ahead of the events opened behind it");
    check_lone(lone_before, want_alone, "results of links 0 to 2 for the closed event");

    // All four in step again
    drops_before = drop_pulses;
    lone_before = lone.size();
    run_lead(AHEAD + 1, AHEAD + 1, REJOIN_LAST, 0, 1, '{});
    lead_finish();

    // A planted second opening of two events, after a reset
    if (fault == "reopen") begin
      reset_merger();
      for (int ev = AHEAD; ev <= AHEAD + 1; ev++) begin
        for (int n = 0; n < N_LINKS; n++) queue_eoe(n, ev, 0);
        for (int n = 0; n < N_LINKS; n++) wait_eoe_taken(n, 200);
      end
      cycles(SCAN_DELAY);
    end

    check_lead(AHEAD + 1, REJOIN_LAST, 4'b0000, 0, "all four links after the late event");
    check_quiet(drops_before, lone_before, "all four links after the late event");
    check(trailer_count[AHEAD] == 1, $sformatf("event %0d gets no second trailer from the late words (%0d trailers)",
                                               AHEAD, trailer_count[AHEAD]));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("verbose=%d", verbose));
    for (int n = 0; n < N_LINKS; n++) begin
      eoe_valid[n] = 1'b0;
      eoe_word[n] = '0;
      eoe_time[n] = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      res_valid[p] = 1'b0;
      res_busy[p] = 0;
      port_queued[p] = 0;
      port_taken[p] = 0;
    end
    out_stall = 20;
    reset_merger();

    case_short_clone();
    case_three_orders();
    case_screen();
    reset_merger();
    ghost_pulses = 0;
    alone_pulses = 0;
    drop_pulses = 0;
    lone.delete();
    if ($test$plusargs("track257")) begin
      case_track257();
    end else if ($test$plusargs("skewhold")) begin
      case_skew_hold();
    end else if ($test$plusargs("relock")) begin
      case_lead_locked();
      case_relock_ahead();
      case_reset_ahead();
    end else begin
      case_closing();
      case_store();
      case_window();
    end

    check(framing_errors == 0, $sformatf("output framing: %0d errors", framing_errors));
    check(partial.size() == 0 && group.size() == 0, "no record left unfinished at the output");
    finish_test();
  end

  initial begin
    #20ms;
    fail("time limit");
    finish_test();
  end

endmodule
