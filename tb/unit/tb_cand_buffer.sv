// Unit testbench of cand_buffer
`timescale 1ns/1ps
module tb_cand_buffer;
  import tb_pkg::*;
  import trkfit_pkg::*;

  localparam longint WRAP = longint'(1) << TSTAMP_W;

  // end-of-event queue of each partition: RAM entries, and the throttle marks
  localparam int EOE_ENTRIES = 1024;
  localparam int EOE_THROTTLE_ON = 8;
  localparam int EOE_THROTTLE_OFF = 4;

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
  word_t       link_word  [N_LINKS];
  logic        link_valid [N_LINKS];
  logic        link_ready [N_LINKS];
  logic [N_LINKS-1:0] link_locked = '1;
  logic [N_LINKS-1:0] throttle_req;
  word_t       eoe_word  [N_LINKS];
  tstamp_t     eoe_time  [N_LINKS];
  logic        eoe_valid [N_LINKS];
  logic        eoe_ready [N_LINKS];
  logic [N_ENGINES-1:0] engine_free = '0;
  beat_t       disp_data;
  tstamp_t     disp_tstamp;
  logic        disp_first;
  logic [N_ENGINES-1:0] disp_valid;
  beat_t       tmo_data;
  logic        tmo_valid, tmo_last;
  logic        tmo_ready = 1'b1;
  logic [9:0]  occupancy [N_LINKS];
  logic        timeout_pulse, overflow_pulse;
  logic [N_LINKS-1:0] stray_pulse, overrun_pulse;
  logic [11:0] reset_discards;

  cand_buffer dut (
    .clk, .rst, .now,
    .link_word, .link_valid, .link_ready, .link_locked, .throttle_req,
    .eoe_word, .eoe_time, .eoe_valid, .eoe_ready,
    .engine_free, .disp_data, .disp_tstamp, .disp_first, .disp_valid,
    .tmo_data, .tmo_valid, .tmo_last, .tmo_ready,
    .occupancy, .timeout_pulse, .overflow_pulse, .stray_pulse, .overrun_pulse, .reset_discards
  );

  // Error tally by kind, a few printed each
  int errors [string];

  function automatic void error(input string kind, input string text);
    if (!errors.exists(kind)) errors[kind] = 0;
    if (errors[kind] < 5) $display("[%0d] %s: %s", cycle, kind, text);
    errors[kind]++;
  endfunction

  function automatic int errors_of(input string kind);
    return errors.exists(kind) ? errors[kind] : 0;
  endfunction

  // Candidates. A candidate's id is {event, index}, so the header names it.
  localparam int ST_QUEUED = 0, ST_COMMITTED = 1, ST_DISPATCHED = 2, ST_TIMED_OUT = 3, ST_DISCARDED = 4;

  logic [16*36-1:0] slot_words [int];     // the sixteen words as dispatched, missing ones zero
  int               cand_link  [int];
  int               cand_state [int];
  longint           commit_cycle [int];
  tstamp_t          commit_now [int];
  int               next_id = 0;
  int               part_queue [N_LINKS][$];   // committed, in commit order, until seen leaving

  typedef struct packed {
    word_t       word;
    logic [31:0] id;
    logic        first;
    logic        last;
    logic [1:0]  kind;     // 0 candidate word, 1 end-of-event, 2 junk
    logic        overrun;  // hit word past the twelfth
    logic [4:0]  place;    // word number within its candidate
  } item_t;

  item_t link_queue [N_LINKS][$];
  int    link_rate [N_LINKS] = '{0, 0, 0, 0};   // chance of a word each cycle, in 1/1000

  // A top of 0 to 3 forces bits [35:34] of every seed and hit word to it,
  // and a top of 4 gives each of them 00 or 01 at random
  function automatic int queue_candidate(input int link, input int seeds, input int hits, input int top = -1);
    int id = next_id++;
    word_t header;
    word_t words [$];
    logic [16*36-1:0] slot = '0;
    header = {KIND_CAND, 4'(hits), 2'(seeds), 10'(id % 1024), 2'(link), 16'(id / 1024)};
    words.push_back(header);
    slot[15*36 +: 36] = header;
    for (int s = 0; s < seeds; s++) begin
      word_t w = {$urandom(), 4'($urandom())};
      if (top >= 0) w[35:34] = top == 4 ? 2'($urandom_range(1)) : 2'(top);
      words.push_back(w);
      slot[(14 - s) * 36 +: 36] = w;
    end
    for (int h = 0; h < hits; h++) begin
      word_t w = {4'($urandom_range(15)), 14'($urandom()), 18'($urandom())};
      if ($urandom_range(3) != 0) w[35:32] = 4'($urandom_range(11));
      if (top >= 0) w[35:34] = top == 4 ? 2'($urandom_range(1)) : 2'(top);
      words.push_back(w);
      if (h < MAX_HITS) slot[(11 - h) * 36 +: 36] = w;
    end
    foreach (words[i])
      link_queue[link].push_back('{word: words[i], id: 32'(id), first: i == 0, last: i == words.size() - 1,
                                   kind: 2'd0, overrun: i >= 1 + seeds + MAX_HITS, place: 5'(i)});
    slot_words[id] = slot;
    cand_link[id] = link;
    cand_state[id] = ST_QUEUED;
    return id;
  endfunction

  // the number after the last end-of-event word queued on each link
  int eoe_sent [N_LINKS] = '{0, 0, 0, 0};

  function automatic void queue_eoe(input int link, input int event_number, input int count);
    word_t w = {KIND_EOE, 6'd0, 10'(count), 2'(link), 16'(event_number)};
    eoe_sent[link] = (event_number + 1) % 65536;
    link_queue[link].push_back('{word: w, id: 32'(-1), first: 1'b1, last: 1'b1, kind: 2'd1, overrun: 1'b0,
                                 place: 5'd0});
  endfunction

  function automatic void queue_junk(input int link);
    word_t w = {2'($urandom_range(2, 3)), 34'($urandom())};
    link_queue[link].push_back('{word: w, id: 32'(-1), first: 1'b1, last: 1'b1, kind: 2'd2, overrun: 1'b0,
                                 place: 5'd0});
  endfunction

  function automatic void queue_random(input int link);
    int seeds = $urandom_range(9) == 0 ? $urandom_range(2) : 3;
    int hits = $urandom_range(19) == 0 ? $urandom_range(15) : $urandom_range(6, 12);
    int r = $urandom_range(99);
    void'(queue_candidate(link, seeds, hits));
    if (r < 15) queue_eoe(link, $urandom_range(3) == 0 ? $urandom_range(65535) : eoe_sent[link], $urandom_range(1023));
    else if (r < 17) queue_junk(link);
  endfunction

  // Link drivers. Each queue stands for the receiver's FIFO, which keeps
  // its words through a fit_clk reset. Queues in arrays are read with [0]
  // and delete(0), because pop_front() on them returns zero in Verilator 5.046.
  item_t  current [N_LINKS];
  bit     holding [N_LINKS] = '{0, 0, 0, 0};
  bit     link_pause [N_LINKS] = '{0, 0, 0, 0};
  int     partial [N_LINKS] = '{-1, -1, -1, -1};   // candidate whose header was taken
  longint partition_count [N_LINKS] = '{0, 0, 0, 0};  // committed, not yet seen leaving
  word_t  eoe_expected [N_LINKS][$];
  tstamp_t eoe_expected_time [N_LINKS][$];
  longint committed_total = 0;
  int     overflow_pulses = 0;
  int     held_headers = 0;
  logic [31:0] held_id [N_LINKS] = '{-1, -1, -1, -1};
  int     post_reset_checks = 0;
  logic   rst_before = 1'b1;
  bit     reset_test = 0;

  // Dropped words: taken at each port, and the pulses due, keyed by
  // {cycle, kind, link} with kind 0 stray and 1 overrun
  int stray_taken [N_LINKS] = '{0, 0, 0, 0};
  int overrun_taken [N_LINKS] = '{0, 0, 0, 0};
  int stray_seen [N_LINKS] = '{0, 0, 0, 0};
  int overrun_seen [N_LINKS] = '{0, 0, 0, 0};
  int pulse_due [longint];

  function automatic void expect_drop_pulse(input int n, input item_t it, input longint at);
    longint key;
    if (it.kind != 2'd2 && !it.overrun) return;
    key = at * 8 + (it.overrun ? 4 : 0) + n;
    if (!pulse_due.exists(key)) pulse_due[key] = 0;
    pulse_due[key]++;
  endfunction

  // Realignment at the ports. port_due follows the words still due for the
  // candidate open at each port, counted from its header, and a reset turns
  // them into words to drop.
  int          port_due [N_LINKS] = '{0, 0, 0, 0};
  int          drop_left [N_LINKS] = '{0, 0, 0, 0};
  logic [31:0] drop_id [N_LINKS] = '{-1, -1, -1, -1};
  int          drop_at_reset [N_LINKS] = '{0, 0, 0, 0};   // s + h - k at the last reset
  int          dropped_words [N_LINKS] = '{0, 0, 0, 0};
  int          dropped_overruns [N_LINKS] = '{0, 0, 0, 0};
  int          dropped_high = 0;    // dropped words of kind 10 or 11
  int          first_cycle_drops = 0;

  function automatic void drop_word(input int n, input item_t it);
    if (it.kind != 2'd0 || it.first || it.id != drop_id[n])
      error("item boundary", $sformatf("link %0d: word %h dropped, not of candidate %0d", n, it.word, drop_id[n]));
    drop_left[n]--;
    port_due[n]--;
    dropped_words[n]++;
    if (it.word[35]) dropped_high++;
    if (it.overrun) begin
      overrun_taken[n]++;
      dropped_overruns[n]++;
      expect_drop_pulse(n, it, cycle + 1);
    end
  endfunction

  function automatic void take_word(input int n, input item_t it);
    if (drop_left[n] > 0) begin
      drop_word(n, it);
      return;
    end

    // a word starts an item exactly when no candidate is open
    if ((port_due[n] == 0) != (it.kind != 2'd0 || it.first))
      error("item boundary", $sformatf("link %0d: word %h taken with %0d words due", n, it.word, port_due[n]));
    if (it.kind == 2'd0)
      port_due[n] = it.first ? int'(hdr_seeds(it.word)) + int'(hdr_hits(it.word)) : port_due[n] - 1;

    if (it.kind == 2'd1) begin
      eoe_expected[n].push_back(it.word);
      return;
    end
    if (it.kind == 2'd2) begin
      stray_taken[n]++;
      return;
    end
    if (it.overrun) overrun_taken[n]++;
    if (it.first) partial[n] = int'(it.id);
    if (it.last) begin
      int id = int'(it.id);
      partial[n] = -1;
      cand_state[id] = ST_COMMITTED;
      commit_cycle[id] = cycle;
      commit_now[id] = now;
      partition_count[n]++;
      committed_total++;
      part_queue[n].push_back(id);
    end
  endfunction

  // Port stage: the words taken from the link and not yet taken by the
  // partition. The partition takes the older one every cycle unless it is a
  // header at a full partition, or an end-of-event word that must go into
  // the queue's RAM while the RAM is full or needs a number or epoch entry
  // first. link_ready must be low exactly while two words are staged. A
  // locked link whose port is stalled must be throttled, except for at most
  // two cycles in a row, each after a cycle that wrote such an entry.
  item_t stage [N_LINKS][$];
  int    stage_eoe [N_LINKS] = '{0, 0, 0, 0};     // words in the end-of-event queue
  bit    stage_commit [N_LINKS] = '{0, 0, 0, 0};  // a last word was taken on the cycle before

  // End-of-event queue: the RAM's entries in write order, the entries in
  // its read and fetch stages (-1 for none), the epoch of the last epoch
  // entry and the number due for the next word (-1 for none since reset).
  // The words that are in none of these are in the head and spare
  // registers.
  localparam int ENTRY_WORD = 0, ENTRY_EPOCH = 1, ENTRY_NUMBER = 2;
  int    eoe_ram [N_LINKS][$];
  int    eoe_reads [N_LINKS][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}};
  int    eoe_epoch [N_LINKS] = '{-1, -1, -1, -1};
  int    eoe_number [N_LINKS] = '{-1, -1, -1, -1};
  bit    eoe_extra [N_LINKS] = '{0, 0, 0, 0};       // an entry held the word back this cycle
  int    eoe_free_stall [N_LINKS] = '{0, 0, 0, 0};  // stalled cycles in a row with the throttle low
  int    eoe_extra_entries = 0;
  int    eoe_free_stalls = 0;                       // stalled cycles allowed with the throttle low

  function automatic int eoe_words_behind(input int n);
    int c = 0;
    foreach (eoe_ram[n][i]) if (eoe_ram[n][i] == ENTRY_WORD) c++;
    for (int k = 0; k < 2; k++) if (eoe_reads[n][k] == ENTRY_WORD) c++;
    return c;
  endfunction

  // Whether the partition takes the end-of-event word in the older place.
  // It goes straight to the registers when the RAM is empty, no read is in
  // flight and the spare register is free. Otherwise it goes into the RAM,
  // after a number entry when its number is not the one due, and then after
  // an epoch entry when bits [19:7] of now differ from the last one. The
  // epoch entry carries the epoch of the next cycle, in which the word is
  // taken.
  function automatic bit eoe_takes(input int n, input int registered);
    int number = int'(stage[n][0].word[15:0]);
    int epoch = int'(now[19:7]);
    tstamp_t next = now + 1'b1;
    if (eoe_ram[n].size() == 0 && eoe_reads[n][0] < 0 && eoe_reads[n][1] < 0 && registered < 2) return 1;
    if (eoe_ram[n].size() >= EOE_ENTRIES) return 0;
    if (eoe_number[n] != number) begin
      eoe_ram[n].push_back(ENTRY_NUMBER);
      eoe_number[n] = number;
      eoe_extra[n] = 1;
      eoe_extra_entries++;
      return 0;
    end
    if (eoe_epoch[n] != epoch) begin
      eoe_ram[n].push_back(ENTRY_EPOCH);
      eoe_epoch[n] = int'(next[19:7]);
      eoe_extra[n] = 1;
      eoe_extra_entries++;
      return 0;
    end
    eoe_ram[n].push_back(ENTRY_WORD);
    eoe_number[n] = (number + 1) % 65536;
    return 1;
  endfunction

  function automatic void stage_step(input int n, input bit dropping);
    bit committing = stage_commit[n];
    bit extra = eoe_extra[n];
    bit pop, read;
    int registered;
    stage_commit[n] = 0;
    eoe_extra[n] = 0;
    // a reset throws the stage out, and its dropped words still pulse in
    // the second and third cycles after the deciding edge
    if (rst) begin
      for (int i = 0; i < stage[n].size(); i++) expect_drop_pulse(n, stage[n][i], cycle + 1 + i);
      stage[n].delete();
      stage_eoe[n] = 0;
      eoe_ram[n].delete();
      eoe_reads[n] = '{-1, -1};
      eoe_epoch[n] = -1;
      eoe_number[n] = -1;
      eoe_free_stall[n] = 0;
      return;
    end

    // port rule
    if (link_ready[n] !== 1'b1 && stage[n].size() < 2)
      error("link_ready low", $sformatf("link %0d, %0d words staged, older %h, %0d slots", n, stage[n].size(),
                                        stage[n].size() > 0 ? stage[n][0].word : 36'(0), occupancy[n]));
    if (link_ready[n] === 1'b1 && stage[n].size() >= 2)
      error("link stage", $sformatf("link %0d ready with two words staged, older %h, %0d slots", n,
                                    stage[n][0].word, occupancy[n]));
    registered = stage_eoe[n] - eoe_words_behind(n);
    if (eoe_valid[n] !== (registered > 0))
      error("link stage", $sformatf("link %0d eoe_valid %b with %0d end-of-event words taken, %0d in registers", n,
                                    eoe_valid[n], stage_eoe[n], registered));
    if (link_ready[n] !== 1'b1 && link_locked[n] && throttle_req[n] !== 1'b1) begin
      eoe_free_stall[n]++;
      eoe_free_stalls++;
      if (!extra || eoe_free_stall[n] > 2)
        error("throttle while stalled", $sformatf("link %0d stalled with throttle_req %b, %0d slots, %0d queued, %0d cycles",
                                                  n, throttle_req[n], occupancy[n], stage_eoe[n], eoe_free_stall[n]));
    end else begin
      eoe_free_stall[n] = 0;
    end

    // a read from the queue's RAM while fewer than two words are in the
    // registers, the read stage and the fetch stage after this cycle's pop,
    // an entry in the read stage counting as a word
    pop = eoe_valid[n] === 1'b1 && eoe_ready[n] === 1'b1;
    read = eoe_ram[n].size() > 0 &&
           registered + int'(eoe_reads[n][0] >= 0) + int'(eoe_reads[n][1] == ENTRY_WORD) < 2 + int'(pop);

    // older word to the partition
    if (stage[n].size() > 0) begin
      item_t older = stage[n][0];
      bit header = older.kind == 2'd0 && older.first;
      bit full = int'(occupancy[n]) + int'(committing) >= PART_SLOTS;
      if (header && full) begin
        if (held_id[n] != older.id) begin
          held_id[n] = older.id;
          held_headers++;
        end
      end else if (older.kind != 2'd1 || eoe_takes(n, registered)) begin
        if (older.kind == 2'd1) begin
          stage_eoe[n]++;
          eoe_expected_time[n].push_back(now);
        end
        if (older.kind == 2'd0 && older.last) stage_commit[n] = 1;
        expect_drop_pulse(n, older, cycle + 1);
        stage[n].delete(0);
      end
    end
    if (pop && stage_eoe[n] > 0) stage_eoe[n]--;
    eoe_reads[n][1] = eoe_reads[n][0];
    eoe_reads[n][0] = -1;
    if (read) begin
      eoe_reads[n][0] = eoe_ram[n][0];
      eoe_ram[n].delete(0);
    end

    // newest word from the port, unless it is dropped
    if (link_valid[n] === 1'b1 && link_ready[n] === 1'b1 && !dropping) begin
      stage[n].push_back(current[n]);
      if (stage[n].size() > 2) begin
        error("link stage", $sformatf("link %0d took a third word %h", n, current[n].word));
        stage[n].delete(0);
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < N_LINKS; n++) begin
      bit dropping;
      dropping = drop_left[n] > 0 && !rst;
      if (dropping && link_ready[n] !== 1'b1)
        error("ready while dropping", $sformatf("link %0d: link_ready %b with %0d words to drop", n, link_ready[n],
                                                drop_left[n]));
      if (dropping && rst_before && link_valid[n] === 1'b1) first_cycle_drops++;
      stage_step(n, dropping);
      if (link_valid[n] === 1'b1 && link_ready[n] === 1'b1) begin
        take_word(n, current[n]);
        holding[n] = 0;
      end
      if (reset_test && rst_before && !rst) begin
        post_reset_checks++;
        if (link_valid[n] !== 1'b1 || link_ready[n] !== 1'b1)
          error("first cycle after reset", $sformatf("link %0d valid %b ready %b", n, link_valid[n], link_ready[n]));
      end
      if (!holding[n] && link_queue[n].size() > 0 && !link_pause[n] &&
          (partial[n] >= 0 || $urandom_range(999) < link_rate[n])) begin
        current[n] = link_queue[n][0];
        link_queue[n].delete(0);
        holding[n] = 1;
      end
      link_valid[n] <= holding[n];
      link_word[n] <= holding[n] ? current[n].word : 36'(0);
    end
    rst_before = rst;
  end

  always @(posedge clk)
    if (overflow_pulse === 1'b1 && !rst) overflow_pulses++;

  // An unlocked link is throttled exactly while a locked link is
  always @(negedge clk)
    if (!rst)
      for (int n = 0; n < N_LINKS; n++)
        if (link_locked[n] !== 1'b1 && throttle_req[n] !== |(throttle_req & link_locked))
          error("unlocked throttle", $sformatf("link %0d: throttle_req %b, locked %b", n, throttle_req, link_locked));

  // Drop pulses against the words due, whatever rst does
  always @(posedge clk) begin
    longint key;
    bit     seen;
    int     due;
    for (int n = 0; n < N_LINKS; n++)
      for (int k = 0; k < 2; k++) begin
        key = cycle * 8 + k * 4 + n;
        seen = (k == 0 ? stray_pulse[n] : overrun_pulse[n]) === 1'b1;
        due = pulse_due.exists(key) ? pulse_due[key] : 0;
        if (seen && k == 0) stray_seen[n]++;
        if (seen && k == 1) overrun_seen[n]++;
        if (seen != (due > 0) || due > 1)
          error(k == 0 ? "stray pulse" : "overrun pulse",
                $sformatf("link %0d: pulse %b with %0d words due, rst %b", n, seen, due, rst));
        pulse_due.delete(key);
      end
  end

  // End-of-event port
  int eoe_stall = 0;      // chance of eoe_ready low, in 1/100
  int eoe_seen = 0;
  bit eoe_once [N_LINKS] = '{0, 0, 0, 0};   // eoe_ready high for the next cycle whatever the stall
  always @(posedge clk) begin
    for (int n = 0; n < N_LINKS; n++) begin
      if (eoe_valid[n] === 1'b1 && eoe_ready[n] === 1'b1 && !rst) begin
        eoe_seen++;
        if (eoe_expected[n].size() == 0) begin
          error("end-of-event", $sformatf("link %0d: unexpected word %h", n, eoe_word[n]));
        end else begin
          word_t w;
          tstamp_t t;
          w = eoe_expected[n][0];
          t = eoe_expected_time[n][0];
          eoe_expected[n].delete(0);
          eoe_expected_time[n].delete(0);
          if (eoe_word[n] !== w)
            error("end-of-event", $sformatf("link %0d: word %h, sent %h", n, eoe_word[n], w));
          if (eoe_time[n] - t > 1)
            error("end-of-event time", $sformatf("link %0d: time %0d, arrived %0d", n, eoe_time[n], t));
        end
      end
      eoe_ready[n] <= $urandom_range(99) >= eoe_stall || eoe_once[n];
      eoe_once[n] = 0;
    end
  end

  // Engines: idle (free when enabled), receiving eight beats, then fitting
  logic [N_ENGINES-1:0] engine_enable = '0;
  int     fit_min = 0, fit_max = 0;
  int     engine_state [N_ENGINES];
  int     engine_beat  [N_ENGINES];
  longint engine_until [N_ENGINES];
  beat_t  engine_beats [N_ENGINES][8];
  tstamp_t engine_stamp [N_ENGINES];
  logic [N_ENGINES-1:0] free_history [$];
  int     last_engine = N_ENGINES - 1;
  int     dispatched = 0;
  int     dispatch_order [$];

  function automatic void leave_partition(input int id, input bit timed_out);
    int n = cand_link[id];
    int pos = -1;
    foreach (part_queue[n][i])
      if (part_queue[n][i] == id) begin
        pos = i;
        break;
      end
    if (pos < 0) begin
      error("partition order", $sformatf("candidate %0d left twice or was never committed", id));
      return;
    end
    // Expired heads leave as timeouts ahead of younger ones, so a dispatch
    // may pass only candidates that are past the deadline.
    for (int i = 0; i < pos; i++)
      if (timed_out || cycle - commit_cycle[part_queue[n][i]] < DISPATCH_DEADLINE)
        error("partition order", $sformatf("link %0d: candidate %0d left before %0d", n, id, part_queue[n][i]));
    part_queue[n].delete(pos);
    partition_count[n]--;
  endfunction

  // Oldest first: the head of no other partition may be older, unless it is
  // new or near the deadline
  function automatic void check_oldest(input int id);
    int link = cand_link[id];
    for (int n = 0; n < N_LINKS; n++) begin
      int other;
      longint age;
      if (n == link || part_queue[n].size() == 0) continue;
      other = part_queue[n][0];
      age = cycle - commit_cycle[other];
      if (age >= 40 && age < DISPATCH_DEADLINE - 16 &&
          (commit_cycle[other] < commit_cycle[id] || (commit_cycle[other] == commit_cycle[id] && n < link)))
        error("oldest first", $sformatf("candidate %0d of link %0d sent while %0d of link %0d (older by %0d) waited",
                                        id, link, other, n, commit_cycle[id] - commit_cycle[other]));
    end
  endfunction

  function automatic void check_engine_choice(input int e);
    bit found = 0;
    for (int d = 5; d <= 7 && !found; d++) begin
      logic [N_ENGINES-1:0] f;
      bit ok;
      if (free_history.size() < d) continue;
      f = free_history[free_history.size() - d];
      ok = f[e];
      for (int k = (last_engine + 1) % N_ENGINES; k != e; k = (k + 1) % N_ENGINES)
        if (f[k]) ok = 0;
      if (ok) found = 1;
    end
    if (!found) error("engine choice", $sformatf("engine %0d after %0d is not the next free one", e, last_engine));
    last_engine = e;
  endfunction

  function automatic void finish_dispatch(input int e);
    logic [35:0] header = engine_beats[e][0][71:36];
    int id = int'({header[15:0], header[27:18]});
    logic [16*36-1:0] want;
    if (!slot_words.exists(id) || cand_state[id] != ST_COMMITTED) begin
      error("dispatch", $sformatf("engine %0d got an unknown or finished candidate, header %h", e, header));
      return;
    end
    want = slot_words[id];
    if (fault == "expect" && dispatched == 7) want[100] = !want[100];
    for (int b = 0; b < 8; b++)
      if (engine_beats[e][b] !== want[(7 - b) * 72 +: 72])
        error("dispatch data", $sformatf("candidate %0d beat %0d: %h, sent %h", id, b, engine_beats[e][b],
                                         want[(7 - b) * 72 +: 72]));
    if (engine_stamp[e] - commit_now[id] > 2)
      error("dispatch stamp", $sformatf("candidate %0d: %0d, committed at %0d", id, engine_stamp[e], commit_now[id]));
    cand_state[id] = ST_DISPATCHED;
    dispatched++;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (disp_valid !== '0) error("port in reset", "disp_valid during reset");
      for (int e = 0; e < N_ENGINES; e++) engine_state[e] = 0;
      last_engine = N_ENGINES - 1;
    end else begin
      if (disp_valid !== '0 && !$onehot(disp_valid))
        error("dispatch framing", $sformatf("disp_valid %b not one-hot", disp_valid));
      for (int e = 0; e < N_ENGINES; e++) begin
        if (disp_valid[e] === 1'b1) begin
          if (disp_first === 1'b1) begin
            if (engine_state[e] != 0)
              error("dispatch framing", $sformatf("engine %0d sent a candidate while not free", e));
            engine_state[e] = 1;
            engine_beat[e] = 0;
            engine_stamp[e] = disp_tstamp;
            check_engine_choice(e);
          end else if (engine_state[e] != 1) begin
            error("dispatch framing", $sformatf("engine %0d beat without disp_first", e));
            continue;
          end
          if (engine_beat[e] < 8) engine_beats[e][engine_beat[e]] = disp_data;
          if (engine_beat[e] == 0) begin
            logic [35:0] header;
            int id;
            header = disp_data[71:36];
            id = int'({header[15:0], header[27:18]});
            if (cand_state.exists(id)) begin
              if (cycle - commit_cycle[id] > DISPATCH_DEADLINE + 10)
                error("dispatch deadline", $sformatf("candidate %0d dispatched at age %0d", id, cycle - commit_cycle[id]));
              check_oldest(id);
              leave_partition(id, 0);
              dispatch_order.push_back(id);
            end
          end
          engine_beat[e]++;
          if (engine_beat[e] == 8) begin
            finish_dispatch(e);
            engine_state[e] = 2;
            engine_until[e] = cycle + longint'($urandom_range(fit_max, fit_min));
          end
        end else if (engine_state[e] == 1) begin
          error("dispatch framing", $sformatf("engine %0d: gap after beat %0d", e, engine_beat[e]));
          engine_state[e] = 0;
        end
        if (engine_state[e] == 2 && cycle >= engine_until[e]) engine_state[e] = 0;
      end
    end

    free_history.push_back(engine_free);
    if (free_history.size() > 16) void'(free_history.pop_front());
    for (int e = 0; e < N_ENGINES; e++)
      engine_free[e] <= engine_enable[e] && engine_state[e] == 0 && !(disp_valid[e] === 1'b1 && disp_first === 1'b1);
  end

  // Timeout port
  int     tmo_stall = 0;     // chance of tmo_ready low, in 1/100
  bit     tmo_hold = 0;      // tmo_ready held low
  bit     tmo_prompt = 0;    // tmo_ready always high and no dispatch competes
  int     tmo_limit = RESULT_BEATS;   // tmo_ready falls once this many beats of a record are taken
  beat_t  tmo_beats [$];
  longint tmo_first_cycle = 0;
  longint tmo_last_end = 0;
  int     timeouts = 0;
  int     timeout_pulses = 0;

  function automatic void finish_timeout();
    logic [35:0] w0 = tmo_beats[0][71:36];
    int id = -1;
    logic [16*36-1:0] slot;
    logic [35:0] header;
    logic [N_LAYERS-1:0] layers = '0;
    logic [HITID_W-1:0] ids [N_LAYERS];
    beat_t want [5];
    logic [FLAG_W-1:0] flags = '0;
    int hits;
    // Only 12 bits of the event number travel, so find the candidate by them
    foreach (cand_state[k])
      if (cand_state[k] == ST_COMMITTED && 12'(k / 1024) == w0[11:0] && 10'(k % 1024) == w0[21:12] &&
          2'(cand_link[k]) == w0[23:22]) id = k;
    if (id < 0) begin
      error("timeout", $sformatf("record %h names no waiting candidate", w0));
      return;
    end
    slot = slot_words[id];
    header = slot[15*36 +: 36];
    hits = int'(hdr_hits(header));
    for (int l = 0; l < N_LAYERS; l++) ids[l] = '0;
    for (int h = 0; h < hits && h < MAX_HITS; h++) begin
      logic [35:0] w = slot[(11 - h) * 36 +: 36];
      int layer = int'(hit_layer(w));
      if (layer < N_LAYERS && !layers[layer]) begin
        layers[layer] = 1'b1;
        ids[layer] = hit_id(w);
      end
    end
    flags[FLAG_TIMEOUT] = 1'b1;
    want[0] = {REC_FLAGGED, flags, hdr_hits(header), hdr_link(header), hdr_index(header), header[11:0],
               layers, 24'd0};
    want[1] = '0;
    want[2] = {2'b00, ids[4], ids[3], ids[2], ids[1], ids[0]};
    want[3] = {2'b00, ids[9], ids[8], ids[7], ids[6], ids[5]};
    want[4] = {12'd0, commit_now[id], layers, ids[11], ids[10]};
    for (int b = 0; b < 5; b++) begin
      beat_t mask = b == 4 ? {12'hfff, 20'h0, 40'hff_ffff_ffff} : '1;
      if (((tmo_beats[b] ^ want[b]) & mask) != 0)
        error("timeout record", $sformatf("candidate %0d beat %0d: %h, expected %h", id, b, tmo_beats[b], want[b]));
    end
    if (tmo_beats[4][59:40] - commit_now[id] > 2)
      error("timeout record", $sformatf("candidate %0d stamp %0d, committed at %0d", id, tmo_beats[4][59:40],
                                        commit_now[id]));
    if (tmo_first_cycle - commit_cycle[id] < DISPATCH_DEADLINE)
      error("timeout deadline", $sformatf("candidate %0d timed out at age %0d", id, tmo_first_cycle - commit_cycle[id]));
    if (tmo_prompt) begin
      longint due = commit_cycle[id] + DISPATCH_DEADLINE;
      if (tmo_last_end > due) due = tmo_last_end;
      if (tmo_first_cycle - due > 40)
        error("timeout delay", $sformatf("candidate %0d sent %0d cycles after it was due", id, tmo_first_cycle - due));
    end
    leave_partition(id, 1);
    cand_state[id] = ST_TIMED_OUT;
    timeouts++;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (tmo_valid !== 1'b0) error("port in reset", "tmo_valid during reset");
      for (int n = 0; n < N_LINKS; n++)
        if (eoe_valid[n] !== 1'b0 || link_ready[n] !== 1'b0)
          error("port in reset", $sformatf("link %0d: eoe_valid %b link_ready %b", n, eoe_valid[n], link_ready[n]));
      tmo_beats.delete();
    end else begin
      if (timeout_pulse === 1'b1) timeout_pulses++;
      if (tmo_valid === 1'b1 && tmo_ready === 1'b1) begin
        if (tmo_beats.size() == 0) tmo_first_cycle = cycle;
        tmo_beats.push_back(tmo_data);
        if ((tmo_last === 1'b1) != (tmo_beats.size() == RESULT_BEATS))
          error("timeout framing", $sformatf("tmo_last %b on beat %0d", tmo_last, tmo_beats.size() - 1));
        if (tmo_beats.size() == RESULT_BEATS) begin
          finish_timeout();
          tmo_beats.delete();
          tmo_last_end = cycle;
        end
      end
    end
    tmo_ready <= !tmo_hold && $urandom_range(99) >= tmo_stall && tmo_beats.size() < tmo_limit;
  end

  // Waits
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_links_idle(input int limit);
    int waited = 0;
    while (waited < limit && (link_queue[0].size() + link_queue[1].size() + link_queue[2].size() +
                              link_queue[3].size() > 0 || holding[0] || holding[1] || holding[2] || holding[3])) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (waited < limit && (part_queue[0].size() + part_queue[1].size() + part_queue[2].size() +
                              part_queue[3].size() > 0)) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic int count_state(input int st);
    int c = 0;
    foreach (cand_state[id]) if (cand_state[id] == st) c++;
    return c;
  endfunction

  // One dispatch to engine 0, then every engine off again
  task automatic dispatch_one();
    int start_count = dispatch_order.size();
    engine_enable = 12'h001;
    while (dispatch_order.size() == start_count) @(posedge clk);
    engine_enable = '0;
    cycles(32);
  endtask

  // Reset count. Nothing is taken at the first edge that samples rst high,
  // so the state at the falling edge after it is the state after the
  // deciding edge, and the count must show from the falling edge after the
  // next rising edge until the next reset.
  function automatic int expected_discards();
    int c = 0;
    foreach (cand_state[id]) if (cand_state[id] == ST_COMMITTED) c++;
    for (int n = 0; n < N_LINKS; n++) if (partial[n] >= 0) c++;
    return c;
  endfunction

  // The words still due at a reset are dropped after it. The source must
  // still hold exactly that many words of the open candidate, or the rule
  // and the bench disagree.
  function automatic void cut_words(input int n);
    int left = 0;
    if (partial[n] >= 0) drop_id[n] = 32'(partial[n]);
    drop_left[n] = port_due[n];
    drop_at_reset[n] = port_due[n];
    if (holding[n] && current[n].id == drop_id[n] && current[n].kind == 2'd0) left++;
    foreach (link_queue[n][i]) if (link_queue[n][i].id == drop_id[n] && link_queue[n][i].kind == 2'd0) left++;
    if (port_due[n] > 0 && left != port_due[n])
      error("item boundary", $sformatf("link %0d: %0d words due, %0d left in the source", n, port_due[n], left));
  endfunction

  function automatic void discard_all();
    foreach (cand_state[id]) if (cand_state[id] == ST_COMMITTED) cand_state[id] = ST_DISCARDED;
    for (int n = 0; n < N_LINKS; n++) begin
      cut_words(n);
      if (partial[n] >= 0) cand_state[partial[n]] = ST_DISCARDED;
      partial[n] = -1;
      part_queue[n].delete();
      partition_count[n] = 0;
      eoe_expected[n].delete();
      eoe_expected_time[n].delete();
    end
  endfunction

  int          resets = 0;
  int          last_discards = 0;
  logic        rst_sampled = 1'b1;
  bit          rst_rose = 0;
  bit          discards_known = 0;
  logic [11:0] discards_now = '0;
  logic [11:0] discards_next = '0;
  longint      falls = 0;
  longint      discards_from = -1;

  always @(posedge clk) begin
    if (rst && !rst_sampled) rst_rose = 1;
    rst_sampled = rst;
  end

  always @(negedge clk) begin
    falls++;
    if (falls == discards_from) begin
      discards_now = discards_next;
      discards_known = 1;
    end
    if (discards_known && reset_discards !== discards_now)
      error("reset count", $sformatf("reset %0d: reset_discards %0d, expected %0d", resets, reset_discards,
                                     discards_now));
    if (rst_rose) begin
      rst_rose = 0;
      last_discards = expected_discards();
      discard_all();
      discards_next = 12'(last_discards);
      discards_from = falls + 1;
      resets++;
    end
  end

  // A reset with ports checked in its first cycle after
  task automatic fit_reset(input int length);
    rst <= 1'b1;
    repeat (length + 1) @(posedge clk);
    // an end-of-event word and a header wait at the ports as the reset ends,
    // or the first word to drop where a candidate was cut
    for (int n = 0; n < N_LINKS; n++) begin
      if (n == 3 && drop_left[3] == 0) begin
        item_t it;
        queue_eoe(3, 7, 1);
        it = link_queue[3][link_queue[3].size() - 1];
        link_queue[3].delete(link_queue[3].size() - 1);
        if (holding[3]) link_queue[3].push_front(current[3]);
        current[3] = it;
        holding[3] = 1;
      end else if (!holding[n]) begin
        void'(queue_candidate(n, 3, 8));
        current[n] = link_queue[n][0];
        link_queue[n].delete(0);
        holding[n] = 1;
      end
    end
    @(posedge clk);
    reset_test = 1;
    rst <= 1'b0;
    cycles(100);
    reset_test = 0;
    check(reset_discards == 12'(last_discards) && errors_of("reset count") == 0,
          $sformatf("reset_discards %0d, expected %0d, %0d count errors so far", reset_discards, last_discards,
                    errors_of("reset count")));
  endtask

  // A reset raised and lowered at falling edges, so the last rising edge
  // before the call decides, and rst is sampled high at length rising edges.
  // Rising edges are avoided here because under Verilator the processes of
  // an edge see what a task assigns after waking on that same edge.
  task automatic cut_reset(input int length);
    @(negedge clk);
    rst <= 1'b1;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
  endtask

  // Phases

  // Nothing is due after the power-up reset, so a candidate whose header
  // waits at each port as it ends must come through whole
  task automatic phase_power_up();
    int ids [N_LINKS];
    bit ready = 1;
    bit whole = 1;
    link_rate = '{1000, 1000, 1000, 1000};
    for (int n = 0; n < N_LINKS; n++) ids[n] = queue_candidate(n, n, 9 + n, 4);
    cycles(10);
    @(negedge clk);
    rst <= 1'b0;
    #1;
    for (int n = 0; n < N_LINKS; n++)
      if (link_valid[n] !== 1'b1 || link_ready[n] !== 1'b1 || !current[n].first) ready = 0;
    wait_links_idle(200);
    cycles(20);
    for (int n = 0; n < N_LINKS; n++)
      if (occupancy[n] != 10'd1 || cand_state[ids[n]] != ST_COMMITTED) whole = 0;
    engine_enable = '1;
    fit_min = 20;
    fit_max = 40;
    wait_drained(500);
    engine_enable = '0;
    cycles(100);
    foreach (ids[n]) if (cand_state[ids[n]] != ST_DISPATCHED) whole = 0;
    check(ready && whole && dispatched == N_LINKS && realign_errors() == 0 && errors_of("partition order") == 0,
          "a header at every port in the first cycle after the power-up reset, each candidate dispatched whole");
  endtask

  task automatic phase_order();
    int ids [$];
    int sorted [$];
    int start_count = dispatch_order.size();
    int dispatched_start = dispatched;
    // engines off while four links commit in a fixed interleave, two of them
    // in the same cycle
    engine_enable = '0;
    link_rate = '{1000, 1000, 1000, 1000};
    for (int k = 0; k < 6; k++) begin
      ids.push_back(queue_candidate((k * 3) % 4, 3, 6 + k));
      cycles(40);
      wait_links_idle(200);
    end
    for (int k = 0; k < 2; k++) begin
      ids.push_back(queue_candidate(3, 0, 0));
      ids.push_back(queue_candidate(1, 0, 0));
      wait_links_idle(200);
      cycles(20);
    end
    cycles(50);
    check(dispatched == dispatched_start && timeouts == 0, "nothing leaves while no engine is free");
    sorted = ids;
    sorted.sort() with (commit_cycle[item] * 4 + cand_link[item]);
    engine_enable = '1;
    fit_min = 300;
    fit_max = 300;
    wait_drained(2000);
    begin
      bit same = dispatch_order.size() - start_count == sorted.size();
      for (int i = 0; same && i < sorted.size(); i++) if (dispatch_order[start_count + i] != sorted[i]) same = 0;
      check(same, $sformatf("dispatch order is commit order, lower link first on a tie (%0d candidates)",
                            sorted.size()));
      check(commit_cycle[ids[6]] == commit_cycle[ids[7]], "two links committed in one cycle");
    end
    cycles(400);
  endtask

  task automatic phase_throttle();
    engine_enable = '0;
    link_rate = '{1000, 1000, 0, 0};

    // an unlocked link is not throttled for its own partition
    link_locked = 4'b1101;
    repeat (THROTTLE_ON + 10) void'(queue_candidate(1, 0, 0));
    wait_links_idle(2000);
    cycles(20);
    check(throttle_req === 4'b0000, $sformatf("no throttle for an unlocked link at %0d slots", partition_count[1]));
    link_locked = 4'b1111;
    cycles(10);
    check(throttle_req === 4'b0010, "throttle high once the link is locked");

    // unlocked links follow the locked ones
    link_locked = 4'b0110;
    cycles(2);
    check(throttle_req === 4'b1011, $sformatf("unlocked links 0 and 3 throttled with link 1 (%b)", throttle_req));
    link_locked = 4'b0100;
    cycles(2);
    check(throttle_req === 4'b0000, $sformatf("no throttle while no locked link is throttled (%b)", throttle_req));
    link_locked = 4'b1111;
    cycles(2);
    engine_enable = '1;
    fit_min = 20;
    fit_max = 40;
    wait_drained(20000);
    engine_enable = '0;
    cycles(20);

    // thresholds on link 0
    repeat (THROTTLE_ON) void'(queue_candidate(0, 0, 0));
    wait_links_idle(2000);
    cycles(20);
    check(throttle_req === 4'b0000 && partition_count[0] == THROTTLE_ON,
          $sformatf("throttle low at %0d slots", partition_count[0]));
    void'(queue_candidate(0, 0, 0));
    wait_links_idle(100);
    cycles(20);
    check(throttle_req === 4'b0001, $sformatf("throttle high at %0d slots", partition_count[0]));

    // fill to the last slot, then one header more
    repeat (PART_SLOTS - THROTTLE_ON - 1) void'(queue_candidate(0, 3, 12));
    void'(queue_candidate(0, 1, 2));
    for (int waited = 0; waited < 5000 && (link_queue[0].size() > 0 || partition_count[0] < PART_SLOTS); waited++)
      @(posedge clk);
    cycles(20);
    check(partition_count[0] == PART_SLOTS && holding[0] && link_ready[0] === 1'b0 && link_ready[1] === 1'b1,
          $sformatf("header waits at a full partition (%0d slots, ready %b)", partition_count[0], link_ready[0]));
    check(overflow_pulses == 1 && held_headers == 1, $sformatf("one overflow pulse for the waiting header (%0d)",
                                                               overflow_pulses));
    check(occupancy[0] == 10'(PART_SLOTS), $sformatf("occupancy %0d at a full partition", occupancy[0]));

    // drain one at a time down to the release
    begin
      int bad = 0, steps = 0;
      while (partition_count[0] > THROTTLE_OFF - 2 && steps < 300) begin
        dispatch_one();
        steps++;
        if (throttle_req[0] !== (partition_count[0] >= THROTTLE_OFF) || occupancy[0] != 10'(partition_count[0])) begin
          bad++;
          if (bad < 4) $display("throttle %b, occupancy %0d at %0d slots", throttle_req[0], occupancy[0],
                                partition_count[0]);
        end
      end
      check(bad == 0 && steps > 200, $sformatf("throttle held to 288 slots and released below (%0d steps, %0d bad)",
                                               steps, bad));
    end
    engine_enable = '1;
    wait_drained(20000);
    cycles(20);
    check(throttle_req === 4'b0000, "every throttle released when drained");
  endtask

  // One word at a time, with numbers counting up from event_number, until
  // the queue's RAM is full. A number or epoch entry can fill it with the
  // last word still waiting in the port stage.
  task automatic fill_eoe_queue(input int n, inout int event_number, input int count);
    int words = 0;
    while (eoe_ram[n].size() < EOE_ENTRIES && stage[n].size() == 0 && words < 2 * EOE_ENTRIES) begin
      queue_eoe(n, event_number, count);
      event_number = (event_number + 1) % 65536;
      wait_links_idle(20);
      cycles(4);
      words++;
    end
  endtask

  // End-of-event words on link 2 while the merger takes none: the queue's
  // throttle marks, then words waiting behind a full queue
  task automatic take_one_eoe(input int n);
    int queued = stage_eoe[n];
    eoe_once[n] = 1;
    cycles(4);
    if (stage_eoe[n] != queued - 1) error("end-of-event", $sformatf("link %0d: one take left %0d of %0d queued", n,
                                                                    stage_eoe[n], queued));
  endtask

  task automatic phase_eoe_wait();
    int number;
    engine_enable = '1;
    fit_min = 20;
    fit_max = 40;
    eoe_stall = 100;
    link_rate = '{0, 1000, 1000, 0};
    cycles(4);

    // an unlocked link is not throttled for its own queue
    link_locked = 4'b1101;
    repeat (EOE_THROTTLE_ON + 4) queue_eoe(1, 1, 0);
    wait_links_idle(200);
    cycles(20);
    check(throttle_req === 4'b0000 && stage_eoe[1] == EOE_THROTTLE_ON + 4,
          $sformatf("no throttle for an unlocked link with %0d end-of-event words queued", stage_eoe[1]));
    link_locked = 4'b1111;
    cycles(10);
    check(throttle_req[1] === 1'b1, "throttle high once the link is locked");
    eoe_stall = 0;
    wait_drained(2000);
    for (int waited = 0; waited < 200 && stage_eoe[1] > 0; waited++) @(posedge clk);
    cycles(20);
    check(throttle_req[1] === 1'b0 && stage_eoe[1] == 0,
          $sformatf("throttle released when the queue drains (%0d queued)", stage_eoe[1]));
    eoe_stall = 100;

    // marks on link 2
    repeat (EOE_THROTTLE_ON) queue_eoe(2, 1, 3);
    wait_links_idle(200);
    cycles(20);
    check(throttle_req === 4'b0000 && stage_eoe[2] == EOE_THROTTLE_ON,
          $sformatf("throttle low with %0d end-of-event words queued", stage_eoe[2]));
    queue_eoe(2, 2, 4);
    wait_links_idle(200);
    cycles(20);
    check(throttle_req === 4'b0100, $sformatf("throttle high with %0d end-of-event words queued", stage_eoe[2]));
    begin
      int bad = 0;
      while (stage_eoe[2] > EOE_THROTTLE_OFF - 2) begin
        take_one_eoe(2);
        cycles(4);
        if (throttle_req[2] !== (stage_eoe[2] >= EOE_THROTTLE_OFF)) begin
          bad++;
          if (bad < 4) $display("throttle %b with %0d queued", throttle_req[2], stage_eoe[2]);
        end
      end
      check(bad == 0, $sformatf("throttle held to %0d queued words and released below (%0d bad)", EOE_THROTTLE_OFF,
                                bad));
    end

    // A full queue stalls the port, and the candidate behind waits. The
    // numbers run through the wrap at 65,535.
    number = 65000;
    fill_eoe_queue(2, number, 5);
    if (stage[2].size() == 0) queue_eoe(2, number, 5);
    void'(queue_candidate(2, 3, 8));
    cycles(40);
    check(link_ready[2] === 1'b0 && eoe_valid[2] === 1'b1 && eoe_ram[2].size() == EOE_ENTRIES &&
          stage_eoe[2] == eoe_words_behind(2) + 2 && stage[2].size() == 2 && stage[2][0].kind == 2'd1 &&
          throttle_req[2] === 1'b1,
          $sformatf("end-of-event word waits behind a full queue (%0d words queued, %0d in the RAM)", stage_eoe[2],
                    eoe_words_behind(2)));
    eoe_stall = 0;
    wait_links_idle(200);
    wait_drained(2000);
    for (int waited = 0; waited < 4 * EOE_ENTRIES && eoe_expected[2].size() > 0; waited++) @(posedge clk);
    cycles(50);
    check(eoe_expected[2].size() == 0 && link_ready[2] === 1'b1 && throttle_req === 4'b0000,
          "waiting end-of-event words passed on in order");

    // Words that reach the RAM path at sixteen phases of now around the end
    // of an epoch, first with consecutive numbers and then each after a
    // skipped number, so that a number or epoch entry falls on the last
    // cycle of an epoch. Each word needs an epoch entry, and the first one
    // and those after a skip a number entry.
    begin
      int time_errors = errors_of("end-of-event time");
      int extra_start = eoe_extra_entries;
      eoe_stall = 100;
      queue_eoe(2, 500, 1);
      queue_eoe(2, 501, 1);
      wait_links_idle(200);
      cycles(4);
      number = 502;
      for (int phase = 0; phase < 32; phase++) begin
        if (phase == 16) cycles(128);
        while (now[6:0] != 7'(118 + phase % 16)) @(posedge clk);
        queue_eoe(2, number + phase / 16, 2);
        number += 1 + phase / 16;
        wait_links_idle(200);
      end
      cycles(20);
      eoe_stall = 0;
      for (int waited = 0; waited < 800 && eoe_expected[2].size() > 0; waited++) @(posedge clk);
      cycles(20);
      check(eoe_expected[2].size() == 0 && errors_of("end-of-event time") == time_errors &&
            eoe_extra_entries - extra_start == 32 + 17,
            $sformatf("arrival times across epoch ends (%0d number and epoch entries)",
                      eoe_extra_entries - extra_start));
    end

    // A word that arrives while the last entry of the RAM is being read
    // must queue behind it. Two words fill the head and spare registers and
    // a third goes into the RAM, then one pop starts its read, and the
    // fourth word comes at offsets from three cycles before the pop to
    // seven after it.
    begin
      int port_errors = errors_of("end-of-event") + errors_of("link stage") + errors_of("link_ready low");
      for (int offset = -3; offset <= 7; offset++) begin
        eoe_stall = 100;
        number = 700 + 10 * (offset + 3);
        for (int k = 0; k < 3; k++) queue_eoe(2, number + k, 3);
        wait_links_idle(200);
        cycles(20);
        if (offset < 0) begin
          queue_eoe(2, number + 3, 3);
          cycles(-offset);
          eoe_once[2] = 1;
        end else begin
          eoe_once[2] = 1;
          cycles(offset);
          queue_eoe(2, number + 3, 3);
        end
        wait_links_idle(200);
        cycles(20);
        eoe_stall = 0;
        for (int waited = 0; waited < 200 && eoe_expected[2].size() > 0; waited++) @(posedge clk);
      end
      check(eoe_expected[2].size() == 0 &&
            errors_of("end-of-event") + errors_of("link stage") + errors_of("link_ready low") == port_errors,
            "a word that arrives while the RAM's last entry is read queues behind it");
    end
  endtask

  // Engines off past the deadline: every candidate times out at 300 us
  task automatic phase_timeout();
    engine_enable = '0;
    tmo_prompt = 1;
    link_rate = '{300, 300, 300, 300};
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < N_LINKS; n++) void'(queue_candidate(n, $urandom_range(3), $urandom_range(12)));
    wait_links_idle(5000);
    cycles(DISPATCH_DEADLINE + 1000);
    tmo_prompt = 0;
    check(timeouts == 24 && count_state(ST_COMMITTED) == 0,
          $sformatf("24 candidates timed out with no engine free (%0d timeouts)", timeouts));
    check(timeout_pulses == timeouts, $sformatf("one timeout_pulse per record (%0d)", timeout_pulses));

    // the merger stalls now and then while some expire and others are fitted
    tmo_stall = 50;
    for (int k = 0; k < 8; k++)
      for (int n = 0; n < N_LINKS; n++) void'(queue_candidate(n, 3, $urandom_range(6, 12)));
    wait_links_idle(5000);
    cycles(DISPATCH_DEADLINE - 200);
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < N_LINKS; n++) void'(queue_candidate(n, 3, 10));
    wait_links_idle(5000);
    engine_enable = '1;
    fit_min = 100;
    fit_max = 400;
    cycles(2000);
    wait_drained(40000);
    tmo_stall = 0;
  endtask

  // Random traffic with three fit_clk resets in the middle of it
  task automatic phase_random();
    engine_enable = '1;
    fit_min = 60;
    fit_max = 220;
    eoe_stall = 20;
    tmo_stall = 10;
    link_rate = '{250, 300, 200, 350};
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 300; k++)
        for (int n = 0; n < N_LINKS; n++) queue_random(n);
      for (int t = 0; t < 40; t++) begin
        cycles(500);
        if ($urandom_range(3) == 0) engine_enable = 12'($urandom()) | 12'h1;
        else engine_enable = '1;
        if (t == 20 && round < 3) fit_reset(5 + 20 * round);
      end
      engine_enable = '1;
    end
    wait_links_idle(100000);
    wait_drained(100000);
    cycles(500);
  endtask

  // Dropped words: stray words between candidates on each link, words of a
  // candidate whose top bits look like kind 10 or 11, and hit words past the twelfth
  task automatic phase_drop_words();
    int stray_start [N_LINKS], overrun_start [N_LINKS];
    int ids [$];
    int data_errors = errors_of("dispatch data");
    bit whole;
    foreach (stray_start[n]) begin
      stray_start[n] = stray_seen[n];
      overrun_start[n] = overrun_seen[n];
    end
    engine_enable = '1;
    fit_min = 20;
    fit_max = 40;
    link_rate = '{1000, 1000, 1000, 1000};
    for (int n = 0; n < N_LINKS; n++)
      for (int k = 0; k <= n; k++) begin
        void'(queue_candidate(n, 3, 12, 2 + k % 2));
        queue_junk(n);
      end
    for (int seeds = 0; seeds <= MAX_SEEDS; seeds++)
      for (int hits = MAX_HITS + 1; hits <= 15; hits++) ids.push_back(queue_candidate(1, seeds, hits));
    wait_links_idle(2000);
    wait_drained(2000);
    cycles(50);
    for (int n = 0; n < N_LINKS; n++)
      check(stray_seen[n] - stray_start[n] == n + 1,
            $sformatf("link %0d: one stray_pulse per stray word (%0d for %0d)", n, stray_seen[n] - stray_start[n],
                      n + 1));
    check(overrun_seen[1] - overrun_start[1] == 24 && overrun_seen[0] == overrun_start[0] &&
          overrun_seen[2] == overrun_start[2] && overrun_seen[3] == overrun_start[3],
          $sformatf("13 to 15 hits with 0 to 3 seeds give 24 overrun pulses on link 1 (%0d)",
                    overrun_seen[1] - overrun_start[1]));
    whole = 1;
    foreach (ids[i]) if (cand_state[ids[i]] != ST_DISPATCHED) whole = 0;
    check(whole && errors_of("dispatch data") == data_errors,
          "candidates with 13 to 15 hits dispatched with hits 0 to 11");
  endtask

  // Directed resets. Each case starts from an empty buffer and calls
  // reset_case in the active region of its deciding edge.
  function automatic int monitor_errors();
    return errors_of("reset count") + errors_of("stray pulse") + errors_of("overrun pulse") +
           errors_of("item boundary") + errors_of("ready while dropping");
  endfunction

  task automatic reset_case(input string what, input int want, input int length = 3);
    int errors_before = monitor_errors();
    cut_reset(length);
    cycles(6);
    check(last_discards == want && reset_discards == 12'(want) && monitor_errors() == errors_before,
          $sformatf("%s: reset_discards %0d, %0d by the bench's count, %0d expected, %0d count or pulse errors",
                    what, reset_discards, last_discards, want, monitor_errors() - errors_before));
  endtask

  task automatic empty_buffer();
    engine_enable = '0;
    link_rate = '{1000, 1000, 1000, 1000};
    link_pause = '{0, 0, 0, 0};
    wait_links_idle(2000);
    eoe_stall = 0;
    tmo_stall = 0;
    tmo_limit = RESULT_BEATS;
    cycles(2);
    cut_reset(2);
    cycles(10);
  endtask

  task automatic fill_partitions(input logic [N_LINKS-1:0] links);
    for (int n = 0; n < N_LINKS; n++) if (links[n]) repeat (PART_SLOTS) void'(queue_candidate(n, 0, 0));
    wait_links_idle(2000);
    cycles(20);
  endtask

  task automatic phase_reset_edges();
    int id, waited, number;
    word_t header;
    logic [11:0] old_value, seen [5];

    // a header taken at the deciding edge, before its partition opens a slot
    empty_buffer();
    id = queue_candidate(2, 3, 8);
    header = slot_words[id][15*36 +: 36];
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(link_valid[2] === 1'b1 && link_ready[2] === 1'b1 && link_word[2] === header) && waited < 100);
    @(posedge clk);
    reset_case("header taken at the deciding edge", 1);

    // a header waiting at a full partition
    empty_buffer();
    fill_partitions(4'b0001);
    id = queue_candidate(0, 3, 8);
    cycles(10);
    check(occupancy[0] == 10'(PART_SLOTS) && link_ready[0] === 1'b0 && stage[0].size() == 2 &&
          stage[0][0].id == id && stage[0][0].first, "a header waits at the full partition of link 0");
    reset_case("header waiting at a full partition", PART_SLOTS + 1);

    // a header with neither seeds nor hits waiting, and a header behind it
    empty_buffer();
    fill_partitions(4'b1000);
    id = queue_candidate(3, 0, 0);
    void'(queue_candidate(3, 2, 6));
    cycles(10);
    check(link_ready[3] === 1'b0 && stage[3].size() == 2 && stage[3][0].id == id && stage[3][1].first,
          "two headers staged at the full partition of link 3");
    reset_case("zero-word header waiting with a header behind it", PART_SLOTS + 2);

    // every partition full: two headers staged on links 0, 2 and 3, and on
    // link 1 a stray word behind the waiting header, which pulses in the
    // third cycle of the reset
    empty_buffer();
    fill_partitions(4'b1111);
    for (int n = 0; n < N_LINKS; n++) begin
      void'(queue_candidate(n, 0, 0));
      if (n == 1) queue_junk(1);
      else void'(queue_candidate(n, 3, 12));
    end
    cycles(10);
    check(stage[0].size() + stage[1].size() + stage[2].size() + stage[3].size() == 8 && stage[1][1].kind == 2'd2,
          "four full partitions with two words staged at each");
    reset_case("four full partitions, the largest count", 4 * (PART_SLOTS + 2) - 1, 6);

    // a header behind an end-of-event word that waits at a full queue, and
    // on link 1 a stray word in the same place
    empty_buffer();
    eoe_stall = 100;
    cycles(2);
    number = 10;
    fill_eoe_queue(2, number, 1);
    if (stage[2].size() == 0) queue_eoe(2, number, 1);
    number = 10;
    fill_eoe_queue(1, number, 0);
    id = queue_candidate(2, 3, 8);
    if (stage[1].size() == 0) queue_eoe(1, number, 0);
    queue_junk(1);
    cycles(12);
    check(stage[2].size() == 2 && stage[2][0].kind == 2'd1 && stage[2][1].id == id && stage[1].size() == 2 &&
          stage[1][1].kind == 2'd2 && eoe_valid[2] === 1'b1,
          "a header and a stray word behind waiting end-of-event words");
    reset_case("header behind a waiting end-of-event word", 1, 4);
    eoe_stall = 0;

    // a stray word and an overrun word in the older place at the deciding
    // edge, with rst still high when they pulse
    empty_buffer();
    queue_junk(1);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(link_valid[1] === 1'b1 && link_ready[1] === 1'b1 && link_word[1][35] === 1'b1) && waited < 100);
    @(posedge clk);
    reset_case("stray word taken at the deciding edge", 0, 4);
    empty_buffer();
    id = queue_candidate(0, 1, 14);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(link_valid[0] === 1'b1 && link_ready[0] === 1'b1 && current[0].id == id && current[0].last) &&
           waited < 100);
    @(posedge clk);
    reset_case("last of two overrun words taken at the deciding edge", 1, 4);

    // the eighth beat of a dispatch taken at the deciding edge, and on the
    // bus in the first cycle of the reset
    for (int on_bus = 0; on_bus < 2; on_bus++) begin
      empty_buffer();
      repeat (3) void'(queue_candidate(0, 3, 12));
      wait_links_idle(200);
      cycles(20);
      fit_min = 100000;
      fit_max = 100000;
      engine_enable = 12'h001;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(disp_valid[0] === 1'b1 && engine_state[0] == 1 && engine_beat[0] == 7 - on_bus) && waited < 200);
      @(posedge clk);
      reset_case(on_bus ? "eighth beat on the bus in the first cycle of the reset" :
                          "eighth beat taken at the deciding edge", on_bus ? 3 : 2);
    end

    // the last beat of a timeout record taken at the deciding edge, and
    // waiting with tmo_ready low across the reset
    for (int held = 0; held < 2; held++) begin
      empty_buffer();
      id = queue_candidate(3, 2, 7);
      wait_links_idle(200);
      tmo_limit = held ? RESULT_BEATS - 1 : RESULT_BEATS;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(tmo_valid === 1'b1 && tmo_last === 1'b1 && tmo_ready === !held) && waited < DISPATCH_DEADLINE + 200);
      if (held) cycles(3);
      else @(posedge clk);
      reset_case(held ? "timeout record's last beat held across the reset" :
                        "timeout record's last beat taken at the deciding edge", held);
    end
    tmo_limit = RESULT_BEATS;

    // a one-cycle reset, and back-to-back one-cycle resets with a header
    // taken in the one cycle between them
    empty_buffer();
    repeat (5) void'(queue_candidate(0, 1, 6));
    wait_links_idle(200);
    cycles(20);
    old_value = reset_discards;
    @(negedge clk);
    rst <= 1'b1;
    void'(queue_candidate(2, 1, 6));
    current[2] = link_queue[2][0];
    link_queue[2].delete(0);
    holding[2] = 1;
    for (int k = 0; k < 5; k++) begin
      @(negedge clk);
      seen[k] = reset_discards;
      rst <= (k == 1);
    end
    cycles(5);
    check(old_value != 12'd5 && seen[0] == old_value && seen[1] == 12'd5 && seen[2] == 12'd5 &&
          seen[3] == 12'd1 && seen[4] == 12'd1 && reset_discards == 12'd1,
          $sformatf("one-cycle resets back to back: reset_discards %0d, %0d, %0d, %0d, %0d after the first five edges",
                    seen[0], seen[1], seen[2], seen[3], seen[4]));

    // the count is held through a long reset and the traffic after it
    empty_buffer();
    repeat (7) void'(queue_candidate(1, 3, 3));
    wait_links_idle(200);
    cycles(5);
    reset_case("count held through a reset of 40 cycles", 7, 40);
    engine_enable = '1;
    fit_min = 20;
    fit_max = 40;
    repeat (20) void'(queue_candidate(1, 3, 3));
    wait_links_idle(2000);
    wait_drained(2000);
    cycles(1000);
    check(reset_discards == 12'd7 && errors_of("reset count") == 0, "count held while traffic runs after the reset");
    engine_enable = '0;
  endtask

  // Sweeps of the deciding edge over a dispatch, a timeout and streaming links
  task automatic phase_reset_sweeps();
    int first_beat = -1, first_tmo = -1;
    int errors_before;

    // over the start and the eight beats of one dispatch
    errors_before = errors_of("reset count");
    for (int d = 0; d <= 24; d++) begin
      longint start;
      empty_buffer();
      void'(queue_candidate(1, 3, 12));
      void'(queue_candidate(1, 2, 9));
      wait_links_idle(200);
      cycles(20);
      fit_min = 100000;
      fit_max = 100000;
      engine_enable = 12'h001;
      start = cycle;
      for (int k = 0; k < d; k++) begin
        @(posedge clk);
        if (first_beat < 0 && disp_valid[0] === 1'b1 && disp_first === 1'b1) first_beat = int'(cycle - start);
      end
      cut_reset(1 + d % 3);
    end
    check(first_beat >= 5 && first_beat + 7 <= 24 && errors_of("reset count") == errors_before,
          $sformatf("reset count with the deciding edge on each of 25 edges over a dispatch (first beat at %0d)",
                    first_beat));

    // over the expiry, the read and the five beats of one timeout record
    errors_before = errors_of("reset count");
    for (int d = 0; d <= 40; d++) begin
      int id;
      empty_buffer();
      id = queue_candidate(2, 3, 10);
      wait_links_idle(200);
      while (cand_state[id] != ST_COMMITTED) @(posedge clk);
      while (cycle < commit_cycle[id] + DISPATCH_DEADLINE - 4 + d) begin
        @(posedge clk);
        if (first_tmo < 0 && tmo_valid === 1'b1) first_tmo = int'(cycle - 1 - commit_cycle[id] - DISPATCH_DEADLINE);
      end
      cut_reset(1 + d % 4);
    end
    check(first_tmo >= 0 && first_tmo + RESULT_BEATS - 1 <= 36 && errors_of("reset count") == errors_before,
          $sformatf("reset count with the deciding edge on each of 41 edges over a timeout (first beat at %0d)",
                    first_tmo));

    // links streaming candidates with overrun words, stray and end-of-event
    // words, so that resets meet words in every place of the port stages
    errors_before = monitor_errors();
    for (int d = 0; d < 64; d++) begin
      empty_buffer();
      engine_enable = '1;
      fit_min = 20;
      fit_max = 60;
      eoe_stall = d % 4 == 3 ? 60 : 0;
      for (int n = 0; n < N_LINKS; n++)
        repeat (3) begin
          int r = $urandom_range(9);
          void'(queue_candidate(n, $urandom_range(3), $urandom_range(10, 15)));
          if (r < 3) queue_junk(n);
          else if (r < 5) queue_eoe(n, $urandom_range(65535), 3);
        end
      cycles(d % 32);
      cut_reset($urandom_range(1, 6));
      wait_links_idle(2000);
      wait_drained(2000);
      cycles(30);
    end
    eoe_stall = 0;
    check(monitor_errors() == errors_before,
          "reset count and drop pulses over 64 resets of streaming links");
    empty_buffer();
  endtask

  // Realignment after a reset. Each cut case takes word k of a candidate
  // (the header is word 0) at the deciding edge, with an end-of-event word,
  // a candidate and a stray word behind it, and these must come through
  // whole once the s + h - k words still due are dropped. With full set the
  // partition holds 512 slots, with zero_before a header with neither seeds
  // nor hits goes ahead of the candidate, and a second reset falls after
  // 'again' more words are dropped. The top of the seed and hit words is
  // that of queue_candidate.
  function automatic int realign_errors();
    return monitor_errors() + errors_of("link_ready low") + errors_of("link stage") + errors_of("end-of-event") +
           errors_of("dispatch") + errors_of("dispatch data") + errors_of("first cycle after reset");
  endfunction

  task automatic cut_case(input string what, input int link, input int seeds, input int hits, input int k,
                          input bit full = 0, input bit zero_before = 0, input int again = -1, input int top = 4);
    int id, behind, waited, due;
    int dropped_start, overrun_start, stray_start, errors_before;
    bit cut = 1;
    empty_buffer();
    if (full) fill_partitions(4'(1 << link));
    if (zero_before) void'(queue_candidate(link, 0, 0));
    id = queue_candidate(link, seeds, hits, top);
    queue_eoe(link, 21, 2);
    behind = queue_candidate(link, 3, 7, 4);
    queue_junk(link);
    due = k < seeds + hits ? seeds + hits - k : 0;
    dropped_start = dropped_words[link];
    overrun_start = overrun_seen[link];
    stray_start = stray_seen[link];
    errors_before = realign_errors();

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(link_valid[link] === 1'b1 && link_ready[link] === 1'b1 && current[link].id == id &&
                 current[link].place == k) && waited < 2000);
    if (waited >= 2000) cut = 0;
    link_pause[link] = again >= 0;
    @(posedge clk);
    reset_case(what, 1 + (full ? PART_SLOTS : 0) + (zero_before ? 1 : 0));

    // a second reset while words are still due
    if (again == 0) begin
      reset_case({what, ", second reset"}, 0);
      link_pause[link] = 0;
    end else if (again > 0) begin
      link_pause[link] = 0;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(dropped_words[link] - dropped_start == again - 1 && drop_left[link] > 0 &&
                   link_valid[link] === 1'b1 && link_ready[link] === 1'b1) && waited < 100);
      if (waited >= 100) cut = 0;
      @(posedge clk);
      reset_case({what, ", second reset"}, 0);
    end

    wait_links_idle(2000);
    cycles(20);
    check(cut && drop_at_reset[link] == (again > 0 ? due - again : due) &&
          dropped_words[link] - dropped_start == due && occupancy[link] == 10'd1 && partition_count[link] == 1 &&
          cand_state[behind] == ST_COMMITTED && eoe_expected[link].size() == 0 &&
          stray_seen[link] - stray_start == 1 &&
          overrun_seen[link] - overrun_start == (hits > MAX_HITS ? hits - MAX_HITS : 0) &&
          realign_errors() == errors_before,
          {$sformatf("%s: %0d words dropped, s + h - k = %0d, %0d due at the last reset, ", what,
                     dropped_words[link] - dropped_start, due, drop_at_reset[link]),
           $sformatf("%0d slot after, %0d overrun and %0d stray pulses, %0d errors", occupancy[link],
                     overrun_seen[link] - overrun_start, stray_seen[link] - stray_start,
                     realign_errors() - errors_before)});
    engine_enable = '1;
    fit_min = 20;
    fit_max = 40;
    wait_drained(2000);
    cycles(20);
    check(cand_state[behind] == ST_DISPATCHED && realign_errors() == errors_before,
          $sformatf("%s: the candidate behind dispatched whole", what));
  endtask

  task automatic phase_realign();
    int dropped_start, errors_before, resets_start;

    // cuts after 0, 1 and several body words, and none due
    cut_case("header in the older place at the deciding edge", 2, 3, 8, 0);
    cut_case("cut after one body word", 1, 3, 8, 1);
    cut_case("cut after five body words", 0, 2, 10, 5);
    cut_case("cut before the last body word", 3, 3, 12, 14);
    cut_case("last word taken at the deciding edge", 2, 3, 8, 11);
    cut_case("zero-word candidate taken at the deciding edge", 1, 0, 0, 0);
    cut_case("seed and hit words of kind 10 cut after two", 0, 3, 10, 2, 0, 0, -1, 2);
    cut_case("seed and hit words of kind 11 cut after seven", 3, 2, 14, 7, 0, 0, -1, 3);

    // at a full partition
    cut_case("header in the older place at a full partition", 0, 3, 8, 0, 1);
    cut_case("header waiting at a full partition, its first word in the skid place", 0, 3, 8, 1, 1);
    cut_case("zero-word header waiting at a full partition, a header behind it", 3, 2, 6, 0, 1, 1);
    cut_case("zero-word header waiting at a full partition, a zero-word header behind it", 3, 0, 0, 0, 1, 1);

    // a second reset with words still due
    cut_case("reset twice before a word is dropped", 1, 3, 12, 2, 0, 0, 0);
    cut_case("reset again after one word is dropped", 2, 1, 13, 0, 0, 0, 1);
    cut_case("reset again after four words are dropped", 1, 3, 12, 2, 0, 0, 4);

    // 13 to 15 hits, cut before the overrun words or among them
    for (int seeds = 0; seeds <= MAX_SEEDS; seeds++)
      for (int hits = MAX_HITS + 1; hits <= 15; hits++) begin
        cut_case($sformatf("%0d seeds and %0d hits, cut before the overrun words", seeds, hits), seeds, seeds, hits,
                 $urandom_range(seeds + MAX_HITS));
        if (hits > MAX_HITS + 1)
          cut_case($sformatf("%0d seeds and %0d hits, cut among the overrun words", seeds, hits), 3 - seeds, seeds,
                   hits, $urandom_range(seeds + MAX_HITS + 1, seeds + hits - 1));
      end

    // resets at random points of four streaming links whose seed and hit
    // words carry 00 or 01 on top, a third of them followed by a second
    dropped_start = dropped_words[0] + dropped_words[1] + dropped_words[2] + dropped_words[3];
    resets_start = resets;
    errors_before = realign_errors();
    for (int d = 0; d < 150; d++) begin
      empty_buffer();
      engine_enable = '1;
      fit_min = 20;
      fit_max = 60;
      eoe_stall = d % 4 == 3 ? 60 : 0;
      for (int n = 0; n < N_LINKS; n++) begin
        link_rate[n] = $urandom_range(300, 1000);
        repeat (3) begin
          int r = $urandom_range(9);
          void'(queue_candidate(n, $urandom_range(3), r < 3 ? $urandom_range(13, 15) : $urandom_range(12), 4));
          if (r < 2) queue_junk(n);
          else if (r < 5) queue_eoe(n, $urandom_range(65535), 3);
        end
      end
      cycles($urandom_range(70));
      cut_reset($urandom_range(1, 6));
      if (d % 3 == 0) begin
        cycles($urandom_range(8));
        cut_reset($urandom_range(1, 3));
      end
      wait_links_idle(3000);
      wait_drained(3000);
      cycles(30);
    end
    eoe_stall = 0;
    check(realign_errors() == errors_before &&
          dropped_words[0] + dropped_words[1] + dropped_words[2] + dropped_words[3] - dropped_start > 500,
          $sformatf("%0d resets over 150 runs of streaming links, %0d words dropped, %0d errors", resets - resets_start,
                    dropped_words[0] + dropped_words[1] + dropped_words[2] + dropped_words[3] - dropped_start,
                    realign_errors() - errors_before));
    empty_buffer();
  endtask

  // DR-10: a stall longer than the timestamp wrap
  task automatic phase_wrap();
    int timeouts_start = timeouts, dispatched_start = dispatched;
    engine_enable = '0;
    tmo_hold = 1;
    link_rate = '{1000, 1000, 1000, 1000};
    for (int k = 0; k < 3; k++)
      for (int n = 0; n < N_LINKS; n++) void'(queue_candidate(n, 3, 9));
    wait_links_idle(1000);
    // release when the oldest looks about 300 cycles old modulo the wrap
    cycles(int'(WRAP) + 300 - 60);
    engine_enable = '1;
    tmo_hold = 0;
    fit_min = 20;
    fit_max = 40;
    wait_drained(5000);
    check(timeouts - timeouts_start == 12 && dispatched == dispatched_start,
          $sformatf("after a stall past the wrap all 12 time out (%0d timeouts, %0d fitted)",
                    timeouts - timeouts_start, dispatched - dispatched_start));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("verbose=%d", verbose));
    for (int n = 0; n < N_LINKS; n++) begin
      link_valid[n] = 1'b0;
      link_word[n] = '0;
      eoe_ready[n] = 1'b1;
    end
    for (int e = 0; e < N_ENGINES; e++) engine_state[e] = 0;
    phase_power_up();
    phase_order();
    phase_throttle();
    phase_eoe_wait();
    phase_timeout();
    phase_random();
    phase_drop_words();
    phase_reset_edges();
    phase_reset_sweeps();
    phase_realign();
    if (!$test$plusargs("short")) phase_wrap();

    cycles(100);
    check(count_state(ST_QUEUED) == 0 && count_state(ST_COMMITTED) == 0,
          $sformatf("every candidate left (%0d queued, %0d waiting)", count_state(ST_QUEUED), count_state(ST_COMMITTED)));
    $display("%0d candidates: %0d dispatched, %0d timed out, %0d discarded by resets; %0d end-of-event words, %0d number and epoch entries, %0d stalled cycles unthrottled",
             next_id, count_state(ST_DISPATCHED), count_state(ST_TIMED_OUT), count_state(ST_DISCARDED), eoe_seen,
             eoe_extra_entries, eoe_free_stalls);
    check(dispatched > 3000 && timeouts > 30, "enough traffic");
    check(post_reset_checks == 3 * N_LINKS, $sformatf("ports checked in the first cycle after %0d resets",
                                                       post_reset_checks / N_LINKS));
    foreach (eoe_expected[n])
      check(eoe_expected[n].size() == 0, $sformatf("link %0d: every end-of-event word passed on", n));
    for (int n = 0; n < N_LINKS; n++)
      check(stray_seen[n] == stray_taken[n] && overrun_seen[n] == overrun_taken[n] && stray_taken[n] > 0 &&
            overrun_taken[n] > 0, $sformatf("link %0d: %0d stray and %0d overrun pulses for %0d and %0d words taken",
                                            n, stray_seen[n], overrun_seen[n], stray_taken[n], overrun_taken[n]));
    check(resets > 150, $sformatf("%0d resets, each count checked", resets));
    for (int n = 0; n < N_LINKS; n++)
      check(dropped_words[n] > 0 && dropped_overruns[n] > 0,
            $sformatf("link %0d: %0d words dropped after resets, %0d of them overrun words", n, dropped_words[n],
                      dropped_overruns[n]));
    check(first_cycle_drops > 0 && dropped_high > 0,
          $sformatf("a word dropped in the first cycle after %0d resets, %0d dropped words of kind 10 or 11",
                    first_cycle_drops, dropped_high));
    begin
      string kinds [$] = '{"dispatch data", "dispatch framing", "dispatch stamp", "dispatch deadline", "engine choice",
                           "oldest first", "partition order", "timeout", "timeout record", "timeout framing",
                           "timeout deadline", "timeout delay", "end-of-event", "end-of-event time", "link_ready low",
                           "link stage", "port in reset", "first cycle after reset", "dispatch", "reset count",
                           "stray pulse", "overrun pulse", "item boundary", "ready while dropping",
                           "throttle while stalled"};
      foreach (kinds[i]) check(errors_of(kinds[i]) == 0, $sformatf("%s: %0d errors", kinds[i], errors_of(kinds[i])));
      foreach (errors[k]) begin
        bit listed;
        listed = 0;
        foreach (kinds[i]) if (kinds[i] == k) listed = 1;
        if (!listed) check(0, $sformatf("%s: %0d errors", k, errors[k]));
      end
    end
    finish_test();
  end

  initial begin
    #40ms;
    fail("time limit");
    finish_test();
  end

endmodule
