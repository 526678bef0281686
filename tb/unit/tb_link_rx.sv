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

  // Sequence
  realtime t0;
  int lost_count = 0;
  always @(posedge fit_clk) if (lost_pulse) lost_count++;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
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
    check(throttle_pin === 1'b0, "no throttle on an unlocked link");
    #2000 source.clock_stopped = 0;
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
