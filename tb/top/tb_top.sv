// Top-level testbench of trkfit_top against the model
//
// The model generates the events and frames them; each link's symbols are
// driven bit by bit on the pins with a drifting forwarded clock, and the
// model sees the throttle pin when it frames. The tables boot from the SPI
// flash model. The output link is decoded bit by bit and every word goes
// back to the model, which compares each event's records as a set.
`timescale 1ns/1fs
module tb_top;
  import tb_pkg::*;
  import trkfit_dpi_pkg::*;

  // Case settings
  string   test_case = "smoke";
  string   fault = "";
  int      seed = 1;
  int      n_events = 120;
  int      pace = 0;
  int      gen_mode = GEN_SHORT_FRAMES;
  realtime time_limit = 20.0e6;

  // Board clocks
  logic ref_clk = 1'b0;
  logic eth_rxc = 1'b0;
  always #20.0 ref_clk = ~ref_clk;
  always #4.0  eth_rxc = ~eth_rxc;

  // Input links
  logic [3:0]  link_clk;
  logic [15:0] link_data;
  logic [3:0]  link_throttle;
  logic [3:0]  hold_throttle = '0;     // the source acts as if throttled
  bit          model_started = 0;
  bit          head_idle [4];
  bit          clock_stop [4] = '{0, 0, 0, 0};
  bit          stop_pauses_source = 0;

  // A source may go on starting frames for up to one frame period after its
  // throttle pin rises (Specification, section Link frames). With a reaction
  // time set, the sources take exactly that long.
  realtime     throttle_reaction = 0.0;
  realtime     throttle_rise [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic int source_throttled(input int n);
    return int'((link_throttle[n] === 1'b1 && $realtime - throttle_rise[n] >= throttle_reaction) || hold_throttle[n]);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_src
    tb_link_source #(.LINK(n)) source (
      .clk_out(link_clk[n]), .data_out(link_data[4*n +: 4]), .throttle(link_throttle[n])
    );

    always @(posedge link_clk[n]) begin
      if (model_started)
        while (source.code_q.size() < 3)
          source.code_q.push_back(40'(tb_link_next(n, source_throttled(n), longint'($realtime))));
      head_idle[n] = source.code_q.size() > 0 &&
                     (source.code_q[0][9:0] == 10'b0101111100 || source.code_q[0][9:0] == 10'b1010000011);
    end

    always @(posedge link_throttle[n]) throttle_rise[n] = $realtime;

    // A stopped forwarded clock leaves the board behind it running. Its
    // source keeps its schedule, one symbol time at the nominal rate, and
    // what it sends meanwhile is lost, unless the case pauses the source
    // with its clock.
    initial forever begin
      #(50.0 / 3.0);
      if (model_started && clock_stop[n] && !stop_pauses_source)
        void'(tb_link_next(n, source_throttled(n), longint'($realtime)));
    end

    // Link clocks drift by a few hundred ppm, each its own way
    initial begin
      source.ppm_offset = (n % 2 == 0 ? 1.0 : -1.0) * (80.0 + 60.0 * n);
      source.ppm_amplitude = 100.0 + 25.0 * n;
      source.drift_period = (150.0 + 70.0 * n) * 1.0e3;
      source.data_phase = 0.25 * n;
      if (n == 1) source.lane_skew = '{0.0, 0.3, 0.9, 0.6};
      if (n == 2) source.lane_skew = '{1.7, 0.0, 0.0, 3.4};
    end

    always @(clock_stop[n]) source.clock_stopped = clock_stop[n];
  end

  // Output link
  logic [3:0] out_data;
  logic       out_clk;
  logic       farm_throttle = 1'b0;
  tb_link_sink #(.NAME("output link")) out_sink (.clk_in(out_clk), .data_in(out_data));

  // Flash
  logic flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  wire  flash_miso;
`ifdef TB_GATE
  // The netlist is flat and split into one net a bit, so the probes are
  // escaped names, and the gate target keeps these nets when it rewrites
  // the netlist.
  wire       flash_sck = dut.\u_ctrl.u_usrmclk .mclk;
  wire       tables_valid = dut.tables_valid;
  wire [3:0] link_locked = {dut.\link_locked[3] , dut.\link_locked[2] , dut.\link_locked[1] , dut.\link_locked[0] };
