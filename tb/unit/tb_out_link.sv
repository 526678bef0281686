// Directed testbench of out_link, driven at its ports
`timescale 1ns/1fs
module tb_out_link;
  import tb_pkg::*;
  import trkfit_pkg::*;

  string fault = "";

  // Late rule, in fit_clk cycles of age at the pins
  localparam int  LATE_AGE = 395 * FIT_MHZ;
  localparam int  EARLY_ALLOWED = 30;
  localparam int  HOLD_US = 500;
  localparam real SYMBOL_NS = 1.0e3 / 60.0;
  // A frame whose /S/ reaches the pins this long after the throttle pin
  // rose must be empty. It covers the synchronizer and the lane pipeline.
  localparam real THROTTLE_SEEN_NS = 100.0;

  // Clocks. tx_eclk and tx_sclk come from one source, phase-aligned as at PLL 2.
  localparam real FIT_PERIOD = 1.0e3 / 90.0;
  localparam real ECLK_HALF = 1.0e3 / 300.0 / 2.0;

  logic fit_clk = 1'b0;
  logic tx_eclk = 1'b0;
  logic tx_sclk = 1'b0;

  always #(FIT_PERIOD / 2.0) fit_clk = ~fit_clk;

  always begin
    #(ECLK_HALF);
    tx_eclk = 1'b1;
    tx_sclk = ~tx_sclk;
    #(ECLK_HALF);
    tx_eclk = 1'b0;
  end

  // Device under test. Each reset is driven from its own clock's edge on a
  // request from the test, so it is synchronous as in the image.
  bit          fit_rst_request = 1;
  bit          tx_rst_request = 1;
  logic        fit_rst = 1'b1;
  logic        tx_rst = 1'b1;

  always @(posedge tx_sclk) tx_rst <= tx_rst_request;

  word_t       rec_word = '0;
  logic        rec_valid = 1'b0;
  logic        rec_end = 1'b0;
  logic        rec_ready;
  tstamp_t     rec_tstamp = '0;
  tstamp_t     now = '0;
  logic [3:0]  lvds_data;
  logic        lvds_clk;
  logic        farm_throttle = 1'b0;
  logic        frame_pulse, late_pulse;
  logic [10:0] fifo_used;

  out_link dut (
    .fit_clk, .fit_rst, .rec_word, .rec_valid, .rec_end, .rec_ready, .rec_tstamp, .now,
    .tx_eclk, .tx_sclk, .tx_rst, .lvds_data, .lvds_clk, .farm_throttle_pin(farm_throttle),
    .frame_pulse, .late_pulse, .fifo_used
  );

  tb_link_sink #(.NAME("output link")) sink (.clk_in(lvds_clk), .data_in(lvds_data));

  // Records waiting to be written, a word at a time, with the age that the
  // record's commit timestamp gives it when its first word is offered
  word_t  queued_word [$];
  bit     queued_end [$];
  bit     queued_first [$];
  longint queued_age [$];

  // Words taken by out_link, in order, with their record's commit count
  word_t   sent_word [$];
  bit      sent_first [$];
  longint  sent_commit [$];
  realtime sent_time [$];
  int      committed = 0;
  word_t   record_head = '0;
  int      record_taken = 0;

  // Free-running timestamp. `now` shows now_count between fit_clk edges,
  // and now_since is the time it took that value.
  longint  now_count = 1_000_000;
  realtime now_since = 0.0;
  longint  head_commit = 0;
  bit      offering = 0;
  int      reset_takes = 0;
  int      reset_edges = 0;
  int      reset_offers = 0;
  int      late_pulses = 0;
  bit      in_reset = 0;
  int      first_after_reset = -1;

  always @(posedge fit_clk) begin
    now_count = now_count + 1;
    now_since = $realtime;
    now <= tstamp_t'(now_count);
    late_pulses += int'(late_pulse === 1'b1);
    fit_rst <= fit_rst_request;

    if (!fit_rst && in_reset) first_after_reset = int'(rec_valid === 1'b1 && rec_ready === 1'b1);
    in_reset = fit_rst;
    if (fit_rst) begin
      reset_edges++;
      reset_offers += int'(rec_valid === 1'b1);
      if (rec_valid === 1'b1 && rec_ready !== 1'b0) reset_takes++;
    end else if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if (queued_first[0]) begin
        record_head = rec_word;
        record_taken = 0;
      end
      record_taken++;
      sent_word.push_back(rec_word);
      sent_first.push_back(queued_first[0]);
      sent_commit.push_back(head_commit);
      sent_time.push_back($realtime);
      if (rec_end || record_taken == record_words(record_head)) committed = sent_word.size();
      void'(queued_word.pop_front());
      void'(queued_end.pop_front());
      void'(queued_first.pop_front());
      void'(queued_age.pop_front());
      offering = 0;
    end

    if (!offering && queued_word.size() > 0) begin
      if (queued_first[0]) begin
        head_commit = now_count - queued_age[0];
        rec_tstamp <= tstamp_t'(head_commit);
      end
      rec_word <= queued_word[0];
      rec_end <= queued_end[0];
      offering = 1;
    end
    rec_valid <= offering;
  end

  function automatic real count_at(input realtime t);
    return real'(now_count) + (t - now_since) / FIT_PERIOD;
  endfunction

  // Record builders
  int candidate = 0;

  function automatic void queue_record(input word_t words [$], input bit last, input longint age);
    foreach (words[i]) begin
      queued_word.push_back(words[i]);
      queued_first.push_back(i == 0);
      queued_end.push_back(last && i == words.size() - 1);
      queued_age.push_back(age);
    end
  endfunction

  function automatic word_t random_word();
    return {4'($urandom()), 32'($urandom())};
  endfunction

  function automatic void queue_track(input int event_number, input bit alone, input longint age);
    word_t words [$];
    logic [FLAG_W-1:0] flags = '0;
    flags[FLAG_ALONE] = alone;
    candidate++;
    words.push_back({REC_TRACK, flags, 4'($urandom_range(12, 6)), 12'(candidate), 12'(event_number)});
    repeat (3) words.push_back(random_word());
    queue_record(words, alone, age);
  endfunction

  function automatic void queue_flagged(input int event_number, input bit alone, input longint age);
    word_t words [$];
    logic [FLAG_W-1:0] flags = '0;
    flags[$urandom_range(FLAG_TIMEOUT, FLAG_CHI2)] = 1'b1;
    flags[FLAG_ALONE] = alone;
    candidate++;
    words.push_back({REC_FLAGGED, flags, 4'($urandom_range(12)), 12'(candidate), 12'(event_number)});
    words.push_back(random_word());
    queue_record(words, alone, age);
  endfunction

  // A trailer carries its close time, which can be far older than the ceiling
  function automatic void queue_trailer(input int event_number, input int records, input bit link3_missing,
                                        input longint age);
    word_t words [$];
    words.push_back({REC_TRAILER, link3_missing, 3'($urandom()), 2'b00, 12'(records), 16'(event_number)});
    words.push_back({12'($urandom()), 12'($urandom()), 6'd0, 6'($urandom())});
    queue_record(words, 1'b1, age);
  endfunction

  // A group of records ends with its trailer, and a lone record stands alone
  int event_number = 16'h4F00;

  task automatic queue_group(input int records, input longint age_low, input longint age_high,
                             input longint trailer_age);
    for (int r = 0; r < records; r++) begin
      if ($urandom_range(3) == 0) queue_flagged(event_number, 1'b0, $urandom_range(age_high, age_low));
      else                        queue_track(event_number, 1'b0, $urandom_range(age_high, age_low));
    end
    queue_trailer(event_number, records, $urandom_range(1), trailer_age);
    event_number++;
  endtask

  task automatic queue_lone(input longint age);
    if ($urandom_range(1) == 0) queue_track(event_number - 1, 1'b1, age);
    else                        queue_flagged(event_number - 1, 1'b1, age);
  endtask

  // Receiver: every good frame is checked against the words taken, word by
  // word, and must hold whole records
  int      received = 0;
  int      record_left = 0;
  int      stream_errors = 0;
  int      split_records = 0;
  int      frames_with_data = 0;
  int      late_missed = 0;
  int      late_early = 0;
  int      late_held = 0;
  int      late_flagged = 0;
  int      trailers_seen = 0;
  int      trailers_late = 0;
  int      old_records = 0;
  real     largest_unflagged = 0.0;
  real     smallest_flagged = 1.0e9;
  real     last_age = 0.0;

  realtime throttle_rise = 0.0;
  realtime throttle_fall = 0.0;
  bit      throttle_tried = 0;
  int      throttled_frames_with_data = 0;
  int      throttled_frames = 0;
  realtime hold_end = 0.0;

  bit      after_tx_reset = 0;
  int      cut_index = 0;
  int      cut_words = 0;
  int      cut_sequence = 0;
  int      resent_index = -1;
  int      resent_words = 0;
  int      resent_sequence = 0;

  // Words of records cut by a fit_clk reset, which must never reach the pins
  bit      cut_word [word_t];
  int      cut_words_seen = 0;
  int      watch_index = -1;
  int      errors_at_watch = -1;

  function automatic int record_words(input word_t w0);
    return (w0[35:34] == REC_TRACK) ? 4 : 2;
  endfunction

  function automatic void stream_error(input string text);
    if (stream_errors < 10) $display("[%0t] %s", $realtime, text);
    stream_errors++;
  endfunction

  function automatic void where_sent(input word_t w);
    foreach (sent_word[k]) if (sent_word[k] == w) $display("  %h is word %0d written", w, k);
  endfunction

  always @(sink.frame_done) begin
    realtime frame_end;
    realtime start;
    int n;
    frame_end = $realtime;
    start = sink.last_start_time;
    n = sink.word_q.size();
    if (n != sink.n_words) stream_error($sformatf("frame of %0d words gave %0d", sink.n_words, n));
    if (n > 0) frames_with_data++;

    if (throttle_tried && start > throttle_rise + THROTTLE_SEEN_NS &&
        (farm_throttle || start < throttle_fall)) begin
      throttled_frames++;
      if (n > 0) throttled_frames_with_data++;
    end

    if (after_tx_reset && resent_index < 0) begin
      resent_index = received;
      resent_words = n;
      resent_sequence = int'(sink.frame_seq);
    end

    for (int i = 0; i < n; i++) begin
      word_t got, want, unflagged;
      got = sink.word_q.pop_front();
      void'(sink.word_time.pop_front());
      unflagged = got;
      unflagged[28 + FLAG_LATE] = 1'b0;
      if (cut_word.exists(got) || cut_word.exists(unflagged)) begin
        cut_words_seen++;
        stream_error($sformatf("word %h of a cut record arrived as word %0d", got, received));
      end
      if (received >= sent_word.size()) begin
        stream_error($sformatf("word %h arrived beyond the %0d words written", got, sent_word.size()));
        continue;
      end
      want = sent_word[received];
      if (record_left == 0) begin
        if (!sent_first[received]) stream_error($sformatf("word %0d arrives where a record should start", received));
        record_left = record_words(want);
      end

      if (sent_first[received] && want[35:34] == REC_TRAILER) begin
        trailers_seen++;
        if (fault == "expect") want[28 + FLAG_LATE] = 1'b1;
        if (got[28 + FLAG_LATE] != want[28 + FLAG_LATE]) trailers_late++;
      end else if (sent_first[received]) begin
        realtime leave;
        real age;
        bit flagged, exempt;
        // The record leaves with the payload symbol time of its first bit,
        // which is followed by the rest of the payload, the CRC and /T/. The
        // sink reports /T/ within a bit time of its end.
        leave = frame_end - real'(sink.n_sym - (36 * i) / 32 + 2) * SYMBOL_NS;
        age = count_at(leave) - real'(sent_commit[received]);
        flagged = got[28 + FLAG_LATE];
        last_age = age;
        exempt = hold_end > 0.0 && sent_time[received] < hold_end && leave > hold_end;
        if (verbose > 0 && age > real'(LATE_AGE - 16) && age < real'(LATE_AGE + 16))
          $display("near the ceiling: age %0.2f flagged %0d commit mod 8 %0d", age, flagged, sent_commit[received] % 8);
        if (age >= real'(LATE_AGE)) old_records++;
        if (flagged) late_flagged++;
        if (age >= real'(LATE_AGE) && !flagged) begin
          late_missed++;
          if (late_missed <= 5) $display("[%0t] record %0d not flagged at age %0.1f cycles", $realtime, received, age);
        end
        if (flagged && exempt && age < real'(LATE_AGE)) late_held++;
        else if (flagged && age < real'(LATE_AGE - EARLY_ALLOWED)) begin
          late_early++;
          if (late_early <= 5) $display("[%0t] record %0d flagged at age %0.1f cycles", $realtime, received, age);
        end
        if (!exempt) begin
          if (flagged && age < smallest_flagged) smallest_flagged = age;
          if (!flagged && age > largest_unflagged) largest_unflagged = age;
        end
        got[28 + FLAG_LATE] = 1'b0;
      end

      if (got !== want) begin
        stream_error($sformatf("word %0d (word %0d of a frame of %0d) is %h, expected %h", received, i, n, got, want));
        if (verbose > 0) where_sent(got);
      end
      received++;
      record_left--;
      if (received == watch_index) errors_at_watch = stream_errors;
    end
    if (record_left != 0) begin
      split_records++;
      record_left = 0;
    end
  end

  // Waits
  task automatic fit_cycles(input int n);
    repeat (n) @(posedge fit_clk);
  endtask

  task automatic wait_sent(input int limit_us);
    realtime limit;
    limit = $realtime + real'(limit_us) * 1.0e3;
    while ($realtime < limit && (queued_word.size() > 0 || received < committed)) fit_cycles(10);
  endtask

  task automatic wait_mid_frame(input int min_words, input int limit_us);
    realtime limit;
    limit = $realtime + real'(limit_us) * 1.0e3;
    // The sink's parser state 2 is F_PAYLOAD. The framer runs a few symbol
    // times ahead of the pins, so we keep well clear of the frame's end.
    while ($realtime < limit &&
           !(int'(sink.fstate) == 2 && sink.n_words >= min_words && sink.payload.size() > 10 &&
             sink.payload.size() < sink.n_sym - 20))
      @(posedge tx_sclk);
  endtask

  // Normal traffic of young records, in groups and alone
  task automatic case_traffic();
    for (int g = 0; g < 60; g++) begin
      queue_group($urandom_range(8), 0, 2000, 100);
      if ($urandom_range(3) == 0) queue_lone($urandom_range(3000));
      fit_cycles($urandom_range(120));
    end
    wait_sent(200);
    check(received == committed && committed > 0, $sformatf("traffic: %0d of %0d words received", received, committed));
    check(late_flagged == 0, $sformatf("traffic: no young record flagged late (%0d)", late_flagged));
  endtask

  // Records around the ceiling, and trailers that closed long before it
  task automatic case_ceiling();
    for (int g = 0; g < 150; g++) begin
      queue_group($urandom_range(3, 1), LATE_AGE - 400, LATE_AGE + 100, LATE_AGE + $urandom_range(20000));
      fit_cycles($urandom_range(100));
    end
    wait_sent(200);
    check(received == committed, $sformatf("ceiling: %0d of %0d words received", received, committed));
    $display("ceiling: %0d records at or past %0d cycles, largest unflagged age %0.1f, smallest flagged %0.1f",
             old_records, LATE_AGE, largest_unflagged, smallest_flagged);
    check(old_records > 20 && late_flagged > 20, $sformatf("ceiling: %0d records old enough", old_records));
  endtask

  // One record at a time, so that its time to the pins is known, with ages
  // stepped across the ceiling a cycle at a time
  task automatic case_boundary();
    real latency;
    int missed_before;
    queue_lone(0);
    wait_sent(50);
    latency = last_age;
    missed_before = late_missed;
    largest_unflagged = 0.0;
    smallest_flagged = 1.0e9;
    for (int k = 0; k < 200; k++) begin
      queue_lone(longint'(real'(LATE_AGE) - latency) + k % 25 - 12);
      wait_sent(50);
    end
    check(received == committed, $sformatf("boundary: %0d of %0d words received", received, committed));
    $display("boundary: %0.1f cycles to the pins, largest unflagged age %0.1f, smallest flagged %0.1f, %0d missed",
             latency, largest_unflagged, smallest_flagged, late_missed - missed_before);
  endtask

  // Farm throttle held for 500 us, raised in the middle of a data frame
  task automatic case_farm_hold();
    int frames_before;
    repeat (4) queue_group(40, 0, 500, 100);
    wait_mid_frame(100, 50);
    check(int'(sink.fstate) == 2, "farm hold: throttle raised in the middle of a data frame");
    frames_before = frames_with_data;
    sink.max_frame_gap = 0.0;

    // the pin is asynchronous, so it rises off any clock edge
    #(3.7);
    farm_throttle = 1'b1;
    throttle_rise = $realtime;
    throttle_fall = 1.0e12;
    throttle_tried = 1;

    for (int g = 0; g < 40; g++) begin
      fit_cycles(HOLD_US * FIT_MHZ / 45);
      queue_group($urandom_range(2), 0, 100, LATE_AGE + 1000);
    end
    while ($realtime < throttle_rise + real'(HOLD_US) * 1.0e3) fit_cycles(1);
    farm_throttle = 1'b0;
    throttle_fall = $realtime;
    hold_end = $realtime;
    check(frames_with_data == frames_before + 1,
          $sformatf("farm hold: the frame in progress ends, then no data (%0d data frames)", frames_with_data - frames_before));
    check(throttled_frames >= HOLD_US / 4 - 1 && throttled_frames_with_data == 0,
          $sformatf("farm hold: %0d frames during the hold, %0d of them with data", throttled_frames,
                    throttled_frames_with_data));
    check(sink.max_frame_gap <= 4000.0, $sformatf("farm hold: frames start at most 4 us apart (%0.3f us)",
                                                 sink.max_frame_gap / 1000.0));

    wait_sent(100);
    check(received == committed, $sformatf("farm hold: %0d of %0d words received", received, committed));
    $display("farm hold: %0d records flagged late although younger than %0d cycles, by the hold rule", late_held,
             LATE_AGE);
  endtask

  // tx_sclk reset in the middle of a full frame
  task automatic case_tx_reset();
    int crcs_before;
    check(sink.crc_errors == 0 && sink.format_errors == 0 && sink.code_errors == 0 && sink.realigns == 0,
          $sformatf("no CRC, format or code error and no realignment before the tx reset (%0d, %0d, %0d, %0d)",
                    sink.crc_errors, sink.format_errors, sink.code_errors, sink.realigns));
    queue_group(60, 0, 500, 100);
    queue_group(60, 0, 500, 100);
    wait_mid_frame(150, 50);
    check(int'(sink.fstate) == 2, "tx reset: asserted in the middle of a data frame");
    @(posedge tx_sclk);
    cut_index = received;
    cut_words = sink.n_words;
    cut_sequence = int'(sink.frame_seq);
    after_tx_reset = 1;
    tx_rst_request = 1;
    repeat (16) @(posedge tx_sclk);
    tx_rst_request = 0;

    for (int waited = 0; waited < 100 && resent_index < 0; waited++) #(100.0);
    crcs_before = sink.crc_errors;
    check(resent_index == cut_index && resent_words >= cut_words,
          $sformatf("tx reset: the cut frame of %0d words from word %0d is sent again from word %0d with %0d words",
                    cut_words, cut_index, resent_index, resent_words));
    check(resent_sequence == cut_sequence,
          $sformatf("tx reset: the resent frame has sequence number %0d, the cut one had %0d", resent_sequence,
                    cut_sequence));
    wait_sent(100);
    check(received == committed, $sformatf("tx reset: %0d of %0d words received", received, committed));
    check(sink.crc_errors == crcs_before, "tx reset: every frame after the resent one is good");
  endtask

  // fit_clk reset in the middle of a group, whose whole records are kept
  task automatic case_fit_reset();
    int kept;
    queue_group(3, 0, 100, 100);
    repeat (3) queue_track(event_number, 1'b0, 50);
    while (queued_word.size() > 0) fit_cycles(1);
    fit_cycles(2);
    kept = committed;
    fit_rst_request = 1;
    fit_cycles(2);
    queue_group(2, 0, 100, 100);
    fit_cycles(5);
    fit_rst_request = 0;
    while (sent_word.size() > kept) begin
      void'(sent_word.pop_back());
      void'(sent_first.pop_back());
      void'(sent_commit.pop_back());
      void'(sent_time.pop_back());
    end
    fit_cycles(3);
    check(first_after_reset == 1, "fit reset: the word offered in the first cycle after the reset is taken");
    wait_sent(100);
    check(reset_takes == 0, $sformatf("fit reset: no word accepted in reset (%0d)", reset_takes));
    check(received == committed, $sformatf("fit reset: %0d of %0d words received, the unfinished group's records kept",
                                           received, committed));
  endtask

  // fit_clk reset inside a record of an open group. Either the reset comes
  // in the cycle after the record's last word taken, with its next word on
  // offer, or the record pauses for a few cycles first.
  localparam int RESET_CYCLES = 6;

  task automatic case_fit_reset_cut(input bit track, input int cut_after, input bit pause, input int leading);
    word_t words [$];
    logic [FLAG_W-1:0] flags = '0;
    string name;
    int kept, after, unsent;
    int errors_before, splits_before, takes_before, edges_before, offers_before;

    name = $sformatf("fit reset after word %0d of %0d", cut_after, track ? 4 : 2);
    if (pause) name = {name, " and a pause"};
    wait_sent(100);
    @(negedge fit_clk);
    errors_before = stream_errors;
    splits_before = split_records;
    takes_before = reset_takes;
    edges_before = reset_edges;
    offers_before = reset_offers;

    // whole records of the open group
    for (int r = 0; r < leading; r++) begin
      if (r % 2 == 1) queue_flagged(event_number, 1'b0, 50);
      else            queue_track(event_number, 1'b0, 50);
    end
    kept = sent_word.size() + queued_word.size();
    watch_index = kept;
    errors_at_watch = -1;

    // the record to be cut
    candidate++;
    if (track) begin
      words.push_back({REC_TRACK, flags, 4'd9, 12'(candidate), 12'(event_number)});
      repeat (3) words.push_back(random_word());
    end else begin
      flags[FLAG_CHI2] = 1'b1;
      words.push_back({REC_FLAGGED, flags, 4'd11, 12'(candidate), 12'(event_number)});
      words.push_back(random_word());
    end
    foreach (words[i]) cut_word[words[i]] = 1'b1;
    if (pause) begin
      words = words[0:cut_after - 1];
      queue_record(words, 1'b0, 50);
      while (offering || queued_word.size() > 0) @(negedge fit_clk);
      repeat (3) @(negedge fit_clk);
    end else begin
      queue_record(words, 1'b0, 50);
      while (!(offering && rec_ready === 1'b1 && queued_word.size() == words.size() - cut_after + 1))
        @(negedge fit_clk);
    end

    // reset, with the merger restarting empty
    fit_rst_request = 1;
    @(negedge fit_clk);
    check(fit_rst === 1'b1 && sent_word.size() == kept + cut_after,
          $sformatf("%s: the reset cuts the record with %0d of its words taken", name, sent_word.size() - kept));
    unsent = kept - received;
    queued_word.delete();
    queued_end.delete();
    queued_first.delete();
    queued_age.delete();
    offering = 0;
    while (sent_word.size() > kept) begin
      void'(sent_word.pop_back());
      void'(sent_first.pop_back());
      void'(sent_commit.pop_back());
      void'(sent_time.pop_back());
    end
    event_number++;

    queue_group(3, 0, 100, 100);
    queue_lone(50);
    after = queued_word.size();
    first_after_reset = -1;
    repeat (RESET_CYCLES - 1) @(negedge fit_clk);
    fit_rst_request = 0;
    repeat (2) @(negedge fit_clk);
    check(reset_takes == takes_before && reset_offers - offers_before >= reset_edges - edges_before - 1,
          $sformatf("%s: no word accepted in reset (%0d taken, %0d offered in %0d cycles)", name,
                    reset_takes - takes_before, reset_offers - offers_before, reset_edges - edges_before));
    check(first_after_reset == 1, $sformatf("%s: the word offered in the first cycle after the reset is taken", name));

    wait_sent(100);
    check(cut_words_seen == 0, $sformatf("%s: no word of a cut record at the pins (%0d)", name, cut_words_seen));
    check(errors_at_watch == errors_before,
          $sformatf("%s: every record before the cut leaves whole and once (%0d words unsent at the reset, %s)",
                    name, unsent, errors_at_watch < 0 ? "the stream ends short of them" :
                                  $sformatf("%0d errors", errors_at_watch - errors_before)));
    check(received == committed && committed == kept + after && stream_errors == errors_before &&
          split_records == splits_before,
          $sformatf("%s: the %0d words after the reset leave (%0d of %0d words received, %0d errors)", name, after,
                    received, committed, stream_errors - errors_before));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("verbose=%d", verbose));

    fit_cycles(20);
    fit_rst_request = 0;
    tx_rst_request = 0;
    fit_cycles(50);

    case_traffic();
    case_ceiling();
    case_boundary();
    case_farm_hold();
    case_tx_reset();
    check(late_pulses == late_flagged, $sformatf("late_pulse counts every flagged record (%0d pulses, %0d records)",
                                                 late_pulses, late_flagged));
    case_fit_reset();
    for (int pause = 0; pause < 2; pause++) begin
      case_fit_reset_cut(1'b1, 1, pause, 2);
      case_fit_reset_cut(1'b1, 2, pause, 3);
      case_fit_reset_cut(1'b1, 3, pause, 4);
      case_fit_reset_cut(1'b0, 1, pause, 3);
    end

    check(stream_errors == 0, $sformatf("every word arrives once, in order and unchanged (%0d errors)", stream_errors));
    check(split_records == 0, $sformatf("every frame holds whole records (%0d split)", split_records));
    check(late_missed == 0, $sformatf("every record %0d cycles or older at the pins is flagged late (%0d missed)",
                                      LATE_AGE, late_missed));
    check(late_early == 0, $sformatf("no record flagged more than %0d cycles before the ceiling (%0d)",
                                     EARLY_ALLOWED, late_early));
    check(trailers_seen > 100 && trailers_late == 0,
          $sformatf("no trailer flagged late (%0d of %0d)", trailers_late, trailers_seen));
    check(sink.preamble_errors == 0, $sformatf("idles and /A/ before every frame (%0d bad)", sink.preamble_errors));
    $display("sink: %0d good frames, %0d empty, %0d CRC errors, %0d format errors, %0d code errors, %0d realigned",
             sink.frames_good, sink.frames_empty, sink.crc_errors, sink.format_errors, sink.code_errors,
             sink.realigns);
    finish_test();
  end

  initial begin
    #5ms;
    fail("time limit");
    finish_test();
  end

endmodule
