// Directed testbench of event_merger for cases found by review
`timescale 1ns/1ps
module tb_merger_restart;
  import tb_pkg::*;
  import trkfit_pkg::*;

  localparam int PORTS = N_ENGINES + 1;
  localparam int SCAN_DELAY = 700;     // a full scanner round and the close, in cycles
  localparam int CLOSE_DELAY = 200;    // a close on a result, through the walk and the output
  localparam int WINDOW_CLEAR = EVENT_WINDOW;

  typedef logic [143:0] record_t;      // {w0, w1, w2, w3}, w2 and w3 zero for two words
  typedef logic [5*72-1:0] message_t;  // beat b at bits 72(4-b)+71..72(4-b)

  string fault = "";

  logic clk = 1'b0;
  always #(1.0e3 / 90.0 / 2.0) clk = ~clk;

  // The reset is driven from the clock edge on a request from the test
  bit      rst_request = 1;
  logic    rst = 1'b1;
  always @(posedge clk) rst <= rst_request;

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

  // End-of-event drivers, stamped when offered
  word_t eoe_store [int];              // key link * 65536 + sequence number
  int    eoe_queued [N_LINKS] = '{0, 0, 0, 0};
  int    eoe_taken [N_LINKS] = '{0, 0, 0, 0};
  bit    eoe_busy [N_LINKS] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int n = 0; n < N_LINKS; n++) begin
      if (eoe_valid[n] === 1'b1 && eoe_ready[n] === 1'b1) eoe_busy[n] = 0;
      if (!eoe_busy[n] && eoe_taken[n] < eoe_queued[n]) begin
        eoe_word[n] <= eoe_store[n * 65536 + eoe_taken[n]];
        eoe_taken[n]++;
        eoe_time[n] <= now + 1'b1;
        eoe_busy[n] = 1;
      end
      eoe_valid[n] <= eoe_busy[n];
    end
  end

  function automatic void queue_eoe(input int link, input int ev, input int count);
    eoe_store[link * 65536 + eoe_queued[link]] = {KIND_EOE, 6'd0, 10'(count), 2'(link), 16'(ev)};
    eoe_queued[link]++;
  endfunction

  // Result drivers, one queue of whole messages a port
  message_t port_store [int];          // key port * 65536 + sequence number
  int       port_queued [PORTS];
  int       port_taken [PORTS];
  message_t res_current [PORTS];
  int       res_beat [PORTS];
  bit       res_busy [PORTS];
  longint   last_taken_cycle = 0;

  function automatic beat_t beat_of(input message_t m, input int b);
    return m[72 * (RESULT_BEATS - 1 - b) +: 72];
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (res_valid[p] === 1'b1 && res_ready[p] === 1'b1) begin
        res_beat[p]++;
        if (res_beat[p] == RESULT_BEATS) begin
          res_busy[p] = 0;
          last_taken_cycle = cycle;
        end
      end
      if (!res_busy[p] && port_taken[p] < port_queued[p]) begin
        res_current[p] = port_store[p * 65536 + port_taken[p]];
        port_taken[p]++;
        res_beat[p] = 0;
        res_busy[p] = 1;
      end
      res_valid[p] <= res_busy[p];
      res_data[p]  <= res_busy[p] ? beat_of(res_current[p], res_beat[p]) : '0;
      res_last[p]  <= res_busy[p] && res_beat[p] == RESULT_BEATS - 1;
    end
  end

  function automatic void send(input int port, input message_t m);
    port_store[port * 65536 + port_queued[port]] = m;
    port_queued[port]++;
  endfunction

  function automatic int results_waiting();
    int c = 0;
    for (int p = 0; p < PORTS; p++) c += port_queued[p] - port_taken[p] + int'(res_busy[p]);
    return c;
  endfunction

  // Output: records gathered into groups that end at a trailer, or lone records
  word_t   partial [$];
  record_t group [$];
  record_t groups [int][$];            // by 16-bit event number
  logic [71:0] trailers [int];
  longint  trailer_cycle [int];
  record_t lone [$];
  int      framing_errors = 0;
  int      alone_pulses = 0, drop_pulses = 0;

  function automatic int record_length(input word_t w0);
    case (w0[35:34])
      REC_TRACK: return 4;
      REC_FLAGGED, REC_TRAILER: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic void framing(input string text);
    if (framing_errors < 5) $display("[%0d] %s", cycle, text);
    framing_errors++;
  endfunction

  always @(posedge clk) begin
    if (!rst && out_valid === 1'b1 && out_ready === 1'b1) begin
      partial.push_back(out_word);
      if (record_length(partial[0]) == 1) begin
        framing($sformatf("output word %h starts no record", partial[0]));
        partial.delete();
      end else if (partial.size() == record_length(partial[0])) begin
        record_t r;
        r = '0;
        foreach (partial[i]) r[36 * (3 - i) +: 36] = partial[i];
        if (verbose > 0) $display("[%0d] out %h", cycle, r);
        if (partial[0][35:34] == REC_TRAILER) begin
          int ev;
          ev = int'(partial[0][15:0]);
          trailers[ev] = {partial[0], partial[1]};
          trailer_cycle[ev] = cycle;
          groups[ev] = group;
          group.delete();
          if (out_end !== 1'b1) framing($sformatf("trailer of %0h without out_end", ev));
        end else if (partial[0][28 + FLAG_ALONE]) begin
          lone.push_back(r);
          if (out_end !== 1'b1) framing("lone record without out_end");
          if (group.size() > 0) framing("lone record inside a group");
        end else begin
          group.push_back(r);
          if (out_end === 1'b1) framing("out_end inside a group");
        end
        partial.delete();
      end else if (out_end === 1'b1) begin
        framing("out_end inside a record");
      end
    end
    if (!rst) begin
      alone_pulses += int'(alone_pulse === 1'b1);
      drop_pulses += int'(drop_pulse === 1'b1);
    end
  end

  // Ports stay closed in reset and while the window is cleared
  int     reset_errors = 0;
  longint release_cycle = 0;
  longint first_ready_cycle = -1;

  logic   rst_seen = 1'b1;

  always @(posedge clk) begin
    bit any_ready;
    any_ready = 0;
    for (int n = 0; n < N_LINKS; n++) any_ready |= eoe_ready[n] === 1'b1;
    for (int p = 0; p < PORTS; p++) any_ready |= res_ready[p] === 1'b1;
    if (rst_seen && !rst) begin
      release_cycle = cycle;
      first_ready_cycle = -1;
    end
    rst_seen = rst;
    if (rst) begin
      if (any_ready || out_valid !== 1'b0) reset_errors++;
    end else if (any_ready && first_ready_cycle < 0) begin
      first_ready_cycle = cycle;
    end
  end

  // Message builders. Every track has its own hit identifiers, so no two share.
  int id_base = 16;

  function automatic message_t track_message(input int link, input int index, input int ev, input tstamp_t commit);
    word_t w0, w1, w2, w3;
    logic [N_LAYERS-1:0][HITID_W-1:0] ids;
    w0 = {REC_TRACK, 6'd0, 4'd12, 2'(link), 10'(index), 12'(ev)};
    w1 = {$urandom(), 4'($urandom())};
    w2 = {$urandom(), 4'($urandom())};
    w3 = {18'($urandom()), 10'd0, 8'($urandom_range(200))};
    for (int l = 0; l < N_LAYERS; l++) ids[l] = HITID_W'(id_base + l);
    id_base += 16;
    return {w0, w1, w2, w3, 2'b00, ids[4], ids[3], ids[2], ids[1], ids[0], 2'b00, ids[9], ids[8], ids[7], ids[6],
            ids[5], 12'd0, commit, 12'hfff, ids[11], ids[10]};
  endfunction

  function automatic message_t timeout_message(input int link, input int index, input int ev, input tstamp_t commit);
    word_t w0, w1;
    w0 = {REC_FLAGGED, 6'(1 << FLAG_TIMEOUT), 4'd9, 2'(link), 10'(index), 12'(ev)};
    w1 = {12'h1ff, 24'd0};
    return {w0, w1, 72'd0, 72'd0, 72'd0, 12'd0, commit, 40'd0};
  endfunction

  function automatic record_t record_of(input message_t m);
    record_t r = m[5*72-1 -: 144];
    if (m[5*72-1 -: 2] != REC_TRACK) r[71:0] = '0;
    return r;
  endfunction

  function automatic record_t alone_record(input message_t m);
    return record_of(m) | (record_t'(1) << (108 + 28 + FLAG_ALONE));
  endfunction

  function automatic logic [71:0] trailer(input int ev, input int missing_links, input int records,
                                          input int announced, input int flags);
    return {REC_TRAILER, 4'(missing_links), 2'b00, 12'(records), 16'(ev), 12'(announced), 12'd0, 12'(flags)};
  endfunction

  // Waits
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_trailer(input int ev, input int limit);
    for (int waited = 0; waited < limit && !trailers.exists(ev); waited++) @(posedge clk);
  endtask

  task automatic wait_results(input int limit);
    for (int waited = 0; waited < limit && results_waiting() > 0; waited++) @(posedge clk);
  endtask

  task automatic wait_lone(input int count, input int limit);
    for (int waited = 0; waited < limit && lone.size() < count; waited++) @(posedge clk);
  endtask

  // Checks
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

  function automatic void check_event(input int ev, input logic [71:0] want, input record_t records [$],
                                      input string what);
    if (!trailers.exists(ev)) begin
      fail($sformatf("%s: event %0h has no trailer", what, ev));
      return;
    end
    if (trailers[ev] !== want)
      $display("event %0h trailer %h %h, expected %h %h", ev, trailers[ev][71:36], trailers[ev][35:0], want[71:36],
               want[35:0]);
    check(trailers[ev] === want, $sformatf("%s: event %0h trailer", what, ev));
    check(same_set(groups[ev], records), $sformatf("%s: event %0h records as a set (%0d, expected %0d)", what, ev,
                                                   groups[ev].size(), records.size()));
  endfunction

  function automatic void show_trailers();
    foreach (trailers[ev]) $display("  trailer of event %0h at cycle %0d: %h", ev, trailer_cycle[ev], trailers[ev]);
  endfunction

  // A message queued while rst is high is offered from the first cycle on
  task automatic reset_merger(input bit preload = 0, input int port = 0, input message_t m = '0);
    rst_request = 1;
    cycles(3);
    if (preload) send(port, m);
    cycles(2);
    rst_request = 0;
    cycles(2);
    trailers.delete();
    groups.delete();
    lone.delete();
    alone_pulses = 0;
    drop_pulses = 0;
  endtask

  // DR-24: after a reset the sources are at event 0x9234, and one of its
  // results arrives before any end-of-event word. With `counted` the link's
  // end-of-event word counts that result, which the event then never gets.
  task automatic case_restart(input bit counted);
    int ev = 16'h9234;
    string what;
    message_t first, a, b, c, next, after;
    record_t want [$];
    logic [71:0] want_trailer;

    what = counted ? "restart, lone result counted" : "restart";
    first = track_message(2, 0, ev, now - 20'd300);
    reset_merger(1, 5, first);
    wait_lone(1, WINDOW_CLEAR + 500);
    check(first_ready_cycle - release_cycle >= WINDOW_CLEAR,
          $sformatf("%s: ports closed for %0d cycles after the reset", what, first_ready_cycle - release_cycle));
    check(lone.size() == 1 && lone[0] == alone_record(first),
          $sformatf("%s: the result before any end-of-event word goes alone with FLAG_ALONE", what));
    check(trailers.size() == 0, $sformatf("%s: the lone result opens no event", what));

    queue_eoe(0, ev, 2);
    queue_eoe(1, ev, 1);
    queue_eoe(2, ev, counted ? 1 : 0);
    queue_eoe(3, ev, 0);
    cycles(40);
    a = track_message(0, 0, ev, now - 20'd200);
    b = timeout_message(0, 1, ev, now - 20'd200);
    c = track_message(1, 0, ev, now - 20'd150);
    send(0, a);
    send(12, b);
    send(9, c);
    wait_results(500);

    // the next event's result comes before its end-of-event words
    next = track_message(3, 0, ev + 1, now - 20'd100);
    send(3, next);
    wait_results(500);
    cycles(20);
    for (int n = 0; n < N_LINKS; n++) queue_eoe(n, ev + 1, n == 3 ? 1 : 0);
    after = track_message(1, 0, ev + 2, now - 20'd50);
    for (int n = 0; n < N_LINKS; n++) queue_eoe(n, ev + 2, n == 1 ? 1 : 0);
    cycles(40);
    send(11, after);

    wait_trailer(ev + 2, 2000);
    wait_trailer(ev, counted ? EVENT_DEADLINE + SCAN_DELAY : 2000);
    if (verbose > 0) show_trailers();

    want = '{record_of(a), record_of(b), record_of(c)};
    want_trailer = counted ? trailer(ev, 0, 3, 4, (1 << EVF_DEADLINE) | (1 << EVF_MISSING)) : trailer(ev, 0, 3, 3, 0);
    if (fault == "expect") want_trailer[51:36] = 16'(ev & 16'h0FFF);
    check_event(ev, want_trailer, want, what);
    check_event(ev + 1, trailer(ev + 1, 0, 1, 1, 0), '{record_of(next)}, what);
    check_event(ev + 2, trailer(ev + 2, 0, 1, 1, 0), '{record_of(after)}, what);
    check(lone.size() == 1 && drop_pulses == 0 && alone_pulses == 1,
          $sformatf("%s: one lone record and no dropped word (%0d lone, %0d drops)", what, lone.size(), drop_pulses));
    check(reset_errors == 0, $sformatf("%s: no port open in reset (%0d)", what, reset_errors));
  endtask

  // The 12-bit number in the records wraps from 0xFFF to 0x000 between
  // events 0x9FFF and 0xA000, and each result comes before its event's words
  task automatic case_wrap();
    int ev = 16'h9FFE;
    message_t m [4];
    reset_merger();
    cycles(WINDOW_CLEAR + 20);
    for (int n = 0; n < N_LINKS; n++) queue_eoe(n, ev, n == 0 ? 1 : 0);
    cycles(40);
    m[0] = track_message(0, 0, ev, now - 20'd100);
    send(1, m[0]);
    for (int k = 1; k < 4; k++) begin
      m[k] = track_message(1, 0, ev + k, now - 20'd100);
      send(2 + k, m[k]);
      wait_results(500);
      cycles(10);
      for (int n = 0; n < N_LINKS; n++) queue_eoe(n, ev + k, n == 1 ? 1 : 0);
    end
    for (int k = 0; k < 4; k++) wait_trailer(ev + k, 2000);
    for (int k = 0; k < 4; k++) check_event(ev + k, trailer(ev + k, 0, 1, 1, 0), '{record_of(m[k])}, "wrap");
    check(lone.size() == 0 && drop_pulses == 0, $sformatf("wrap: nothing alone or dropped (%0d, %0d)", lone.size(),
                                                          drop_pulses));
  endtask

  // DR-31: link 3 announces event S only after the skew allowance has marked
  // it missing, while S still waits for candidates of the other links. The
  // word must not make S wait for link 3. Link 3's word for the event before,
  // P, comes inside the allowance and counts as usual.
  task automatic case_late_eoe();
    int p = 16'hA002;
    int s = 16'hA003;
    int q = 16'hA004;
    longint opened;
    int drops_before;
    message_t p0, p3, s0, s1, s2, q0, late [2];

    opened = cycle;
    queue_eoe(0, p, 1);
    queue_eoe(1, p, 0);
    queue_eoe(2, p, 0);
    queue_eoe(0, s, 2);
    queue_eoe(1, s, 1);
    queue_eoe(2, s, 0);
    p0 = track_message(0, 0, p, now - 20'd100);
    s0 = track_message(0, 0, s, now - 20'd100);
    send(2, p0);
    send(4, s0);

    cycles(4000);
    queue_eoe(3, p, 1);
    cycles(500);
    p3 = track_message(3, 0, p, now - 20'd4000);
    send(6, p3);
    wait_trailer(p, 1000);
    check_event(p, trailer(p, 0, 2, 2, 0), '{record_of(p0), record_of(p3)}, "word inside the allowance");

    while (cycle < opened + SKEW_ALLOWANCE + SCAN_DELAY) @(posedge clk);
    check(!trailers.exists(s), "late word: the event stays open while its candidates are out");
    drops_before = drop_pulses;
    queue_eoe(3, s, 2);
    cycles(300);
    check(drop_pulses == drops_before + 1,
          $sformatf("late word: counted as a dropped word (%0d drops)", drop_pulses - drops_before));
    check(!trailers.exists(s), "late word: the event does not close on the word itself");

    s1 = timeout_message(0, 1, s, now - 20'd10000);
    s2 = track_message(1, 0, s, now - 20'd10000);
    send(8, s1);
    send(10, s2);
    wait_results(500);
    wait_trailer(s, EVENT_DEADLINE);
    check(trailers.exists(s) && trailer_cycle[s] - last_taken_cycle <= CLOSE_DELAY,
          $sformatf("late word: the event closes %0d cycles after its last announced candidate returned",
                    trailers.exists(s) ? trailer_cycle[s] - last_taken_cycle : -1));
    check_event(s, trailer(s, 4'b1000, 3, 3, 1 << EVF_SKEW), '{record_of(s0), record_of(s1), record_of(s2)},
                "late word");

    late[0] = track_message(3, 0, s, now - 20'd10000);
    late[1] = track_message(3, 1, s, now - 20'd10000);
    send(1, late[0]);
    send(3, late[1]);
    wait_lone(2, 1000);
    check(lone.size() == 2 && lone[0] == alone_record(late[0]) && lone[1] == alone_record(late[1]),
          "late word: the link's candidates go alone after the close");

    // A word just past the allowance is dropped before the scanner has
    // marked the link, because the core checks the allowance itself
    opened = cycle;
    queue_eoe(0, q, 1);
    queue_eoe(1, q, 0);
    queue_eoe(2, q, 0);
    q0 = track_message(0, 0, q, now - 20'd100);
    while (cycle < opened + SKEW_ALLOWANCE + 30) @(posedge clk);
    drops_before = drop_pulses;
    queue_eoe(3, q, 1);
    cycles(100);
    check(drop_pulses == drops_before + 1, $sformatf("word 30 cycles past the allowance dropped (%0d drops)",
                                                     drop_pulses - drops_before));
    send(7, q0);
    wait_trailer(q, 1000);
    check_event(q, trailer(q, 4'b1000, 1, 1, 1 << EVF_SKEW), '{record_of(q0)}, "word just past the allowance");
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
      res_data[p] = '0;
      res_last[p] = 1'b0;
      res_busy[p] = 0;
      port_queued[p] = 0;
      port_taken[p] = 0;
    end
    cycles(10);

    case_restart(0);
    case_restart(1);
    case_wrap();
    case_late_eoe();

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
