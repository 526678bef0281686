// Unit testbench of fit_engine: bit-exact results against the model, the accept rate and the dispatch port rule
`timescale 1ns/1fs
module tb_fit_engine;
  import tb_pkg::*;
  import trkfit_pkg::*;

  import "DPI-C" function void fit_dpi_candidate(input longint unsigned words[16], input longint unsigned table_entry,
                                                 input int unsigned chi2_cut, input int unsigned pivot_floor,
                                                 output longint unsigned record[4], output int unsigned hit_ids[12],
                                                 output int unsigned layers_used);
  import "DPI-C" function longint unsigned fit_dpi_table_entry(input int unsigned region);

  `include "cases.svh"

  localparam int CHI2_CUT = 144;       // the register's reset value, 9.0
  localparam int PIVOT_FLOOR = 2048;
  localparam int SIX_DESIGN = 900;     // six accepts at the 150-cycle design point
  localparam int SIX_LIMIT = 1080;     // six accepts at the 180-cycle limit
  localparam int REFIT_ROUNDS = 10;

  string fault = "";
  string test_case = "mixed";

  logic clk = 1'b0;
  always #(1.0e3 / 90.0 / 2.0) clk = ~clk;
  logic rst = 1'b1;

  // Engine
  logic        free, disp_first, disp_valid = 1'b0;
  beat_t       disp_data;
  tstamp_t     disp_tstamp;
  logic        tbl_rd_en, tbl_rd_wait = 1'b0, tbl_rd_valid = 1'b0;
  logic [10:0] tbl_rd_addr;
  logic [35:0] tbl_rd_data;
  beat_t       res_data;
  logic        res_valid, res_last, res_ready = 1'b1;
  logic [2:0]  contexts_busy;

  // Fit settings change only while no context is busy. In the steady phase
  // the output never stalls and the table never waits.
  logic [15:0] chi2_cut = 16'(CHI2_CUT);
  bit          steady = 0;

  fit_engine dut (
    .clk(clk), .rst(rst),
    .free(free), .disp_data(disp_data), .disp_tstamp(disp_tstamp), .disp_first(disp_first), .disp_valid(disp_valid),
    .tbl_rd_en(tbl_rd_en), .tbl_rd_addr(tbl_rd_addr), .tbl_rd_wait(tbl_rd_wait), .tbl_rd_data(tbl_rd_data),
    .tbl_rd_valid(tbl_rd_valid),
    .chi2_cut(chi2_cut), .pivot_floor(16'(PIVOT_FLOOR)),
    .res_data(res_data), .res_valid(res_valid), .res_last(res_last), .res_ready(res_ready),
    .contexts_busy(contexts_busy)
  );

  // Table port stand-in: two cycles of latency, and a wait now and then as
  // a write from the control block would cause
  logic [10:0] rd_addr_pipe [2];
  logic [1:0]  rd_pipe = '0;
  always @(posedge clk) begin
    tbl_rd_wait <= !steady && ($urandom_range(15) == 0);
    rd_pipe <= {rd_pipe[0], tbl_rd_en && !tbl_rd_wait};
    rd_addr_pipe[0] <= tbl_rd_addr;
    rd_addr_pipe[1] <= rd_addr_pipe[0];
    tbl_rd_valid <= rd_pipe[1];
    tbl_rd_data <= 36'(fit_dpi_table_entry(32'(rd_addr_pipe[1])));
  end

  // Candidates from the committed cases, in dispatch order
  logic [35:0] link_words [4][$];
  longint unsigned cands [$][16];

  task automatic load_candidates();
    logic [35:0] mem [0:199];
    string names [4] = '{"mixed_link0_words.hex", "mixed_link1_words.hex", "mixed_link2_words.hex",
                         "mixed_link3_words.hex"};
    int counts [4] = '{MIXED_LINK0_WORDS, MIXED_LINK1_WORDS, MIXED_LINK2_WORDS, MIXED_LINK3_WORDS};
    string dir;
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    for (int l = 0; l < 4; l++) begin
      int i = 0;
      for (int k = 0; k < 200; k++) mem[k] = 'x;
      $readmemh({dir, "/", names[l]}, mem);
      check(!$isunknown(mem[counts[l] - 1]), $sformatf("case file %s read", names[l]));
      while (i < counts[l]) begin
        logic [35:0] h = mem[i];
        if (h[35:34] == KIND_CAND) begin
          longint unsigned c [16];
          int seeds = int'(h[29:28]), hits = int'(h[33:30]);
          for (int k = 0; k < 16; k++) c[k] = 0;
          c[0] = 64'({h[35:18], 2'(l), h[15:0]});
          for (int s = 0; s < seeds; s++) c[1 + s] = 64'(mem[i + 1 + s]);
          for (int k = 0; k < hits; k++) c[4 + k] = 64'(mem[i + 1 + seeds + k]);
          cands.push_back(c);
          i += 1 + seeds + hits;
        end else begin
          i++;
        end
      end
    end
  endtask

  // Expected result messages, by candidate number
  logic [72*RESULT_BEATS-1:0] expected [int];   // beat b at bits 72b+71..72b

  task automatic expect_result(input longint unsigned c [16]);
    longint unsigned rec [4];
    int unsigned ids [12];
    int unsigned layers;
    logic [35:0] h = 36'(c[0]);
    int number = int'({h[17:16], h[27:18], h[11:0]});
    longint unsigned entry;
    entry = fit_dpi_table_entry(32'(region_index(18'(c[1]), 18'(c[2]))));
    fit_dpi_candidate(c, entry, 32'(chi2_cut), PIVOT_FLOOR, rec, ids, layers);
    expected[number] = {{12'b0, 20'(0), 12'(layers), 14'(ids[11]), 14'(ids[10])},
                        {2'b0, 14'(ids[9]), 14'(ids[8]), 14'(ids[7]), 14'(ids[6]), 14'(ids[5])},
                        {2'b0, 14'(ids[4]), 14'(ids[3]), 14'(ids[2]), 14'(ids[1]), 14'(ids[0])},
                        {36'(rec[2]), 36'(rec[3])},
                        {36'(rec[0]), 36'(rec[1])}};
  endtask

  // Commit timestamp of a candidate, a fixed scramble of its candidate and
  // event number, so that a result carrying another candidate's stamp shows
  function automatic tstamp_t stamp_of(int number);
    return tstamp_t'((number * 40503 + 12345) ^ (number >> 7));
  endfunction

  function automatic int number_of(longint unsigned header);
    return int'({header[17:16], header[27:18], header[11:0]});
  endfunction

  // Dispatch one candidate, eight beats with a header and seed 0 first. The
  // timestamp is sampled with beat 0, so the other beats carry noise there.
  // A nonzero flagged raises disp_first on that beat too, which the engine
  // must ignore.
  logic disp_flagged = 1'b0;

  task automatic dispatch(input longint unsigned c [16], input int flagged = 0);
    for (int b = 0; b < DISPATCH_BEATS; b++) begin
      disp_data <= {36'(c[2 * b]), 36'(c[2 * b + 1])};
      disp_first <= (b == 0) || (flagged != 0 && b == flagged);
      disp_flagged <= flagged != 0 && b == flagged;
      disp_tstamp <= (b == 0) ? stamp_of(number_of(c[0])) : tstamp_t'($urandom);
      disp_valid <= 1'b1;
      @(posedge clk);
    end
    disp_valid <= 1'b0;
    disp_first <= 1'b0;
    disp_flagged <= 1'b0;
  endtask

  // Results
  int n_results = 0, n_bad = 0, n_chi2 = 0;
  int returned [int];
  beat_t got [$];
  always @(posedge clk) begin
    res_ready <= steady || ($urandom_range(7) != 0);
    if (res_valid && res_ready && !rst) begin
      got.push_back(res_data);
      if (res_last) begin
        logic [35:0] w0;
        int number;
        logic [72*RESULT_BEATS-1:0] want;
        bit ok;
        if (fault == "scoreboard" && n_results == 2) got[0] ^= 72'h1;
        w0 = got[0][71:36];
        number = int'(w0[23:0]);
        ok = expected.exists(number) && got.size() == RESULT_BEATS;
        if (ok) begin
          want = expected[number];
          for (int b = 0; b < RESULT_BEATS; b++) begin
            beat_t mask;
            mask = (b == 4) ? {12'hfff, 20'h0, 40'hff_ffff_ffff} : '1;
            if (((got[b] ^ want[72*b +: 72]) & mask) != 0) ok = 0;
          end
          if (got[4][59:40] != stamp_of(number)) begin
            if (n_bad < 5)
              $display("candidate and event %06h: timestamp %05h, sent %05h", number, got[4][59:40],
                       stamp_of(number));
            ok = 0;
          end
        end
        if (!ok && n_bad < 5)
          $display("candidate and event %06h: got %h %h, model %h", number, got[0], got[1],
                   expected.exists(number) ? expected[number][143:0] : 144'h0);
        if (!ok) n_bad++;
        if (w0[35:34] == REC_FLAGGED && w0[28 + FLAG_CHI2]) n_chi2++;
        returned[number] = returned.exists(number) ? returned[number] + 1 : 1;
        n_results++;
        got.delete();
      end
    end
  end

  // Accepts: every candidate is offered the moment the engine is free
  int cycle = 0;
  int accepts [$];
  always @(posedge clk) cycle++;

  task automatic offer(input longint unsigned c [16], input int flagged = 0);
    int waited = 0;
    while (free !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (free !== 1'b1) return;
    accepts.push_back(cycle);
    dispatch(c, flagged);
  endtask

  task automatic wait_results(input int count);
    for (int waited = 0; waited < 40000 && n_results < count; waited++) @(posedge clk);
    repeat (200) @(posedge clk);
  endtask

  function automatic int worst_gap();
    int worst = 0;
    for (int k = 1; k < accepts.size(); k++)
      if (accepts[k] - accepts[k - 1] > worst) worst = accepts[k] - accepts[k - 1];
    return worst;
  endfunction

  // Candidate k + 6 against candidate k, from k = 6 on, so that the first
  // six, which all find an idle context, are not counted as a window
  function automatic int worst_six();
    int worst = 0;
    for (int k = 6; k + 6 < accepts.size(); k++)
      if (accepts[k + 6] - accepts[k] > worst) worst = accepts[k + 6] - accepts[k];
    return worst;
  endfunction

  // Flagged beats as the engine samples them, with free high or low
  int flagged_free = 0, flagged_full = 0;
  always @(posedge clk)
    if (disp_valid && disp_flagged) begin
      if (free) flagged_free++;
      else flagged_full++;
    end

  // Port rule: beat k of a candidate also has disp_first high, and further
  // candidates follow at once. First with idle contexts and the results
  // drained after each k, then in one stream that keeps every context busy,
  // so that flagged beats also meet a low free.
  task automatic port_case();
    int sent [int];
    int next = 0, total = 0, missing = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 1; k < DISPATCH_BEATS; k++) begin
        for (int j = 0; j < 3; j++) begin
          longint unsigned c [16] = cands[next % cands.size()];
          int number = number_of(c[0]);
          offer(c, (j == 0) ? k : 0);
          sent[number] = sent.exists(number) ? sent[number] + 1 : 1;
          next++;
          total++;
        end
        for (int waited = 0; phase == 0 && waited < 5000 && n_results < total; waited++) @(posedge clk);
      end
      wait_results(total);
    end

    foreach (sent[number])
      if (!returned.exists(number) || returned[number] != sent[number]) begin
        if (missing < 5)
          $display("candidate and event %06h: sent %0d times, returned %0d", number, sent[number],
                   returned.exists(number) ? returned[number] : 0);
        missing++;
      end
    $display("port rule: %0d candidates, %0d flagged beats with free high, %0d with free low", total, flagged_free,
             flagged_full);
    check(accepts.size() == total, $sformatf("port rule: %0d of %0d candidates offered", accepts.size(), total));
    check(n_results == total, $sformatf("port rule: %0d results for %0d candidates", n_results, total));
    check(missing == 0, $sformatf("port rule: every candidate returned once for each dispatch (%0d differ)", missing));
    check(n_bad == 0, $sformatf("port rule: results bit-exact against the model (%0d differ)", n_bad));
    check(flagged_free > 0 && flagged_full > 0,
          $sformatf("port rule: flagged beats with free high (%0d) and low (%0d)", flagged_free, flagged_full));
  endtask

  initial begin
    longint unsigned twelve [$][16];
    int sent, six;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", test_case));
    load_candidates();
    check(cands.size() > 0, $sformatf("%0d candidates from the cases", cands.size()));
    foreach (cands[i]) expect_result(cands[i]);

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    if (test_case == "port") begin
      port_case();
    end else begin
      // Every case candidate, back to back, then the whole set again, with
      // output stalls and table waits
      for (int pass = 0; pass < 2; pass++)
        foreach (cands[i]) offer(cands[i]);
      wait_results(2 * cands.size());
      check(n_results == 2 * cands.size(), $sformatf("%0d results for %0d candidates", n_results, 2 * cands.size()));
      check(n_bad == 0, $sformatf("results bit-exact against the model (%0d differ)", n_bad));
      $display("mixed cases: worst single gap between accepts %0d cycles, worst six %0d cycles", worst_gap(),
               worst_six());

      // Twelve-hit candidates with a cut of zero, so that every one takes
      // three refits and ends flagged FLAG_CHI2
      foreach (cands[i]) if (hdr_hits(36'(cands[i][0])) == 4'd12) twelve.push_back(cands[i]);
      check(twelve.size() >= 6, $sformatf("%0d twelve-hit candidates for the refit phase", twelve.size()));
      while (contexts_busy != 0) @(posedge clk);
      chi2_cut = 16'd0;
      steady = 1;
      expected.delete();
      foreach (twelve[i]) expect_result(twelve[i]);
      n_results = 0;
      n_bad = 0;
      n_chi2 = 0;
      accepts.delete();
      repeat (5) @(posedge clk);
      for (int round = 0; round < REFIT_ROUNDS; round++)
        foreach (twelve[i]) offer(twelve[i]);
      sent = REFIT_ROUNDS * twelve.size();
      wait_results(sent);
      check(n_results == sent, $sformatf("three refits: %0d results for %0d candidates", n_results, sent));
      check(n_bad == 0, $sformatf("three refits: results bit-exact against the model (%0d differ)", n_bad));
      check(n_chi2 == sent, $sformatf("three refits: every result flagged FLAG_CHI2 (%0d of %0d)", n_chi2, sent));
      six = worst_six();
      $display("three refits: %0d accepts, worst single gap %0d cycles, worst six %0d cycles (%0.1f a candidate)",
               accepts.size(), worst_gap(), six, six / 6.0);
      check(accepts.size() == sent && six > 0 && six <= SIX_LIMIT,
            $sformatf("six accepts within the limit of %0d cycles (%0d)", SIX_LIMIT, six));
      check(six > 0 && six <= SIX_DESIGN, $sformatf("six accepts within the design point of %0d cycles (%0d)", SIX_DESIGN,
                                                    six));
    end
    finish_test();
  end

  initial begin
    #5ms;
    fail("time limit");
    finish_test();
  end

endmodule