`else
  wire       flash_sck = dut.u_ctrl.u_usrmclk.mclk;
  wire       tables_valid = dut.tables_valid;
  wire [3:0] link_locked = dut.link_locked;
`endif
  tb_spi_flash flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // Ethernet, idle unless a case sends a register request
  logic       eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n, eth_rx_ctl;
  logic [3:0] eth_txd, eth_rxd;
  wire        eth_mdio;
  pullup (eth_mdio);
  tb_eth_host host (
    .rxc(eth_rxc), .rxd(eth_rxd), .rx_ctl(eth_rx_ctl), .txc(eth_txc), .txd(eth_txd), .tx_ctl(eth_tx_ctl)
  );

  trkfit_top dut (
    .ref_clk       (ref_clk),
    .link_clk      (link_clk),
    .link_data     (link_data),
    .link_throttle (link_throttle),
    .out_data      (out_data),
    .out_clk       (out_clk),
    .farm_throttle (farm_throttle),
    .eth_txc       (eth_txc),
    .eth_txd       (eth_txd),
    .eth_tx_ctl    (eth_tx_ctl),
    .eth_rxc       (eth_rxc),
    .eth_rxd       (eth_rxd),
    .eth_rx_ctl    (eth_rx_ctl),
    .eth_mdc       (eth_mdc),
    .eth_mdio      (eth_mdio),
    .eth_rst_n     (eth_rst_n),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .flash_wp_n    (flash_wp_n),
    .flash_hold_n  (flash_hold_n)
  );

  // Flash image: two table copies, each 2,048 five-byte entries and a CRC
  task automatic write_table_copy(input int unsigned base, input bit corrupt);
    logic [31:0] crc = 32'hffffffff;
    logic [39:0] entry;
    for (int r = 0; r < 2048; r++) begin
      entry = {4'h0, 36'(tb_table_entry(r))};
      for (int b = 0; b < 5; b++) begin
        flash.mem[base + 5 * r + b] = entry[8 * (4 - b) +: 8];
        crc = crc32_byte(crc, entry[8 * (4 - b) +: 8]);
      end
    end
    crc = ~crc;
    if (corrupt) crc ^= 32'h1;
    for (int b = 0; b < 4; b++) flash.mem[base + 10240 + b] = crc[8 * b +: 8];
  endtask

  // Output words go to the model, trailers are timed here
  realtime trailer_time [int];
  int      trailer_count [int];
  int      relock_first = 0;           // first event of a relock case
  logic [35:0] partial [$];
  int words_out = 0;
  int late_records = 0;
  int timeout_records = 0;

  // Records by their age when their first word reached the pins, against
  // their candidate's last word at the input pins. A send time is taken when
  // the source queues its symbol, up to four symbol times before the pins,
  // and a word is timed at the end of its payload symbol time, so a record's
  // age and a commit's delay can read up to 0.1 us high. Both limits are
  // raised by that much.
  localparam realtime TIMING_SLACK = 100.0;
  realtime record_start;
  int      records_past = 0;
  int      records_past_unflagged = 0;
  int      records_untimed = 0;
  realtime oldest_unflagged = 0.0;
  realtime oldest_record = 0.0;

  always @(out_sink.frame_done) begin
    int index;
    index = 0;
    while (out_sink.word_q.size() > 0) begin
      // Assigned apart from its declaration, because an initializer in a
      // static block runs once at time zero and the queue would never drain
      logic [35:0] w;
      w = out_sink.word_q.pop_front();
      if (fault == "scoreboard" && words_out == 41) w ^= 36'h100;
      tb_out_word(64'(w), longint'($realtime));
      words_out++;
      if (partial.size() == 0) record_start = out_sink.word_start(index);
      index++;
      partial.push_back(w);
      if (partial[0][35:34] == 2'b00) begin
        partial.delete();
      end else if (partial.size() == (partial[0][35:34] == 2'b01 ? 4 : 2)) begin
        if (partial[0][35:34] == 2'b11) begin
          int number;
          number = int'(partial[0][15:0]);
          trailer_time[number] = $realtime;
          trailer_count[number] = trailer_count.exists(number) ? trailer_count[number] + 1 : 1;
          if (fault == "twice" && number == relock_first + 1) trailer_count[number]++;
        end
        if (partial[0][35:34] != 2'b11 && partial[0][28 + 5]) late_records++;
        if (partial[0][35:34] == 2'b10 && partial[0][28 + 3]) timeout_records++;
        if (partial[0][35:34] != 2'b11) record_age(partial[0]);
        partial.delete();
      end
    end
    void'(out_sink.word_time.size());
    out_sink.word_time.delete();
  end

  function automatic void record_age(input logic [35:0] first);
    longint  sent = tb_record_sent_ns(64'(first));
    realtime age;
    if (sent < 0) begin
      records_untimed++;
      return;
    end
    age = record_start - real'(sent);
    if (age > oldest_record) oldest_record = age;
    if (age <= 400000.0 + TIMING_SLACK) return;
    records_past++;
    if (first[28 + 5] == 1'b0) begin
      records_past_unflagged++;
      if (age > oldest_unflagged) oldest_unflagged = age;
      if (records_past_unflagged <= 10)
        $display("[%t] record %h of event %0d, candidate %03h, flags %02h: first word %0.2f us after the candidate's last word",
                 $realtime, first[35:34], first[11:0], first[23:12], first[33:28], age / 1000.0);
    end
  endfunction

  // Link watch: drops and relocks by link, with their times
  int      drops [4] = '{0, 0, 0, 0};
  realtime drop_time [4];
  realtime lock_time [4];
  logic [3:0] locked_prev = '0;

  // Counts at the first lock after a clock stop's end
  bit      relock_pending [4] = '{0, 0, 0, 0};
  realtime relock_time [4] = '{-1.0, -1.0, -1.0, -1.0};
  int      lost_at_relock [4], crc_at_relock [4], good_at_relock [4];
  int      lost_pulses [4] = '{0, 0, 0, 0};
  int      crc_pulses [4] = '{0, 0, 0, 0};
  int      good_frames [4] = '{0, 0, 0, 0};
  int      throttled_cycles [4] = '{0, 0, 0, 0};

  always @(posedge dut.fit_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (locked_prev[n] && !link_locked[n]) begin
        drops[n]++;
        drop_time[n] = $realtime;
      end
      if (!locked_prev[n] && link_locked[n]) begin
        lock_time[n] = $realtime;
        if (relock_pending[n]) begin
          relock_pending[n] = 0;
          relock_time[n] = $realtime;
          lost_at_relock[n] = lost_pulses[n];
          crc_at_relock[n] = crc_pulses[n];
          good_at_relock[n] = good_frames[n];
        end
      end
    end
    locked_prev <= link_locked;
  end

  // Probes inside the image. The records do not carry their commit time, so
  // it is taken from the dispatch bus and the timeout port, where the buffer
  // hands it on as a fit_clk timestamp, and turned back into simulated time
  // by the time of the edge that saw that timestamp.
  realtime stamp_time [1 << 20];
  realtime commit_time [longint];
  int      timeout_beat = 0;
  logic [35:0] timeout_first;

  // Link ports held while a word waits, longest run by link, and runs that
  // met a full output FIFO, which stops the merger
  bit      watch_ports = 0;
  int      hold_run [4] = '{0, 0, 0, 0};
  bit      hold_in_stop [4] = '{0, 0, 0, 0};
  int      hold_longest [4] = '{0, 0, 0, 0};
  int      hold_longest_stopped [4] = '{0, 0, 0, 0};
  int      held_cycles [4] = '{0, 0, 0, 0};
  int      stopped_cycles = 0;

`ifndef TB_GATE
  always @(posedge dut.fit_clk) begin
    stamp_time[dut.now] = $realtime;

    // Dispatch beat 0 carries the header, and the timeout message its record word and the stamp in beat 4
    if (dut.disp_first === 1'b1 && dut.disp_valid !== '0)
      commit_time[{dut.disp_data[51:36], dut.disp_data[53:52], dut.disp_data[63:54]}] =
          stamp_time[dut.disp_tstamp];
    if (dut.res_valid[trkfit_pkg::N_ENGINES] === 1'b1 && dut.res_ready[trkfit_pkg::N_ENGINES] === 1'b1) begin
      if (timeout_beat == 0) timeout_first = dut.res_data[trkfit_pkg::N_ENGINES][71:36];
      // The record word holds twelve bits of the event number, enough for the cases that read these times
      if (timeout_beat == 4) commit_time[{4'h0, timeout_first[11:0], timeout_first[23:12]}] =
          stamp_time[dut.res_data[trkfit_pkg::N_ENGINES][59:40]];
      timeout_beat = dut.res_last[trkfit_pkg::N_ENGINES] === 1'b1 ? 0 : timeout_beat + 1;
    end

    for (int n = 0; n < 4; n++) begin
      lost_pulses[n] += int'(dut.lost_pulse[n] === 1'b1);
      crc_pulses[n] += int'(dut.crc_error_pulse[n] === 1'b1);
      good_frames[n] += int'(dut.rx_frame_pulse[n] === 1'b1);
      throttled_cycles[n] += int'(tables_valid === 1'b1 && link_throttle[n] === 1'b1);
    end

    if (watch_ports) begin
      stopped_cycles += int'(dut.rec_ready !== 1'b1);
      for (int n = 0; n < 4; n++) begin
        if (dut.link_valid[n] === 1'b1 && dut.link_ready[n] !== 1'b1) begin
          hold_run[n]++;
          held_cycles[n]++;
          if (dut.rec_ready !== 1'b1) hold_in_stop[n] = 1;
          if (hold_run[n] > hold_longest[n]) hold_longest[n] = hold_run[n];
          if (hold_in_stop[n] && hold_run[n] > hold_longest_stopped[n]) hold_longest_stopped[n] = hold_run[n];
        end else begin
          hold_run[n] = 0;
          hold_in_stop[n] = 0;
        end
      end
    end
  end
`endif

  int tx_excused_codes = 0, tx_excused_formats = 0, tx_excused_crcs = 0;

  // Overflows of the buffer and of the receivers' FIFOs
  int overflows = 0;
`ifndef TB_GATE
  always @(posedge dut.fit_clk)
    if (dut.fit_rst === 1'b0) overflows += int'(dut.overflow_pulse === 1'b1) + $countones(dut.rx_overflow_pulse);
`endif

  // Boot: every throttle pin must stay high until the tables are valid
  realtime throttle_up_time = -1.0;
  int      boot_throttle_low = 0;
  always @(posedge ref_clk)
    if (throttle_up_time >= 0 && tables_valid !== 1'b1 && link_throttle !== 4'hf) boot_throttle_low++;

  // Disturbed windows: events whose trailer left inside one may differ
  realtime disturb_start [$];
  realtime disturb_end [$];
  bit      fit_reset_done = 0;

  task automatic disturbed(input realtime from, input realtime to);
    disturb_start.push_back(from);
    disturb_end.push_back(to + 400.0e3);
  endtask

  function automatic bit in_disturbance(input realtime t);
    foreach (disturb_start[i]) if (t >= disturb_start[i] && t <= disturb_end[i]) return 1;
    return 0;
  endfunction

  // Steps
  task automatic wait_tables();
    realtime t0 = $realtime;
    while (tables_valid !== 1'b1 && $realtime - t0 < 8.0e6) #1000;
    check(tables_valid === 1'b1, $sformatf("tables valid after boot from flash (%0.1f us, %0d bytes read)",
                                               $realtime / 1000.0, flash.bytes_read));
  endtask

  task automatic wait_locked(input realtime limit);
    realtime t0 = $realtime;
    while (link_locked !== 4'hf && $realtime - t0 < limit) #1000;
    check(link_locked === 4'hf, $sformatf("all four links locked (%b)", link_locked));
  endtask

  // A clock stop of 2 us between frames; the link must drop within one frame
  // period and relock by itself.
  task automatic lock_loss(input int n);
    realtime t0;
    int drops_before = drops[n];
    while (!head_idle[n]) #1;
    t0 = $realtime;
    clock_stop[n] = 1;
    #2000;
    clock_stop[n] = 0;
    #2000;
    check(drops[n] == drops_before + 1 && drop_time[n] - t0 <= 4000.0,
          $sformatf("link %0d dropped within one frame period (%0d drops, %0.2f us)", n, drops[n] - drops_before,
                    (drop_time[n] - t0) / 1000.0));
    while (link_locked[n] !== 1'b1 && $realtime - t0 < 200.0e3) #500;
    check(link_locked[n] === 1'b1, $sformatf("link %0d relocked by itself (%0.2f us after the stop)", n,
                                             (lock_time[n] - t0) / 1000.0));
    disturbed(t0, $realtime);
  endtask

  // One domain's reset request alone, held for 2 us in mid-traffic
  task automatic domain_reset(input string domain);
`ifdef TB_GATE
    fail($sformatf("the %s reset request is not a net of the netlist", domain));
`else
    realtime t0 = $realtime;
    int codes_before = out_sink.code_errors;
    int formats_before = out_sink.format_errors;
    int crcs_before = out_sink.crc_errors;
    realtime gap_before = out_sink.max_frame_gap;
    case (domain)
      "fit":  force dut.fit_rst_req = 1'b1;
      "tx":   force dut.tx_rst_req = 1'b1;
      "eth":  force dut.eth_rst_req = 1'b1;
      "rx0":  force dut.rx_rst_req[0] = 1'b1;
      "rx1":  force dut.rx_rst_req[1] = 1'b1;
      "rx2":  force dut.rx_rst_req[2] = 1'b1;
      "rx3":  force dut.rx_rst_req[3] = 1'b1;
      default: fail($sformatf("unknown domain %s", domain));
    endcase
    #2000;
    case (domain)
      "fit":  release dut.fit_rst_req;
      "tx":   release dut.tx_rst_req;
      "eth":  release dut.eth_rst_req;
      "rx0":  release dut.rx_rst_req[0];
      "rx1":  release dut.rx_rst_req[1];
      "rx2":  release dut.rx_rst_req[2];
      "rx3":  release dut.rx_rst_req[3];
      default: ;
    endcase
    if (domain == "fit") fit_reset_done = 1;
    #20000;
    check(out_sink.crc_errors == crcs_before || domain == "tx", $sformatf("output frames good after the %s reset",
                                                                       domain));

    // A tx_sclk reset cuts the output frame in progress, so the lanes carry
    // broken codes and the frame period is broken once. Those are excused
    // here, and only inside this window.
    if (domain == "tx") begin
      tx_excused_codes += out_sink.code_errors - codes_before;
      tx_excused_formats += out_sink.format_errors - formats_before;
      tx_excused_crcs += out_sink.crc_errors - crcs_before;
      $display("tx_sclk reset: excused %0d code, %0d format and %0d CRC errors and a frame gap of %0.2f us",
               out_sink.code_errors - codes_before, out_sink.format_errors - formats_before,
               out_sink.crc_errors - crcs_before, out_sink.max_frame_gap / 1000.0);
      out_sink.max_frame_gap = gap_before;
    end
    wait_locked(200.0e3);
    disturbed(t0, $realtime);
`endif
  endtask

  // Results
  task automatic check_events();
    int matched, missing, unexpected, lost, alone, status;
    int pending = 0, exact = 0, differ = 0, excused = 0;
    realtime t;
    for (int e = 0; e < n_events; e++) begin
      status = tb_event_result(e, matched, missing, unexpected);
      t = trailer_time.exists(e) ? trailer_time[e] : -1.0;
      if (status == EVENT_NORMAL && missing == 0 && unexpected == 0) begin
        exact++;
      end else if (status == EVENT_PENDING && fit_reset_done) begin
        excused++;
      end else if (status != EVENT_PENDING && in_disturbance(t)) begin
        excused++;
      end else begin
        if (status == EVENT_PENDING) pending++;
        else differ++;
        if (pending + differ <= 10)
          $display("event %0d: status %0d, %0d matched, %0d missing, %0d unexpected", e, status, matched, missing,
                   unexpected);
      end
    end
    void'(tb_totals(matched, missing, unexpected, lost, alone));
    $display("events: %0d exact, %0d differ, %0d without trailer, %0d inside a disturbance", exact, differ, pending,
             excused);
    $display("records: %0d matched, %0d missing, %0d unexpected, %0d candidates lost in bad frames, %0d alone",
             matched, missing, unexpected, lost, alone);
    check(exact > 0, "some events checked exactly");
    check(differ == 0, $sformatf("every event outside a disturbance matches the model (%0d differ)", differ));
    check(pending == 0, $sformatf("every event got its trailer (%0d without)", pending));
    $display("latency: largest %0.1f us from a candidate's last word to its record", tb_latency_max_ns() / 1000.0);
  endtask

  task automatic check_output_link();
    int crcs = out_sink.crc_errors - tx_excused_crcs;
    int formats = out_sink.format_errors - tx_excused_formats;
    int codes = out_sink.code_errors - tx_excused_codes;
    check(crcs == 0 && formats == 0 && codes == 0,
          $sformatf("output link clean: crc %0d, format %0d, code %0d", crcs, formats, codes));
    check(out_sink.preamble_errors == 0, $sformatf("output link preamble before every frame (%0d bad)",
                                                   out_sink.preamble_errors));
    check(out_sink.max_frame_gap <= 4000.0 * 1.001,
          $sformatf("output frames start at most 4 us apart (%0.2f us)", out_sink.max_frame_gap / 1000.0));
    check(flash.bad_commands == 0 && flash.protect_errors == 0,
          $sformatf("flash saw no bad command (%0d) or golden write (%0d)", flash.bad_commands,
                    flash.protect_errors));
  endtask

  // Directed events
  bit directed = 0;
  int spy_first = 0;

  function automatic int send_event(input int clean, input int few);
    int number = tb_gen_event(clean, few);
    n_events = number + 1;
    return number;
  endfunction

  // Candidates chosen link by link: count and hit count on each
  function automatic int send_links(input int counts [4], input int hits [4]);
    int number = tb_gen_event_links(counts, hits);
    n_events = number + 1;
    return number;
  endfunction

  // Each link alone, with probability 0.15, one candidate of 6 to 12 hits
  function automatic int send_short_event();
    int counts [4], hits [4];
    for (int n = 0; n < 4; n++) begin
      counts[n] = tb_gen_draw(100) < 15 ? 1 : 0;
      hits[n] = 6 + tb_gen_draw(7);
    end
    return send_links(counts, hits);
  endfunction

  // Twelve candidates of twelve hits on link 3, zero or one on the others
  function automatic int send_link3_event();
    int counts [4], hits [4];
    for (int n = 0; n < 4; n++) begin
      counts[n] = n == 3 ? 12 : tb_gen_draw(2);
      hits[n] = 12;
    end
    return send_links(counts, hits);
  endfunction

  task automatic wait_links_idle();
    while (!tb_link_idle()) #1000;
  endtask

  task automatic wait_trailer(input int number, input realtime limit);
    realtime t0 = $realtime;
    while (!trailer_time.exists(number) && $realtime - t0 < limit) #1000;
  endtask

  // An event that must close normally within the latency ceiling and match the model exactly
  task automatic check_exact(input int number, input string what);
    int matched, missing, unexpected, status;
    int counts [ACC_FIELDS];
    status = tb_event_result(number, matched, missing, unexpected);
    void'(tb_event_account(number, counts));
    $display("%s (event %0d): status %0d, %0d matched, %0d missing, %0d unexpected, %0d alone, trailer %0d us after the last word, largest latency %0d us",
             what, number, status, matched, missing, unexpected, counts[ACC_ALONE], counts[ACC_TRAILER_US],
             counts[ACC_LATENCY_MAX_US]);
    check(counts[ACC_TRAILER] == 1, $sformatf("%s: trailer received", what));
    check(status == EVENT_NORMAL && missing == 0 && unexpected == 0 && counts[ACC_ALONE] == 0,
          $sformatf("%s: one group as the model gives it", what));
    check(counts[ACC_TRAILER] == 1 && counts[ACC_TRAILER_US] <= 400,
          $sformatf("%s: trailer within 400 us of the last candidate word (%s)", what,
                    counts[ACC_TRAILER] == 1 ? $sformatf("%0d us", counts[ACC_TRAILER_US]) : "none"));
    check(counts[ACC_LATENCY_MAX_US] <= 400,
          $sformatf("%s: every record within 400 us (largest %0d us)", what, counts[ACC_LATENCY_MAX_US]));
  endtask

  // A small event that opens the run, so that the cases start from a known event
  task automatic opening_event(input int clean = 16);
    int number = send_event(clean, 0);
    wait_links_idle();
    wait_trailer(number, 450.0e3);
    check_exact(number, "opening event");
  endtask

  // Invariants of a disturbed run, checked on every event instead of the
  // model's exact groups: a trailer for each event, one record for each
  // candidate unless the ghost stage removed its track, every record equal
  // to the model's apart from FLAG_ALONE and FLAG_LATE (a timeout record
  // carries no fit), the group's count in its trailer, and FLAG_LATE on
  // every record past the ceiling and on none well inside it. The output
  // frame's own length is the slack on the late flag.
  task automatic check_accounts();
    int counts [ACC_FIELDS];
    int no_trailer = 0, unrecorded = 0, duplicates = 0, wrong = 0, group_count = 0, announced = 0;
    int late_missing = 0, late_early = 0, late = 0, timeouts = 0, alone = 0, candidates = 0, printed = 0, masked = 0;
    for (int e = 0; e < n_events; e++) begin
      bit bad;
      void'(tb_event_account(e, counts));
      candidates += counts[ACC_CANDIDATES];
      late += counts[ACC_LATE];
      timeouts += counts[ACC_TIMEOUTS];
      alone += counts[ACC_ALONE];
      wrong += counts[ACC_WRONG];
      duplicates += counts[ACC_DUPLICATES];
      late_missing += counts[ACC_LATE_MISSING];
      late_early += counts[ACC_LATE_EARLY];
      if (counts[ACC_TRAILER] == 1) begin
        unrecorded += counts[ACC_UNRECORDED] - counts[ACC_GHOSTS];
        group_count += int'(counts[ACC_GROUP] != counts[ACC_TRAILER_RECORDS]);
        announced += int'(counts[ACC_ANNOUNCED] != counts[ACC_UNMASKED]);
        if (counts[ACC_LINK_MASK] != 0) masked++;
      end else begin
        no_trailer++;
        unrecorded += counts[ACC_UNRECORDED];
      end
      bad = counts[ACC_TRAILER] != 1 || counts[ACC_WRONG] != 0 || counts[ACC_DUPLICATES] != 0 ||
            counts[ACC_UNRECORDED] != counts[ACC_GHOSTS] || counts[ACC_GROUP] != counts[ACC_TRAILER_RECORDS] ||
            counts[ACC_LATE_MISSING] != 0 || counts[ACC_LATE_EARLY] != 0 ||
            (counts[ACC_TRAILER] == 1 && counts[ACC_ANNOUNCED] != counts[ACC_UNMASKED]);
      if (bad) printed++;
      if (bad && printed <= 10)
        $display("event %0d: trailer %0d, %0d candidates, %0d in the group (trailer says %0d), %0d alone, %0d without a record, %0d removed as ghosts, %0d wrong, %0d repeated, %0d late unflagged, %0d flagged early, flags %h, link mask %h, %0d announced (%0d on the links that announced)",
                 e, counts[ACC_TRAILER], counts[ACC_CANDIDATES], counts[ACC_GROUP], counts[ACC_TRAILER_RECORDS],
                 counts[ACC_ALONE], counts[ACC_UNRECORDED], counts[ACC_GHOSTS], counts[ACC_WRONG],
                 counts[ACC_DUPLICATES], counts[ACC_LATE_MISSING], counts[ACC_LATE_EARLY], counts[ACC_EVENT_FLAGS],
                 counts[ACC_LINK_MASK], counts[ACC_ANNOUNCED], counts[ACC_UNMASKED]);
    end
    $display("accounts: %0d events, %0d candidates, %0d without a record, %0d events without a trailer, %0d alone, %0d late, %0d timeout records, %0d trailers with links that had not announced",
             n_events, candidates, unrecorded, no_trailer, alone, late, timeouts, masked);
    check(no_trailer == 0, $sformatf("every event got its trailer (%0d without)", no_trailer));
    check(unrecorded == 0, $sformatf("every candidate left as a record or was removed as a ghost (%0d without)",
                                     unrecorded));
    check(duplicates == 0 && wrong == 0, $sformatf("every record is the model's for its candidate, once (%0d wrong, %0d repeated)",
                                                   wrong, duplicates));
    check(group_count == 0 && announced == 0,
          $sformatf("trailers count their groups and the candidates of the links that announced (%0d and %0d differ)",
                    group_count, announced));
    check(late_missing == 0 && late_early == 0,
          $sformatf("FLAG_LATE on every record past 405 us and none before 394 us (%0d unflagged, %0d early)", late_missing,
                    late_early));
  endtask

  // A trailer's link mask may hold a link only if that link's end-of-event
  // word reached the image the skew allowance or more after the event's first
  // one. Arrival is taken from the sources' send times, and a word reaches
  // the partition between its last symbol and the end of its frame, one 4 us
  // frame period later, plus the receiver's FIFO and crossing. We allow 10 us
  // for that, so a masked link must have sent its word at least 90 us after
  // the first. A word that was never sent, or went in a corrupted frame, may
  // be masked, but these cases corrupt no frame, so every word must have
  // its send time.
  task automatic check_skew_masks();
    // The Specification's 100 us, typed in because the netlist build has no package
    localparam longint MARGIN_NS = 10000;
    localparam longint ALLOWANCE_NS = 100000;
    longint allowance_ns = ALLOWANCE_NS;
    int counts [ACC_FIELDS];
    int masked = 0, early = 0, untimed = 0;
    for (int e = 0; e < n_events; e++) begin
      longint sent [4];
      longint first = -1;
      logic [3:0] mask, wrong;
      void'(tb_event_account(e, counts));
      if (counts[ACC_TRAILER] != 1) continue;
      for (int n = 0; n < 4; n++) begin
        sent[n] = tb_eoe_sent_ns(e, n);
        if (sent[n] < 0) untimed++;
        else if (first < 0 || sent[n] < first) first = sent[n];
      end
      if (counts[ACC_LINK_MASK] == 0) continue;
      mask = 4'(counts[ACC_LINK_MASK]);
      masked++;
      wrong = '0;
      for (int n = 0; n < 4; n++)
        if (mask[n] && sent[n] >= 0 && sent[n] - first < allowance_ns - MARGIN_NS) wrong[n] = 1'b1;
      if (wrong != '0) begin
        early++;
        if (early <= 10)
          $display("event %0d: link mask %b, flags %h, end-of-event words sent %0.1f %0.1f %0.1f %0.1f us after the first",
                   e, mask, counts[ACC_EVENT_FLAGS], (sent[0] - first) / 1000.0, (sent[1] - first) / 1000.0,
                   (sent[2] - first) / 1000.0, (sent[3] - first) / 1000.0);
      end
    end
    check(untimed == 0, $sformatf("every end-of-event word of an event with a trailer has its send time (%0d without)",
                                  untimed));
    check(early == 0, $sformatf("a masked link sent its end-of-event word %0d us or more after the first (%0d of %0d masked trailers do not)",
                                (allowance_ns - MARGIN_NS) / 1000, early, masked));
  endtask

  // Link 3 relocks while links 0 to 2 are behind it. Every event must close
  // once, with the records of links 0 to 2 in its group, save where the
  // Closing rules send them alone: a link whose word reached the image 90 us
  // or more after the event's first one may be marked missing (EVF_SKEW, 10 us
  // of margin as in check_skew_masks), and results that come after a deadline
  // close go alone. Only the words of such late links may be dropped, besides
  // link 3's words for events that closed without it. An event whose link 3
  // word was sent two frame periods or more after the relock must wait for
  // link 3 and hold its candidates. Link 3's words and candidates sent while
  // it was unlocked never arrive and are not looked for.
  realtime clock_stop_time = 0.0;
  realtime clock_back_time = 0.0;
  logic [31:0] relock_drops_before = '0;

  task automatic read_counter(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] values [$];
    host.read_registers(address, 1, values);
    value = values.size() == 1 ? values[0] : 32'hffffffff;
  endtask

  // Link 3's throttle pin while link 3 is unlocked and a locked link is
  // throttled, sampled every 100 ns from 1 us after that began, so that the
  // lock's crossing has settled
  bit throttle_watch = 0;
  int unlocked_samples = 0, unlocked_unthrottled = 0;

  initial begin
    realtime since = -1.0;
    forever begin
      #100;
      if (throttle_watch && link_locked[3] !== 1'b1 && link_locked[2:0] === 3'b111 &&
          (|link_throttle[2:0]) === 1'b1) begin
        if (since < 0.0) since = $realtime;
        if ($realtime - since >= 1000.0) begin
          unlocked_samples++;
          unlocked_unthrottled += int'(link_throttle[3] !== 1'b1);
        end
      end else begin
        since = -1.0;
      end
    end
  end

  // Without a farm hold the opening of an event follows the words of links 0
  // to 2 within a few microseconds, so the events that link 3 never
  // announced are sorted by when they opened. Opened while link 3 was
  // unlocked, link 3 is excluded (EVF_UNLOCKED). Opened after the relock,
  // link 3 is locked and missing (EVF_SKEW), and from three frame periods
  // after the relock its word for a later event has been taken, so it is
  // missing at once and the event closes well inside the skew allowance.
  task automatic check_relock(input bit held);
    localparam longint JOIN_MARGIN_NS = 8000;
    localparam longint PASSED_MARGIN_NS = 12000;
    localparam longint PROMPT_NS = 50000;
    localparam longint LATE_NS = 90000;
    // EVF_DEADLINE, EVF_SKEW and EVF_UNLOCKED, typed in because the netlist build has no package
    localparam int DEADLINE = 0;
    localparam int SKEW = 2;
    localparam int UNLOCKED = 3;
    int counts [ACC_FIELDS];
    int link_counts [ACC_FIELDS];
    int events = 0, no_trailer = 0, repeated = 0, unrecorded = 0, alone = 0, wrong = 0, masked_early = 0;
    int late_words = 0, late_records = 0, deadline_events = 0, deadline_records = 0, skew_events = 0;
    int latency_max = 0, late_missing = 0, late_early = 0, link3_unapplied = 0;
    int opened_unlocked = 0, opened_passed = 0, prompt_passed = 0, flags_wrong = 0, slow = 0;
    int joined = 0, joined_bad = 0, printed = 0, first_joined = -1;
    logic [31:0] dropped;
    longint relock_ns = longint'(lock_time[3]);
    longint loss_ns = longint'(drop_time[3]);
    longint stop_ns = longint'(clock_stop_time);

    check(drops[3] == 1 && locked_prev[3] === 1'b1 && lock_time[3] > clock_back_time,
          $sformatf("link 3 lost lock once (%0d) and relocked %0.1f us after its clock returned", drops[3],
                    (lock_time[3] - clock_back_time) / 1000.0));

    for (int e = relock_first; e < n_events; e++) begin
      longint sent [4];
      longint first = -1, first_others = -1, last_others = -1;
      logic [3:0] mask;
      int flags, event_alone = 0;
      bit closed, lost3, bad = 0;

      void'(tb_event_account(e, counts));
      events++;
      closed = counts[ACC_TRAILER] == 1;
      mask = 4'(counts[ACC_LINK_MASK]);
      flags = counts[ACC_EVENT_FLAGS];
      late_missing += counts[ACC_LATE_MISSING];
      late_early += counts[ACC_LATE_EARLY];
      if (!closed) begin
        no_trailer++;
        bad = 1;
      end
      if (trailer_count.exists(e) && trailer_count[e] > 1) begin
        repeated++;
        bad = 1;
      end
      if (counts[ACC_LATENCY_MAX_US] > latency_max) latency_max = counts[ACC_LATENCY_MAX_US];

      // The event's first word that reached the image. Links 0 to 2 lose no
      // word, and link 3's word is known to have arrived only when link 3
      // announced the event.
      for (int n = 0; n < 4; n++) begin
        sent[n] = tb_eoe_sent_ns(e, n);
        if (sent[n] >= 0 && (n < 3 || (closed && !mask[3])) && (first < 0 || sent[n] < first)) first = sent[n];
        if (n < 3 && sent[n] >= 0 && (first_others < 0 || sent[n] < first_others)) first_others = sent[n];
        if (n < 3 && sent[n] > last_others) last_others = sent[n];
      end
      lost3 = sent[3] >= stop_ns && sent[3] < relock_ns - 1000;

      skew_events += int'(closed && flags[SKEW]);
      deadline_events += int'(closed && flags[DEADLINE]);

      for (int n = 0; n < 3; n++) begin
        bit late_link;
        void'(tb_event_account_links(e, 1 << n, link_counts));
        late_link = closed && mask[n] && flags[SKEW] && sent[n] >= 0 && first >= 0 && sent[n] - first >= LATE_NS;
        if (closed && mask[n] && !late_link) begin
          masked_early++;
          bad = 1;
        end
        late_words += int'(late_link);
        wrong += link_counts[ACC_WRONG] + link_counts[ACC_DUPLICATES];
        if (link_counts[ACC_UNRECORDED] > counts[ACC_GHOSTS]) begin
          unrecorded += link_counts[ACC_UNRECORDED] - counts[ACC_GHOSTS];
          bad = 1;
        end
        if (late_link) late_records += link_counts[ACC_ALONE];
        else if (closed && flags[DEADLINE]) deadline_records += link_counts[ACC_ALONE];
        else event_alone += link_counts[ACC_ALONE];
      end
      alone += event_alone;
      bad = bad || event_alone != 0;

      // A word of link 3 that may have reached the image for an event that
      // closed without it
      link3_unapplied += int'(closed && mask[3] && sent[3] >= 0 && !lost3);

      // events that link 3 never announced, by when they opened
      if (!held && lost3 && first_others >= 0) begin
        if (first_others - 4000 > loss_ns && first_others + 10000 < relock_ns) begin
          opened_unlocked++;
          if (!closed || mask != 4'b1000 || !flags[UNLOCKED] || flags[SKEW]) begin
            flags_wrong++;
            bad = 1;
          end
        end else if (first_others - 4000 >= relock_ns) begin
          opened_passed++;
          if (!closed || mask != 4'b1000 || !flags[SKEW] || flags[UNLOCKED]) begin
            flags_wrong++;
            bad = 1;
          end
          if (first_others >= relock_ns + PASSED_MARGIN_NS) begin
            prompt_passed++;
            if (!closed || longint'(trailer_time[e]) - last_others > PROMPT_NS) begin
              slow++;
              bad = 1;
            end
          end
        end
      end

      // events that link 3 announced after its relock
      if (sent[3] >= relock_ns + JOIN_MARGIN_NS) begin
        void'(tb_event_account_links(e, 4'b1000, link_counts));
        joined++;
        if (first_joined < 0) first_joined = e;
        if (!closed || mask[3] || link_counts[ACC_ALONE] != 0 || link_counts[ACC_UNRECORDED] > counts[ACC_GHOSTS]) begin
          joined_bad++;
          bad = 1;
        end
      end

      if (bad) printed++;
      if ((bad && printed <= 10) || verbose > 1)
        $display("event %0d: %0d trailers, flags %h, link mask %b, %0d candidates, %0d in the group, %0d alone (%0d of links 0 to 2 not excused), words sent %0.1f %0.1f %0.1f %0.1f us after the relock",
                 e, trailer_count.exists(e) ? trailer_count[e] : 0, flags, mask, counts[ACC_CANDIDATES],
                 counts[ACC_GROUP], counts[ACC_ALONE], event_alone, (sent[0] - relock_ns) / 1000.0,
                 (sent[1] - relock_ns) / 1000.0, (sent[2] - relock_ns) / 1000.0, (sent[3] - relock_ns) / 1000.0);
    end
    read_counter(16'h0134, dropped);
    dropped -= relock_drops_before;
    $display("relock: events %0d to %0d, link 3 lost lock at %0.1f us and relocked at %0.1f us, first event sent by link 3 after it %0d; %0d trailers with EVF_SKEW; largest latency %0d us",
             relock_first, n_events - 1, drop_time[3] / 1000.0, lock_time[3] / 1000.0, first_joined, skew_events,
             latency_max);
    $display("relock exceptions: skew allowance used for %0d words of links 0 to 2 sent 90 us or more after the first, %0d of their records alone; deadline used for %0d events, %0d records of links 0 to 2 alone after it",
             late_words, late_records, deadline_events, deadline_records);
    if (!held)
      $display("relock openings: %0d events link 3 never announced opened while it was unlocked, %0d after its relock (%0d of them 12 us or more after it)",
               opened_unlocked, opened_passed, prompt_passed);
    else
      $display("relock throttle: link 3 unlocked with a locked link throttled for %0.1f us of the hold, its throttle pin low for %0.1f us of that",
               unlocked_samples / 10.0, unlocked_unthrottled / 10.0);

    check(no_trailer == 0, $sformatf("every event got its trailer (%0d of %0d without)", no_trailer, events));
    check(repeated == 0, $sformatf("no event got two trailers (%0d did)", repeated));
    check(alone == 0, $sformatf("no record of links 0 to 2 sent alone but after a deadline close or with its link late by 90 us (%0d with FLAG_ALONE)",
                                alone));
    check(unrecorded == 0 && wrong == 0,
          $sformatf("every candidate of links 0 to 2 left as its model record, once (%0d without a record, %0d wrong or repeated)",
                    unrecorded, wrong));
    check(masked_early == 0, $sformatf("links 0 to 2 left out of a trailer only when their word came 90 us or more after the first (%0d not)",
                                       masked_early));
    check(dropped >= 32'(late_words) && dropped <= 32'(late_words + link3_unapplied),
          $sformatf("counter 36 counts the words of links 0 to 2 that came 90 us or more late, and link 3's words only for events that closed without it (%0d dropped, %0d late words, %0d such events)",
                    dropped, late_words, link3_unapplied));
    check(joined > 0 && joined_bad == 0,
          $sformatf("events whose link 3 word was sent %0d us or more after the relock wait for link 3 and hold its candidates (%0d of %0d do not)",
                    JOIN_MARGIN_NS / 1000, joined_bad, joined));
    check(late_missing == 0 && late_early == 0,
          $sformatf("FLAG_LATE on every record past 405 us and none before 394 us (%0d unflagged, %0d early)",
                    late_missing, late_early));
    if (!held) begin
      check(latency_max <= 400, $sformatf("every record within 400 us of its candidate's last word (largest %0d us)",
                                          latency_max));
      check(opened_unlocked > 0 && opened_passed > 0 && flags_wrong == 0,
            $sformatf("events that link 3 never announced close with link mask 1000 and EVF_UNLOCKED when opened while it was unlocked, EVF_SKEW without EVF_UNLOCKED when opened after its relock (%0d of %0d wrong)",
                      flags_wrong, opened_unlocked + opened_passed));
      check(prompt_passed > 0 && slow == 0,
            $sformatf("events opened %0d us or more after the relock that link 3 had passed close within %0d us of the last word of links 0 to 2 (%0d of %0d later)",
                      PASSED_MARGIN_NS / 1000, PROMPT_NS / 1000, slow, prompt_passed));
    end else begin
      check(unlocked_samples > 0 && unlocked_unthrottled == 0,
            $sformatf("link 3's throttle pin high while it was unlocked and a locked link was throttled in the farm hold (low for %0.1f of %0.1f us)",
                      unlocked_unthrottled / 10.0, unlocked_samples / 10.0));
    end
  endtask

  // Receiver FIFO drops must read zero: counter 27 for any link, 32 to 35 by link
  task automatic check_frame_drops();
    logic [31:0] any_link [$];
    logic [31:0] by_link [$];
    host.read_registers(16'h011B, 1, any_link);
    host.read_registers(16'h0130, 4, by_link);
    if (any_link.size() == 1 && by_link.size() == 4) begin
      $display("frames dropped for want of receiver FIFO space: counter 27 %0d, counters 32 to 35 %0d %0d %0d %0d",
               any_link[0], by_link[0], by_link[1], by_link[2], by_link[3]);
      check(any_link[0] == 0, $sformatf("counter 27 reads no dropped frame (%0d)", any_link[0]));
      check(by_link[0] == 0 && by_link[1] == 0 && by_link[2] == 0 && by_link[3] == 0,
            $sformatf("counters 32 to 35 read no dropped frame (%0d %0d %0d %0d)", by_link[0], by_link[1],
                      by_link[2], by_link[3]));
    end else begin
      fail($sformatf("counters 27 and 32 to 35 not read (%0d and %0d words)", any_link.size(), by_link.size()));
    end
  endtask

  // FLAG_LATE on every record whose first word reached the output pins more
  // than 400 us after its candidate's last word reached the input pins
  task automatic check_late_records();
    int untimed = records_untimed + int'(fault == "probes");
    $display("records past 400 us: %0d, %0d of them without FLAG_LATE (oldest %0.2f us), %0d records without a send time, oldest record %0.1f us",
             records_past, records_past_unflagged, oldest_unflagged / 1000.0, records_untimed, oldest_record / 1000.0);
    check(untimed == 0, $sformatf("every record names a candidate that was sent (%0d do not)", untimed));
    check(records_past_unflagged == 0,
          $sformatf("FLAG_LATE on every record past 400 us (%0d of %0d without, oldest %0.2f us)",
                    records_past_unflagged, records_past, oldest_unflagged / 1000.0));
  endtask

  // Every candidate committed to its partition within 5 us of its last word
  // at the pins (line 1 of the latency budget)
  task automatic check_commits();
    int counts [ACC_FIELDS];
    int candidates = 0, late = 0, untimed = 0, committed;
    realtime longest = 0.0, delay;
    for (int e = 0; e < n_events; e++) begin
      void'(tb_event_account(e, counts));
      candidates += counts[ACC_CANDIDATES];
    end
    foreach (commit_time[key]) begin
      longint sent = tb_cand_sent_ns(int'(key >> 12), int'(key & 'hfff));
      if (sent < 0) begin
        untimed++;
        continue;
      end
      delay = commit_time[key] - real'(sent);
      if (delay > longest) longest = delay;
      if (delay > 5000.0 + TIMING_SLACK) begin
        late++;
        if (late <= 10)
          $display("event %0d, candidate %03h: committed %0.2f us after its last word", key >> 12, key & 'hfff,
                   delay / 1000.0);
      end
    end
    committed = commit_time.num() - int'(fault == "probes");
    $display("commits: %0d of %0d candidates seen at dispatch or timeout, %0d without a send time, longest %0.2f us",
             committed, candidates, untimed, longest / 1000.0);
    check(committed == candidates && untimed == 0,
          $sformatf("every candidate committed (%0d of %0d, %0d not sent)", committed, candidates, untimed));
    check(late == 0, $sformatf("every candidate committed within 5 us of its last word (%0d later, longest %0.2f us)",
                               late, longest / 1000.0));
  endtask

  // A link port waits at most a few cycles now and then while the merger is stopped
  task automatic check_port_holds();
    localparam int HOLD_LIMIT = 4;
    int longest = 0;
    int stopped = fault == "probes" ? 0 : stopped_cycles;
    for (int n = 0; n < 4; n++) if (hold_longest_stopped[n] > longest) longest = hold_longest_stopped[n];
    $display("link ports: held %0d %0d %0d %0d cycles in all, longest hold %0d %0d %0d %0d cycles, %0d %0d %0d %0d with the merger stopped; output FIFO full for %0d cycles",
             held_cycles[0], held_cycles[1], held_cycles[2], held_cycles[3], hold_longest[0], hold_longest[1],
             hold_longest[2], hold_longest[3], hold_longest_stopped[0], hold_longest_stopped[1],
             hold_longest_stopped[2], hold_longest_stopped[3], stopped);
    check(stopped > 0, $sformatf("the output FIFO filled and stopped the merger (%0d cycles)", stopped));
    check(longest <= HOLD_LIMIT,
          $sformatf("no link port held over %0d cycles while the merger was stopped (longest %0d %0d %0d %0d)",
                    HOLD_LIMIT, hold_longest_stopped[0], hold_longest_stopped[1], hold_longest_stopped[2],
                    hold_longest_stopped[3]));
  endtask

  // A clock stop with the source paused, and the wait for the relock
  realtime clock_return = -1.0;
  int      throttled_before_stop = 0;

  task automatic stop_clock(input int n, input realtime length);
    int drops_before = drops[n];
    throttled_before_stop = throttled_cycles[n];
    clock_stop[n] = fault != "nostop";
    if (fault == "otherlink") clock_stop[0] = 1;
    #(length);
    clock_stop[n] = 0;
    clock_stop[0] = 0;
    clock_return = $realtime - (fault == "relock" ? 20000.0 : 0.0);
    relock_pending[n] = 1;
    check(drops[n] > drops_before, $sformatf("link %0d lost lock while its clock stopped for %0.0f us", n,
                                             length / 1000.0));
    while (relock_pending[n] && $realtime - clock_return < 300.0e3) #1000;
  endtask

  // After the relock: no loss of lock or CRC error, good frames, and the
  // link's candidates sent after it reach the output. A candidate whose last
  // word left 5 us after the lock went in a frame that started after it.
  task automatic check_lock_after(input int n);
    int lost, crcs, good, sent, others, recorded = 0, due = 0;
    longint after;
    logic [31:0] counters [$];
    lost = lost_pulses[n] - lost_at_relock[n];
    crcs = crc_pulses[n] - crc_at_relock[n];
    good = good_frames[n] - good_at_relock[n];
    after = longint'(relock_time[n]) + 5000;
    if (relock_time[n] >= 0.0)
      for (int e = 0; e < n_events; e++) begin
        int got = tb_link_recorded(e, n, after, sent);
        if (got < 0) continue;
        recorded += got;
        due += sent;
      end
    host.read_registers(16'h0100, 20, counters);
    if (counters.size() == 20)
      $display("counters 0 to 3 (lock losses) %0d %0d %0d %0d, 4 to 7 (CRC) %0d %0d %0d %0d, 16 to 19 (good frames) %0d %0d %0d %0d",
               counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6], counters[7],
               counters[16], counters[17], counters[18], counters[19]);
    else
      fail($sformatf("counters 0 to 19 not read (%0d words)", counters.size()));
    $display("throttle pins high for %0.1f %0.1f %0.1f %0.1f us after the tables became valid, link %0d's for %0.1f us before its stop",
             throttled_cycles[0] / 90.0, throttled_cycles[1] / 90.0, throttled_cycles[2] / 90.0,
             throttled_cycles[3] / 90.0, n, throttled_before_stop / 90.0);
    $display("link %0d: clock back at %0.2f us, locked again at %0.2f us; since then %0d lock losses, %0d CRC errors, %0d good frames, %0d of %0d candidates sent after it recorded",
             n, clock_return / 1000.0, relock_time[n] / 1000.0, lost, crcs, good, recorded, due);
    check(relock_time[n] >= 0.0 && relock_time[n] - clock_return <= 135000.0,
          $sformatf("link %0d locked again within 135 us of its clock's return (%s)", n,
                    relock_time[n] >= 0.0 ? $sformatf("%0.2f us", (relock_time[n] - clock_return) / 1000.0) : "never"));
    check(relock_time[n] >= 0.0 && lost == 0, $sformatf("link %0d kept its lock after relocking (%0d losses)", n, lost));
    check(relock_time[n] >= 0.0 && crcs == 0, $sformatf("link %0d counted no CRC error after relocking (%0d)", n, crcs));
    check(good > 0 && due > 0 && recorded == due,
          $sformatf("link %0d carries good frames after relocking (%0d frames, %0d of %0d candidates recorded)", n, good,
                    recorded, due));
    others = drops[0] + drops[1] + drops[2] + drops[3] - drops[n];
    check(others == 0, $sformatf("no other link lost lock (%0d %0d %0d %0d)", drops[0], drops[1], drops[2], drops[3]));
  endtask

  // Spy candidates: with SPY_PRESCALE 1 every candidate that a link receives
  // is sampled, so counter 30 and the items that reached the host must add
  // up to the candidates sent, once the frame drop counters read zero.
  task automatic check_spy();
    logic [31:0] spy_drops [$];
    int counts [ACC_FIELDS];
    int sampled = 0, received = 0;
    realtime t0 = $realtime;
    while ($realtime - host.spy_last_time < 100.0e3 && $realtime - t0 < 2.0e6) #10000;
    for (int e = spy_first; e < n_events; e++) begin
      void'(tb_event_account(e, counts));
      sampled += counts[ACC_SENT];
    end
    for (int n = 0; n < 4; n++) received += host.items[n];
    check_frame_drops();
    host.read_registers(16'h011E, 1, spy_drops);
    $display("spy: %0d packets, candidates by link %0d %0d %0d %0d, %0d cut by a gap, gaps of %0d %0d %0d %0d words",
             host.spy_packets, host.items[0], host.items[1], host.items[2], host.items[3],
             host.items_cut[0] + host.items_cut[1] + host.items_cut[2] + host.items_cut[3],
             host.spy_gap_words[0], host.spy_gap_words[1], host.spy_gap_words[2], host.spy_gap_words[3]);
    check(host.spy_errors == 0 && host.frame_errors == 0,
          $sformatf("spy packets and Ethernet frames well formed (%0d and %0d errors)", host.spy_errors,
                    host.frame_errors));
    check(received > 0, $sformatf("spy candidates received (%0d)", received));
    if (spy_drops.size() == 1) begin
      $display("spy: %0d candidates sampled, %0d received, counter 30 reads %0d, so %0d drops went uncounted",
               sampled, received, spy_drops[0], sampled - received - int'(spy_drops[0]));
      check(int'(spy_drops[0]) + received == sampled,
            $sformatf("counter 30 (%0d) and spy candidates received (%0d) add up to those sampled (%0d)",
                      spy_drops[0], received, sampled));
    end
  endtask

  // Wait until the model has sent everything and the image has drained
  task automatic drain(input realtime quiet);
    realtime last_change = $realtime;
    int last_words = -1;
    while ($realtime - last_change < quiet && $realtime < time_limit) begin
      #5000;
      if (words_out != last_words) begin
        last_words = words_out;
        last_change = $realtime;
      end
    end
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", n_events));
    void'($value$plusargs("verbose=%d", verbose));
    if (test_case == "throttle") begin
      gen_mode = GEN_CLEAN;
      pace = 0;
    end else if (test_case == "long") begin
      gen_mode = GEN_MIXED;
      pace = 391;      // 6.0 M candidates/s at the mixed mode's 39.15 candidates an event
      n_events = 2000;
      time_limit = 60.0e6;
    end
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("mode=%d", gen_mode));

    flash.protect_end = 32'h400000;
    write_table_copy(32'h800000, fault == "flash");
    write_table_copy(32'h810000, 1'b0);

    directed = test_case inside {"bigevent", "storefull", "farmstall", "farmpulse", "spycount", "shortevents",
                                 "clockstop", "clockstop23", "clockstopall", "relockahead", "relockhold"};
    tb_gen_pace(pace);
    if (directed) begin
      void'(tb_gen_directed(seed));
      n_events = 0;
      $display("case %s: directed events, seed %0d", test_case, seed);
    end else begin
      $display("case %s: %0d candidates in %0d events, seed %0d, pace %0d", test_case,
               tb_gen_start(seed, gen_mode, n_events), n_events, seed, pace);
    end

    // The model's sources start once the image drives its throttle pins, as
    // boards would after the image has configured. Until then the sources
    // send their own empty frames, because a frame sent into an untrained
    // receiver is lost and the model cannot know it.
    wait (link_throttle === 4'hf);
    throttle_up_time = $realtime;
    $display("throttle pins high at %0.3f us", throttle_up_time / 1000.0);
    if (test_case != "long") model_started = 1;

    wait_tables();
    check(boot_throttle_low == 0, $sformatf("throttle pins high from %0.3f us until the tables were valid (%0d low)",
                                            throttle_up_time / 1000.0, boot_throttle_low));
    wait_locked(100.0e3);

    // The long case paces its events from here, so that no backlog of the
    // boot time comes first. Its bursts come from held sources below.
    model_started = 1;

    case (test_case)
      "smoke": begin
        #20000 tb_link_corrupt(1);
        #15000 farm_throttle = 1;
        #15000 farm_throttle = 0;
        #10000 tb_link_corrupt(3);
        #30000 farm_throttle = 1;
        #18000 farm_throttle = 0;
        lock_loss(2);
      end
      "throttle": begin
        #30000 hold_throttle = 4'b0101;
        #60000 hold_throttle = 4'b1010;
        #60000 hold_throttle = 4'b0000;
        check(drops[0] + drops[1] + drops[2] + drops[3] == 0,
              $sformatf("no link dropped under full frames and long throttles (%0d %0d %0d %0d)", drops[0],
                        drops[1], drops[2], drops[3]));
      end
      "resets": begin
        #20000 domain_reset("rx0");
        #20000 domain_reset("rx1");
        #20000 domain_reset("rx2");
        #20000 domain_reset("rx3");
        #20000 domain_reset("tx");
        #20000 domain_reset("eth");
        #20000 domain_reset("fit");
      end
      "farmhold": begin
        #20000 farm_throttle = 1;
        #500000 farm_throttle = 0;
        disturbed($realtime - 500000.0, $realtime);
      end
      "long": begin
        #500000 hold_throttle = 4'b1111;
        #400000 hold_throttle = 4'b0000;
        disturbed($realtime - 400000.0, $realtime);
        #1000000 clock_stop[3] = 1;
        #400000 clock_stop[3] = 0;
        disturbed($realtime - 400000.0, $realtime);
        #2000000 hold_throttle = 4'b1111;
        #400000 hold_throttle = 4'b0000;
        disturbed($realtime - 400000.0, $realtime);
      end

      // A group longer than the output link's commit FIFO
      "bigevent", "storefull": begin
        int big, later;
        int counts [ACC_FIELDS];
        opening_event();
        big = test_case == "bigevent" ? send_event(250, 20) : send_event(280, 0);
        wait_links_idle();
        wait_trailer(big, 600.0e3);
        void'(tb_event_account(big, counts));
        $display("big event %0d: %0d candidates, %0d records in the group, %0d alone, trailer %0d, %0d us after the last word, flags %h, %0d model tracks",
                 big, counts[ACC_CANDIDATES], counts[ACC_GROUP], counts[ACC_ALONE], counts[ACC_TRAILER],
                 counts[ACC_TRAILER_US], counts[ACC_EVENT_FLAGS], counts[ACC_MODEL_TRACKS]);
        if (test_case == "bigevent") begin
          check_exact(big, "event of 250 tracks and 20 flagged records");
        end else begin
          int over;
          over = counts[ACC_MODEL_TRACKS] > 256 ? counts[ACC_MODEL_TRACKS] - 256 : 0;
          check(counts[ACC_TRAILER] == 1 && counts[ACC_TRAILER_US] <= 400,
                $sformatf("event of 280 tracks: trailer within 400 us of the last candidate word (%s)",
                          counts[ACC_TRAILER] == 1 ? $sformatf("%0d us", counts[ACC_TRAILER_US]) : "none"));
          check(counts[ACC_EVENT_FLAGS] == 16, $sformatf("event of 280 tracks: trailer flags EVF_STOREFULL only (%h)",
                                                         counts[ACC_EVENT_FLAGS]));
          check(counts[ACC_ALONE] == over && counts[ACC_GROUP] == counts[ACC_TRAILER_RECORDS] &&
                counts[ACC_GROUP] + counts[ACC_ALONE] + counts[ACC_GHOSTS] == counts[ACC_CANDIDATES],
                $sformatf("event of 280 tracks: %0d alone past the 256th track, %0d in the group as its trailer says (%0d), %0d ghosts",
                          counts[ACC_ALONE], counts[ACC_GROUP], counts[ACC_TRAILER_RECORDS], counts[ACC_GHOSTS]));
          check(counts[ACC_WRONG] == 0 && counts[ACC_DUPLICATES] == 0 && counts[ACC_UNRECORDED] == counts[ACC_GHOSTS],
                $sformatf("event of 280 tracks: every candidate's record as the model gives it, once (%0d wrong, %0d repeated, %0d without)",
                          counts[ACC_WRONG], counts[ACC_DUPLICATES], counts[ACC_UNRECORDED] - counts[ACC_GHOSTS]));
          check(counts[ACC_LATENCY_MAX_US] <= 400,
                $sformatf("event of 280 tracks: every record within 400 us (largest %0d us)",
                          counts[ACC_LATENCY_MAX_US]));
        end
        later = send_event(16, 0);
        wait_links_idle();
        wait_trailer(later, 450.0e3);
        check_exact(later, "small event after the big one");
      end

      // The farm holds the output link while full-rate traffic arrives
      "farmstall", "farmpulse": begin
        realtime t0;
        opening_event();
        t0 = $realtime;
        farm_throttle = 1;
        for (int e = 0; e < 110; e++) void'(send_event(16, 0));
        if (test_case == "farmstall") begin
          #480000 farm_throttle = 0;
        end else begin
          #20000 farm_throttle = 0;
          repeat (23) begin
            #2000 farm_throttle = 1;
            #20000 farm_throttle = 0;
          end
        end
        disturbed(t0, $realtime);
        wait_links_idle();
      end

      // Events of at most 17 words a link at the full link rate while the
      // farm stops the merger, first for 480 us and then 24 times for 20 us
      "shortevents": begin
`ifdef TB_GATE
        fail("the commit and port probes are not nets of the netlist");
`endif
        throttle_reaction = 4000.0;
        opening_event(0);
        watch_ports = 1;
        farm_throttle = 1;
        repeat (6) void'(send_event(48, 0));
        repeat (600) void'(send_short_event());
        #480000 farm_throttle = 0;
        repeat (1200) void'(send_short_event());
        repeat (24) begin
          #2000 farm_throttle = 1;
          #20000 farm_throttle = 0;
        end
        wait_links_idle();
      end

      // Link 3's clock stops with its source paused, while it sends full
      // frames, or while all four links are throttled
      "clockstop", "clockstop23", "clockstopall": begin
`ifdef TB_GATE
        fail("the link probes are not nets of the netlist");
`endif
        stop_pauses_source = 1;
        opening_event(0);
        if (test_case == "clockstopall") begin
          fork
            for (int e = 0; e < 600; e++) begin
              void'(send_event(12, 0));
              #1000;
            end
            #300000 stop_clock(3, 10000.0);
          join
        end else begin
          repeat (100) void'(send_link3_event());
          #20000 stop_clock(3, test_case == "clockstop23" ? 23000.0 : 10000.0);
        end
        wait_links_idle();
      end

      // Link 3 loses lock and relocks ahead of links 0 to 2, either because
      // it sends every event 20 us before them or because a farm hold
      // throttles them while link 3 is unlocked
      "relockahead", "relockhold": begin
        bit ahead;
        ahead = test_case == "relockahead";
        opening_event();
        relock_first = n_events;
        read_counter(16'h0134, relock_drops_before);
        if (ahead) for (int n = 0; n < 3; n++) tb_gen_delay(n, 1200);
        for (int step = 0; step < (ahead ? 300 : 360); step++) begin
          if (ahead) n_events = tb_gen_event_mask($urandom_range(15)) + 1;
          else void'(send_event(12, 0));
          if (step == (ahead ? 100 : 60)) begin
            clock_stop[3] = 1;
            clock_stop_time = $realtime;
          end
          if (step == (ahead ? 110 : 70)) begin
            clock_stop[3] = 0;
            clock_back_time = $realtime;
          end
          if (!ahead && step == 20) begin
            farm_throttle = 1;
            throttle_watch = 1;
          end
          if (!ahead && step == 260) begin
            farm_throttle = 0;
            throttle_watch = 0;
          end
          #1000;
        end
        wait_links_idle();
      end

      // Every candidate of every link sampled by the spy stream
      "spycount": begin
        opening_event();
        host.write_register(16'h0012, 32'h0000_0001);
        #10000;
        spy_first = n_events;
        for (int e = 0; e < 40; e++) void'(send_event(16, 0));
        wait_links_idle();
      end

      default: fail($sformatf("unknown case %s", test_case));
    endcase

    drain(test_case == "farmhold" || test_case == "long" ? 420.0e3 : 380.0e3);
    check($realtime < time_limit, "finished inside the time limit");
    if (test_case == "farmstall" || test_case == "farmpulse") begin
      check_accounts();
      check_skew_masks();
      check_frame_drops();
    end else if (test_case == "shortevents") begin
      check_frame_drops();
      check_late_records();
      check_commits();
      check_port_holds();
      check_accounts();
      check_skew_masks();
    end else if (test_case inside {"clockstop", "clockstop23", "clockstopall"}) begin
      check_lock_after(3);
    end else if (test_case == "spycount") begin
      check_events();
      check_spy();
    end else if (test_case inside {"relockahead", "relockhold"}) begin
      check_relock(test_case == "relockhold");
    end else if (!directed) begin
      check_events();
    end
    check_output_link();
    if (test_case == "farmhold")
      check(late_records > 0, $sformatf("records held past the ceiling are flagged late (%0d)", late_records));
    $display("overflows %0d, timeout records %0d, late records %0d", overflows, timeout_records, late_records);
    if (test_case == "long") begin
      check(tb_latency_max_ns() <= 400000, "every record within 400 us of its candidate");
      check(overflows == 0, $sformatf("no buffer or receiver overflow (%0d)", overflows));
      check(timeout_records == 0, $sformatf("no timeout under bursts until throttled (%0d)", timeout_records));
    end
    finish_test();
  end

  // Progress every 100 us of simulated time, with +progress
  initial
    if ($test$plusargs("progress"))
      forever begin
        #100000;
        $display("[%t] tables %b locked %b throttles %b words out %0d frames out %0d flash bytes %0d", $realtime,
                 tables_valid, locked_prev, link_throttle, words_out, out_sink.frames_good, flash.bytes_read);
      end

  initial begin
    #1000;
    while ($realtime < time_limit + 1.0e6) #100000;
    fail("time limit");
    finish_test();
  end

endmodule
