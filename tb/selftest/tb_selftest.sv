// Checks of the testbench's own link, flash and scoreboard models
`timescale 1ns/1fs
module tb_selftest;
  import tb_pkg::*;

  string fault = "";

  // Fault injection into the checkers
  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if ($test$plusargs("verbose")) verbose = 1;
  end

  // 8b/10b tables
  function automatic int max_run(input logic [19:0] v, input int n);
    int run = 1, best = 1;
    for (int i = 1; i < n; i++) begin
      run = (v[i] == v[i-1]) ? run + 1 : 1;
      if (run > best) best = run;
    end
    return best;
  endfunction

  function automatic bit has_comma(input logic [19:0] v, input int n);
    for (int i = 0; i + 7 <= n; i++)
      if (v[i +: 7] == 7'b1111100 || v[i +: 7] == 7'b0000011) return 1;
    return 0;
  endfunction

  task automatic check_8b10b();
    logic [9:0] code_of [2][2][256];
    bit legal [2][256];
    bit rd, rd_next [2][2][256];
    int bad_disp = 0, bad_run = 0, bad_comma = 0, dup = 0, pair_run = 0, pair_comma = 0;
    int owner [1024];
    logic [9:0] c;

    for (int i = 0; i < 1024; i++) owner[i] = -1;
    for (int k = 0; k < 2; k++)
      for (int d = 0; d < 256; d++)
        for (int r = 0; r < 2; r++) begin
          rd = r[0];
          c = enc8b10b(8'(d), k[0], rd);
          legal[k][d] = (c != 10'h3ff);
          code_of[k][r][d] = c;
          rd_next[k][r][d] = rd;
          if (!legal[k][d]) continue;
          if (fault == "8b10b" && k == 0 && d == 8'h4A) c = c ^ 10'h003;
          if ((r == 0 && ones(c, 10) < 5) || (r == 1 && ones(c, 10) > 5) || ones(c, 10) < 4 || ones(c, 10) > 6)
            bad_disp++;
          if (max_run({10'b0, c}, 10) > 5) bad_run++;
          if (has_comma({10'b0, c}, 10) != (k == 1 && (d == 8'h3C || d == 8'hBC || d == 8'hFC))) bad_comma++;
          if (owner[c] >= 0 && owner[c] != k * 256 + d) dup++;
          owner[c] = k * 256 + d;
        end
    check(bad_disp == 0, $sformatf("8b/10b disparity of every code (%0d bad)", bad_disp));
    check(bad_run == 0, $sformatf("8b/10b run length within a code (%0d bad)", bad_run));
    check(bad_comma == 0, $sformatf("8b/10b comma only in K28.1, K28.5, K28.7 (%0d bad)", bad_comma));
    check(dup == 0, $sformatf("8b/10b codes decode uniquely (%0d shared)", dup));

    // Data codes back to back: runs stay within five and no comma appears
    for (int r = 0; r < 2; r++)
      for (int a = 0; a < 256; a++)
        for (int b = 0; b < 256; b++) begin
          logic [19:0] pair;
          pair = {code_of[0][rd_next[0][r][a]][b], code_of[0][r][a]};
          if (max_run(pair, 20) > 5) pair_run++;
          if (has_comma(pair, 20)) pair_comma++;
        end
    check(pair_run == 0, $sformatf("8b/10b run length across code pairs (%0d bad)", pair_run));
    check(pair_comma == 0, $sformatf("8b/10b no comma across data code pairs (%0d bad)", pair_comma));

    // Known codes, written abcdei fghj
    rd = 0; c = enc8b10b(8'h00, 0, rd);
    check(c == reverse10(10'b1001110100), "8b/10b D.0.0 rd-");
    rd = 0; c = enc8b10b(8'hBC, 1, rd);
    check(c == reverse10(10'b0011111010) && rd == 1, "8b/10b K28.5 rd-");
    rd = 1; c = enc8b10b(8'hBC, 1, rd);
    check(c == reverse10(10'b1100000101) && rd == 0, "8b/10b K28.5 rd+");
    rd = 0; c = enc8b10b(8'hF1, 0, rd);
    check(c == reverse10(10'b1000110111), "8b/10b D.17.7 rd- takes A7");
    rd = 1; c = enc8b10b(8'h7C, 1, rd);
    check(c == reverse10(10'b1100001100), "8b/10b K28.3 rd+");
    rd = 0; c = enc8b10b(8'hFB, 1, rd);
    check(c == reverse10(10'b1101101000), "8b/10b K27.7 rd-");
    rd = 0; c = enc8b10b(8'hFD, 1, rd);
    check(c == reverse10(10'b1011101000), "8b/10b K29.7 rd-");
    rd = 0; c = enc8b10b(8'h55, 1, rd);
    check(c == 10'h3ff, "8b/10b rejects an illegal K code");
  endtask

  // CRC-32 against the usual check value
  task automatic check_crc();
    logic [31:0] crc;
    string s = "123456789";
    crc = 32'hffffffff;
    for (int i = 0; i < s.len(); i++) crc = crc32_byte(crc, s[i]);
    if (fault == "crc") crc ^= 32'h1;
    check(~crc == 32'hCBF43926, $sformatf("CRC-32 check value %08h", ~crc));
  endtask

  // Link loopback
  logic       link_clk;
  logic [3:0] link_data;
  logic       throttle = 0;

  tb_link_source #(.LINK(2)) source (.clk_out(link_clk), .data_out(link_data), .throttle(throttle));
  tb_link_sink #(.NAME("loopback")) sink (.clk_in(link_clk), .data_in(link_data));

  logic [35:0] sent [$];
  int          sent_tag [$];

  task automatic send_units(input int n, input int first_tag);
    for (int u = 0; u < n; u++) begin
      logic [35:0] w [$];
      int len = 1 + $urandom_range(15);
      for (int i = 0; i < len; i++) begin
        w.push_back({$urandom, $urandom} & 36'hfffffffff);
        sent.push_back(w[i]);
        sent_tag.push_back(first_tag + u);
      end
      source.push_unit(w, first_tag + u);
    end
  endtask

  // Expected words are those of units whose frame was not corrupted
  task automatic check_loopback(input string what);
    logic [35:0] expect_q [$];
    int mismatches = 0;
    foreach (sent[i])
      if (!source.unit_corrupt.exists(sent_tag[i]) || !source.unit_corrupt[sent_tag[i]])
        expect_q.push_back(sent[i]);
    if (fault == "loopback" && expect_q.size() > 3) expect_q[3] ^= 36'h1;
    check(sink.word_q.size() == expect_q.size(),
          $sformatf("%s: %0d words received, %0d expected", what, sink.word_q.size(), expect_q.size()));
    for (int i = 0; i < expect_q.size() && i < sink.word_q.size(); i++)
      if (sink.word_q[i] != expect_q[i]) mismatches++;
    check(mismatches == 0, $sformatf("%s: %0d words differ", what, mismatches));
    sent.delete();
    sent_tag.delete();
    sink.word_q.delete();
    sink.word_time.delete();
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((source.words_queued() > 0 || source.sym_q.size() > 0) && guard < 100000) begin
      #100;
      guard++;
    end
    #2000;
  endtask

  // SPI master for the flash model
  logic flash_sck = 0, flash_cs_n = 1, flash_mosi = 0;
  wire  flash_miso;
  tb_spi_flash #(.SIZE_LOG2(20)) flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  task automatic spi_byte(input logic [7:0] tx, output logic [7:0] rx);
    for (int i = 7; i >= 0; i--) begin
      flash_mosi = tx[i];
      #10 flash_sck = 1;
      rx[i] = flash_miso;
      #10 flash_sck = 0;
    end
  endtask

  task automatic flash_read(input logic [7:0] cmd, input logic [23:0] addr, input int n, output logic [7:0] data [$]);
    logic [7:0] rx;
    data.delete();
    flash_cs_n = 0;
    #10;
    spi_byte(cmd, rx);
    spi_byte(addr[23:16], rx);
    spi_byte(addr[15:8], rx);
    spi_byte(addr[7:0], rx);
    if (cmd == 8'h0B) spi_byte(8'h00, rx);
    for (int i = 0; i < n; i++) begin
      spi_byte(8'h00, rx);
      data.push_back(rx);
    end
    #10 flash_cs_n = 1;
    #50;
  endtask

  task automatic flash_command(input logic [7:0] cmd, input logic [23:0] addr, input bit with_addr);
    logic [7:0] rx;
    flash_cs_n = 0;
    #10;
    spi_byte(cmd, rx);
    if (with_addr) begin
      spi_byte(addr[23:16], rx);
      spi_byte(addr[15:8], rx);
      spi_byte(addr[7:0], rx);
    end
    #10 flash_cs_n = 1;
    #50;
  endtask

  task automatic check_flash();
    logic [7:0] data [$];
    int bad = 0;
    for (int i = 0; i < 4096; i++) flash.mem[24'h1000 + i] = 8'(i * 7 + 3);
    flash.protect_end = 32'h10000;
    if (fault == "flash") flash.mem[24'h1010] ^= 8'h40;

    flash_read(8'h03, 24'h1000, 64, data);
    foreach (data[i]) if (data[i] != 8'(i * 7 + 3)) bad++;
    check(bad == 0 && data.size() == 64, $sformatf("flash READ returns memory (%0d bytes differ)", bad));

    bad = 0;
    flash_read(8'h0B, 24'h1020, 16, data);
    foreach (data[i]) if (data[i] != 8'((i + 32) * 7 + 3)) bad++;
    check(bad == 0, $sformatf("flash FAST_READ returns memory (%0d bytes differ)", bad));

    flash_command(8'h06, 24'h0, 0);
    flash_command(8'h20, 24'h1000, 1);
    check(flash.protect_errors == 1 && flash.mem[24'h1000] != 8'hff, "flash erase in the golden range is caught");

    flash_command(8'h06, 24'h0, 0);
    flash_command(8'h20, 24'h20000, 1);
    check(flash.protect_errors == 1 && flash.erases == 1, "flash erase outside the golden range is taken");

    flash_command(8'h5A, 24'h0, 0);
    check(flash.bad_commands == 1, "flash counts an unknown command");
  endtask

  // Scoreboard, records of one event in another order
  tb_scoreboard #(.NAME("selftest")) board ();

  task automatic check_scoreboard();
    logic [143:0] r [4];
    for (int i = 0; i < 4; i++) r[i] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    board.add_expected(7, r[0]);
    board.add_expected(7, r[1]);
    board.add_expected(7, r[2]);
    board.add_expected(9, r[3], {36'hfffffffff, 36'hfffffffff, 72'h0});
    if (fault == "scoreboard") board.add_expected(7, r[1] ^ 144'h1);
    board.add_actual(7, r[2]);
    board.add_actual(7, r[0]);
    board.add_actual(7, r[1]);
    board.add_actual(9, r[3] ^ 144'h5);
    board.compare_all();
  endtask

  // Sequence
  initial begin
    // Drift, lane skew and a centred clock from the start
    source.ppm_offset = 180.0;
    source.ppm_amplitude = 120.0;
    source.drift_period = 20.0e3;
    source.lane_skew = '{0.0, 0.4, 3.7, 21.0};
    sink.expect_link = 2;
    if ($value$plusargs("phase=%f", source.data_phase)) $display("data phase %0.2f of a bit", source.data_phase);

    #1;
    check_8b10b();
    check_crc();
    check_scoreboard();
    check_flash();

    // Plain loopback
    send_units(60, 0);
    wait_drained();
    check_loopback("loopback, full frames");
    check(sink.crc_errors == 0 && sink.code_errors == 0 && sink.disparity_errors == 0 && sink.format_errors == 0,
          $sformatf("loopback clean: crc %0d code %0d disparity %0d format %0d", sink.crc_errors,
                    sink.code_errors, sink.disparity_errors, sink.format_errors));
    check(sink.preamble_errors == 0 && sink.link_errors == 0 && sink.seq_gaps == 0,
          $sformatf("loopback preamble %0d, link number %0d, sequence %0d", sink.preamble_errors, sink.link_errors,
                    sink.seq_gaps));

    // Short frames, a throttle and two bad CRCs
    source.max_frame_words = 24;
    source.corrupt_frames = 2;
    send_units(40, 1000);
    #1500 throttle = 1;
    #9000 throttle = 0;
    wait_drained();
    check(source.frames_throttled > 0, "throttle held data frames back");
    check(sink.crc_errors == 2, $sformatf("two bad CRCs seen (%0d, %0d data frames)", sink.crc_errors, source.data_frames_sent));
    check_loopback("loopback, short frames with errors");

    // Frame period
    check(sink.max_frame_gap <= 4000.0 * 1.001, $sformatf("frame starts at most 4 us apart (%0.1f ns)", sink.max_frame_gap));

    // Lock loss by a stopped clock, then a slipped lane
    source.clock_stopped = 1;
    #2000 source.clock_stopped = 0;
    source.slip_lane = 1;
    #5000;
    check(sink.g_lane[1].aligned, "lane realigned after a slip");
    sink.relock();
    #5000;
    send_units(20, 2000);
    wait_drained();
    check_loopback("loopback after a slip");

    finish_test();
  end

  initial begin
    #2ms;
    fail("selftest timed out");
    finish_test();
  end

endmodule
