// Unit testbench of link_rx: training, deskew, CRC rollback, lock loss, resets
`timescale 1ns/1fs
module tb_link_rx;
  import tb_pkg::*;
  import trkfit_pkg::*;

  localparam int LINK = 1;
  string fault = "";

  // Clocks
  logic fit_clk = 1'b0;
  always #(1.0e3 / 90.0 / 2.0) fit_clk = ~fit_clk;
  logic fit_rst = 1'b1;
  logic rx_rst_req = 1'b1;

  // Source on the pins
  logic       lvds_clk;
  logic [3:0] lvds_data;
  logic       throttle_pin;
  tb_link_source #(.LINK(LINK)) source (.clk_out(lvds_clk), .data_out(lvds_data), .throttle(throttle_pin));

  // Receiver
  word_t word_data;
  logic  word_valid, word_ready = 1'b0;
  logic  throttle_req = 1'b0, tables_valid = 1'b0;
  logic  rx_sclk, locked, lost_pulse, crc_error_pulse, frames_lost_pulse, code_error_pulse, frame_pulse;
  logic  overflow_pulse;
  logic [15:0] frames_lost_inc;

  link_rx #(.LINK(LINK)) dut (
    .lvds_clk(lvds_clk), .lvds_data(lvds_data), .throttle_pin(throttle_pin),
    .rx_sclk(rx_sclk), .rx_rst_req(rx_rst_req),
    .fit_clk(fit_clk), .fit_rst(fit_rst),
    .word_data(word_data), .word_valid(word_valid), .word_ready(word_ready),
    .throttle_req(throttle_req), .tables_valid(tables_valid),
    .locked(locked), .lost_pulse(lost_pulse), .crc_error_pulse(crc_error_pulse),
    .frames_lost_inc(frames_lost_inc), .frames_lost_pulse(frames_lost_pulse),
    .code_error_pulse(code_error_pulse), .frame_pulse(frame_pulse), .overflow_pulse(overflow_pulse)
  );

  // Stimulus: units of random length, candidates and end-of-event words
  logic [35:0] sent [$];
  int          sent_unit [$];
  int          next_tag = 0;

  function automatic logic [35:0] on_wire(input logic [35:0] w, input bit first);
    if (first && (w[35:34] == KIND_CAND || w[35:34] == KIND_EOE)) w[17:16] = 2'b00;
    return w;
  endfunction

  task automatic send_units(input int n);
    for (int u = 0; u < n; u++) begin
      logic [35:0] w [$];
      int hits = $urandom_range(12);
      if ($urandom_range(7) == 0) begin
        w.push_back({KIND_EOE, 6'b0, 10'($urandom_range(40)), 2'b00, 16'(next_tag)});
      end else begin
        w.push_back({KIND_CAND, 4'(hits), 2'd3, 10'(u), 2'b00, 16'(next_tag)});
        for (int i = 0; i < 3 + hits; i++) w.push_back({4'($urandom_range(11)), 32'($urandom)});
      end
      foreach (w[i]) begin
        sent.push_back(w[i]);
        sent_unit.push_back(next_tag);
      end
      source.push_unit(w, next_tag);
      next_tag++;
    end
  endtask

  // Sink on the fit_clk side, ready most of the time
  logic [35:0] got [$];
  int accepted_in_reset = 0;
  always @(posedge fit_clk) begin
    word_ready <= ($urandom_range(9) != 0);
    if (word_valid && word_ready) begin
      if (fit_rst) accepted_in_reset++;
      got.push_back(word_data);
    end
  end

  // Compare what came out with what went in, less units of bad frames and
  // of frames that were cut
  task automatic check_words(input string what, input bit allow_cut);
    logic [35:0] expect_q [$];
    int errors = 0, g = 0;
    bit header;
    for (int i = 0; i < sent.size(); i++) begin
      if (source.unit_corrupt.exists(sent_unit[i]) && source.unit_corrupt[sent_unit[i]]) continue;
      header = (i == 0 || sent_unit[i] != sent_unit[i-1]);
      expect_q.push_back(header ? {sent[i][35:18], 2'(LINK), sent[i][15:0]} : sent[i]);
    end
    if (fault == "scoreboard" && expect_q.size() > 5) expect_q[5] ^= 36'h1;
    if (!allow_cut) begin
      check(got.size() == expect_q.size(), $sformatf("%s: %0d words out, %0d expected", what, got.size(),
                                                     expect_q.size()));
      for (int i = 0; i < got.size() && i < expect_q.size(); i++) if (got[i] != expect_q[i]) errors++;
      check(errors == 0, $sformatf("%s: %0d words differ", what, errors));
    end else begin
      // every word out must be the next expected one, and gaps are whole units
      for (int i = 0; i < expect_q.size() && g < got.size(); i++)
        if (got[g] == expect_q[i]) g++;
      check(g == got.size(), $sformatf("%s: %0d of %0d words out in order", what, g, got.size()));
    end
    sent.delete();
    sent_unit.delete();
    got.delete();
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((source.words_queued() > 0 || source.sym_q.size() > 0) && guard < 20000) begin
      #100;
      guard++;
    end
    #3000;
  endtask

  // Internal state every 5 us, with +probe
  initial
    if ($test$plusargs("probe"))
      repeat (12) begin
        #5000;
        $display("[%t] rx_sclk %b trained %b aligned %b in_step %b locked %b", $realtime, rx_sclk,
                 dut.u_core.trained, dut.u_core.aligned, dut.u_core.in_step, locked);
      end

  // Stray alignment symbols (+stray)
  localparam realtime SYMBOL_TIME = 50.0 / 3.0;
  localparam realtime FRAME_PERIOD = 4000.0;           // Specification, Link frames
  localparam realtime ALIGN_AFTER_TRAINING = 6000.0;   // Specification, Link loss and relock
  localparam realtime ALIGN_AFTER_SLIP = 4000.0;       // Links document, Training and lock
  bit stray_case = 0;
  bit keep_busy = 0;

  // Keeps the source sending full frames back to back
  initial forever begin
    #200;
    if (keep_busy && source.words_queued() < 600) send_units(30);
  end

  // Status pulses with their times
  realtime good_times [$];
  realtime bad_times [$];
  realtime lost_times [$];
  realtime good_from = 1.0e15;
  realtime good_after = 0.0;

  always @(posedge fit_clk) begin
    if (frame_pulse) good_times.push_back($realtime);
    if (crc_error_pulse) bad_times.push_back($realtime);
    if (lost_pulse) lost_times.push_back($realtime);
    if (frame_pulse && $realtime >= good_from && good_after == 0.0) good_after = $realtime;
    if (stray_case && lost_pulse) $display("[%t] lock lost", $realtime);
  end

  function automatic int count_in(input realtime times [$], input realtime from, input realtime upto);
    int n = 0;
    foreach (times[i]) if (times[i] > from && times[i] <= upto) n++;
    return n;
  endfunction

  // What the lanes deliver while the bench watches
  bit lane_watch = 0;
  int lane_errors [4] = '{0, 0, 0, 0};
  int lane_aligns [4] = '{0, 0, 0, 0};

  always @(posedge rx_sclk)
    if (lane_watch)
      for (int n = 0; n < 4; n++)
        if (dut.u_core.lane_valid[n]) begin
          if (dut.u_core.lane_err[n]) lane_errors[n]++;
          else if (dut.u_core.lane_k[n] && dut.u_core.lane_data[n] == SYM_A) lane_aligns[n]++;
        end

  // One symbol time into the source ahead of its framer. A lane set in flip
  // is encoded at the wrong running disparity, which the receiver must see
  // as a code error, and the disparity then follows the code as sent, as the
  // receiver's own does.
  task automatic push_codes(input symtime_t s, input logic [3:0] flip);
    logic [39:0] codes;
    bit disparity;
    for (int l = 0; l < 4; l++) begin
      disparity = source.rd[l] ^ flip[l];
      codes[10*l +: 10] = enc8b10b(s[8*l +: 8], s[32 + l], disparity);
      source.rd[l] = disparity;
    end
    source.code_q.push_back(codes);
  endtask

  function automatic symtime_t with_lane(input symtime_t s, input int lane, input logic [7:0] k_symbol);
    s[8*lane +: 8] = k_symbol;
    s[32 + lane] = 1'b1;
    return s;
  endfunction

  task automatic wait_frame_boundary();
    while (source.sym_q.size() != 0 || source.code_q.size() != 0) #1;
  endtask

  // A lone /A/ on lane 1, another on lane 2 twelve symbol times (200 ns)
  // later, then two symbol times with code errors, all between frames. The
  // idles ahead let every lane find its comma first, so that each lone /A/
  // arrives as sent.
  task automatic push_strays();
    repeat (2) push_codes(ctrl_symtime(SYM_I), 4'h0);
    push_codes(with_lane(ctrl_symtime(SYM_I), 1, SYM_A), 4'h0);
    repeat (11) push_codes(ctrl_symtime(SYM_I), 4'h0);
    push_codes(with_lane(ctrl_symtime(SYM_I), 2, SYM_A), 4'h0);
    repeat (4) push_codes(ctrl_symtime(SYM_I), 4'h0);
    push_codes(data_symtime(32'h0), 4'hF);
    push_codes(data_symtime(32'h0), 4'h9);
    repeat (2) push_codes(ctrl_symtime(SYM_I), 4'h0);
  endtask

  // The next frame, with one lane's /A/ moved lead symbol times ahead and an
  // idle in its place. Returns the queue size at which that place has gone.
  task automatic push_early_align(input int lane, input int lead, output int left);
    symtime_t s;
    repeat (lead + 1) source.push_ctrl(SYM_I);
    source.send_frame(1'b1);
    if (source.sym_q[lead + 1] != ctrl_symtime(SYM_A) || source.sym_q[lead + 2] != ctrl_symtime(SYM_S))
      fail("bench: preamble not where the early /A/ expects it");
    s = source.sym_q[1];
    source.sym_q[1] = with_lane(s, lane, SYM_A);
    s = source.sym_q[lead + 1];
    source.sym_q[lead + 1] = with_lane(s, lane, SYM_I);
    left = source.sym_q.size() - (lead + 2);
  endtask

  // Clock stop of 10 us, then the first frame boundary after training
  task automatic relock(input string name, output realtime t_stop);
    realtime t_back, t_trained;
    bit dropped = 0;
    t_stop = $realtime;
    source.clock_stopped = 1;
    #10000;
    source.clock_stopped = 0;
    t_back = $realtime;
    while (!dropped && $realtime - t_back < 20.0e3) begin
      dropped = (dut.u_core.trained !== 1'b1);
      #10;
    end
    while (dut.u_core.trained !== 1'b1 && $realtime - t_back < 200.0e3) #10;
    t_trained = $realtime;
    check(dropped && dut.u_core.trained === 1'b1,
          $sformatf("%s: trained again %0.1f us after the clock returned", name, (t_trained - t_back) / 1000.0));

    lane_errors = '{0, 0, 0, 0};
    lane_aligns = '{0, 0, 0, 0};
    lane_watch = 1;
    wait_frame_boundary();
    lane_watch = 0;
    $display("[%t] %s: in the %0.2f us from training to the next frame boundary the lanes gave",
             $realtime, name, ($realtime - t_trained) / 1000.0,
             " code errors %0d %0d %0d %0d and /A/ %0d %0d %0d %0d", lane_errors[0], lane_errors[1],
             lane_errors[2], lane_errors[3], lane_aligns[0], lane_aligns[1], lane_aligns[2], lane_aligns[3]);
    check(dut.u_core.in_step !== 1'b1, $sformatf("%s: deskew still syncing at the boundary", name));
  endtask

  // First good frame after the disturbance, then ten frame periods of traffic
  // and a clean batch. Frames are counted from counted_from, which is later
  // than t_end only when a frame that had left the source before the
  // disturbance is still on its way.
  task automatic judge(input string name, input realtime t_start, input realtime t_end, input realtime counted_from,
                       input realtime limit, input int losses);
    realtime t_good;
    int lost_early, lost_late, bad_late;

    good_after = 0.0;
    good_from = counted_from;
    while (good_after == 0.0 && $realtime - t_end < 50.0e3) #50;
    good_from = 1.0e15;
    t_good = (good_after != 0.0) ? good_after : $realtime;
    if (good_after != 0.0)
      check(t_good - t_end <= limit, $sformatf("%s: first good frame %0.2f us after the disturbance (limit %0.1f)",
                                               name, (t_good - t_end) / 1000.0, limit / 1000.0));
    else
      fail($sformatf("%s: no good frame within 50 us of the disturbance (limit %0.1f)", name, limit / 1000.0));
    lost_early = count_in(lost_times, t_start, t_good);
    check(lost_early <= losses, $sformatf("%s: lock lost %0d times up to the first good frame (at most %0d)", name,
                                          lost_early, losses));

    #(10 * FRAME_PERIOD);
    keep_busy = 0;
    wait_drained();
    check_words({name, ": stream around the disturbance"}, 1);
    send_units(80);
    wait_drained();
    check_words({name, ": clean batch after it"}, 0);
    lost_late = count_in(lost_times, t_good, $realtime);
    bad_late = count_in(bad_times, t_good, $realtime);
    check(lost_late == 0, $sformatf("%s: lock lost %0d times after the first good frame", name, lost_late));
    check(bad_late == 0, $sformatf("%s: %0d CRC errors after the first good frame", name, bad_late));
    $display("[%t] %s: %0d good and %0d bad frames since the disturbance began", $realtime, name,
             count_in(good_times, t_start, $realtime), count_in(bad_times, t_start, $realtime));
  endtask

  // A part that failed leaves the link as it is, so the next part starts
  // from a link reset and a fresh lock
  task automatic restart_link(input string name);
    realtime t_reset;
    $display("[%t] %s failed, link reset before the next part", $realtime, name);
    rx_rst_req = 1'b1;
    #500;
    rx_rst_req = 1'b0;
    t_reset = $realtime;
    while (locked !== 1'b1 && $realtime - t_reset < 200.0e3) #100;
    send_units(40);
    wait_drained();
    sent.delete();
    sent_unit.delete();
    got.delete();
  endtask

  task automatic stray_sequence();
    realtime t_start, t_end, counted_from;
    int left, failed, frames;
    verbose = 1;

    // Right after a relock, between frames
    failed = n_failed;
    keep_busy = 1;
    #(2 * FRAME_PERIOD);
    relock("strays after relock", t_start);
    push_strays();
    while (source.code_q.size() != 0) #1;
    t_end = $realtime;
    judge("strays after relock", t_start, t_end, t_end, FRAME_PERIOD + ALIGN_AFTER_TRAINING, 2);
    if (n_failed != failed) restart_link("strays after relock");

    // Inside a frame in steady operation
    failed = n_failed;
    keep_busy = 1;
    #(2 * FRAME_PERIOD);
    check(locked === 1'b1, "strays in steady operation: locked and carrying frames");
    while (source.sym_q.size() < 60 || source.sym_q.size() > 180 || source.code_q.size() != 0) #1;
    t_start = $realtime;
    push_codes(with_lane(data_symtime($urandom), 1, SYM_A), 4'h0);
    #(12 * SYMBOL_TIME);
    push_codes(with_lane(data_symtime($urandom), 2, SYM_A), 4'h0);
    #(5 * SYMBOL_TIME);
    push_codes(data_symtime(32'h0), 4'hF);
    push_codes(data_symtime(32'h0), 4'h9);
    while (source.code_q.size() != 0) #1;
    t_end = $realtime;
    judge("strays in steady operation", t_start, t_end, t_end, FRAME_PERIOD + ALIGN_AFTER_SLIP, 1);
    if (n_failed != failed) restart_link("strays in steady operation");

    // Lane 0's /A/ five symbol times early, beyond the two that the queues
    // take, so that its queue fills while the deskew syncs
    failed = n_failed;
    keep_busy = 1;
    #(2 * FRAME_PERIOD);
    relock("early lane after relock", t_start);
    push_early_align(0, 5, left);
    while (source.sym_q.size() > left) #1;
    t_end = $realtime;
    judge("early lane after relock", t_start, t_end, t_end, FRAME_PERIOD + ALIGN_AFTER_TRAINING, 2);
    if (n_failed != failed) restart_link("early lane after relock");

    // The same in steady operation, where it slips the lanes first
    keep_busy = 1;
    #(2 * FRAME_PERIOD);
    check(locked === 1'b1, "early lane in steady operation: locked and carrying frames");
    wait_frame_boundary();
    t_start = $realtime;
    frames = good_times.size();
    push_early_align(0, 5, left);
    while (source.sym_q.size() > left) #1;
    t_end = $realtime;

    // The frame ahead of the preamble had left whole and reports after it
    while (good_times.size() == frames && $realtime - t_start < 1000.0) #1;
    if (good_times.size() == frames) fail("early lane in steady operation: frame ahead of it not delivered");
    counted_from = good_times[frames] > t_end ? good_times[frames] + 0.001 : t_end;
    judge("early lane in steady operation", t_start, t_end, counted_from, FRAME_PERIOD + ALIGN_AFTER_SLIP, 1);
  endtask

  // Sequence
  realtime t0;
  int lost_count = 0;
  always @(posedge fit_clk) if (lost_pulse) lost_count++;

  initial begin : steps
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
    stray_case = $test$plusargs("stray");
    source.ppm_offset = -150.0;
    source.ppm_amplitude = 200.0;
    source.drift_period = 60.0e3;
    source.data_phase = 0.3;
    void'($value$plusargs("phase=%f", source.data_phase));
    source.lane_skew = '{0.0, 0.5, 1.2, 0.2};

    #200;
    rx_rst_req = 1'b0;
    repeat (4) @(posedge fit_clk);
    fit_rst <= 1'b0;

    // Training on idles and empty frames
    t0 = $realtime;
    while (locked !== 1'b1 && $realtime - t0 < 200.0e3) #100;
    check(locked === 1'b1, $sformatf("locked after training (%0.1f us)", ($realtime - t0) / 1000.0));
    check(throttle_pin === 1'b1, "throttle held while tables are not valid");
    tables_valid = 1'b1;
    #200;
    check(throttle_pin === 1'b0, "throttle released with valid tables");

    // Plain traffic, full frames
    send_units(80);
    wait_drained();
    check_words("full frames", 0);

    if (stray_case) begin
      stray_sequence();
      finish_test();
      disable steps;
    end

    // Short frames with two bad CRCs
    source.max_frame_words = 20;
    source.corrupt_frames = 2;
    send_units(60);
    wait_drained();
    check_words("short frames with bad CRCs", 0);

    // Throttle follows the buffer's request
    throttle_req = 1'b1;
    #500;
    check(throttle_pin === 1'b1, "throttle pin follows the request");
    throttle_req = 1'b0;
    #500;

    // Lock loss by a stopped clock, then relock
    lost_count = 0;
    source.clock_stopped = 1;
    t0 = $realtime;
    while (locked === 1'b1 && $realtime - t0 < 8000.0) #50;
    check(locked === 1'b0 && $realtime - t0 <= 4000.0,
          $sformatf("lock lost within one frame period of a stopped clock (%0.2f us)", ($realtime - t0) / 1000.0));
    check(throttle_pin === 1'b0, "no throttle on an unlocked link without a request");
    throttle_req = 1'b1;
    #500;
    check(throttle_pin === 1'b1, "throttle pin follows the request on an unlocked link");
    throttle_req = 1'b0;
    #1500 source.clock_stopped = 0;
    t0 = $realtime;
    while (locked !== 1'b1 && $realtime - t0 < 200.0e3) #100;
    check(locked === 1'b1, $sformatf("relocked by itself (%0.1f us)", ($realtime - t0) / 1000.0));
    check(lost_count == 1, $sformatf("one lost pulse (%0d)", lost_count));
    got.delete();
    send_units(30);
    wait_drained();
    check_words("after relock", 0);

    // Lock loss by a slipped lane
    source.slip_lane = 2;
    t0 = $realtime;
    while (locked === 1'b1 && $realtime - t0 < 8000.0) #50;
    check(locked === 1'b0, $sformatf("lock lost on a slipped lane (%0.2f us)", ($realtime - t0) / 1000.0));
    t0 = $realtime;
    while (locked !== 1'b1 && $realtime - t0 < 200.0e3) #100;
    check(locked === 1'b1, "relocked after the slip");
    got.delete();

    // Reset of the link side alone in mid-traffic
    send_units(60);
    #3000;
    rx_rst_req = 1'b1;
    #500;
    rx_rst_req = 1'b0;
    wait_drained();
    t0 = $realtime;
    while (locked !== 1'b1 && $realtime - t0 < 200.0e3) #100;
    check(locked === 1'b1, "relocked after its own reset");
    check_words("link-side reset", 1);

    // Reset of the fit_clk side alone; a read may come in the first cycle after it
    send_units(60);
    #2000;
    @(posedge fit_clk) fit_rst <= 1'b1;
    repeat (20) @(posedge fit_clk);
    fit_rst <= 1'b0;
    wait_drained();
    check(accepted_in_reset == 0, $sformatf("no word taken while in reset (%0d)", accepted_in_reset));
    check_words("fit-side reset", 1);

    finish_test();
  end

  initial begin
    #3ms;
    fail("time limit");
    finish_test();
  end

endmodule
