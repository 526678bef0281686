// Unit testbench of fit_engine: bit-exact results against the model, the accept rate, the dispatch port rule and resets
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

  // The reset case draws its stalls and waits from its own seeded generators
  bit          reset_case = 0;
  bit          reset_stalls = 0;
  int unsigned wait_state = 1, stall_state = 2, plan_state = 3, noise_state = 4;

  function automatic int unsigned xorshift(input int unsigned x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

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
  logic [10:0] rd_addr_q;
  logic        rd_pipe = 1'b0;
  always @(posedge clk) begin
    if (reset_case) begin
      wait_state = xorshift(wait_state);
      tbl_rd_wait <= reset_stalls && wait_state[11:8] == 4'd0;
    end else begin
      tbl_rd_wait <= !steady && ($urandom_range(15) == 0);
    end
    rd_pipe <= tbl_rd_en && !tbl_rd_wait;
    rd_addr_q <= tbl_rd_addr;
    tbl_rd_valid <= rd_pipe;
    tbl_rd_data <= 36'(fit_dpi_table_entry(32'(rd_addr_q)));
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
    if (reset_case) begin
      stall_state = xorshift(stall_state);
      res_ready <= !reset_stalls || stall_state[10:8] != 3'd0;
    end else begin
      res_ready <= steady || ($urandom_range(7) != 0);
    end
    if (res_valid && res_ready && !rst && !reset_case) begin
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

  // Reset case
  localparam longint unsigned CAND_A [16] = '{64'h2b0140321, 64'hfd8345d3c, 64'hfd4ac6616, 64'hfe6800000,
                                              64'hb968c3c70, 64'h0c5dfa7cb, 64'h2785fbd37, 64'h38d4fbd58,
                                              64'h4ec43ec6f, 64'h64fe3f9f1, 64'h78d77ff89, 64'h9641c351a,
                                              64'ha7ed030dc, 64'h1694ba805, 64'h0, 64'h0};
  localparam longint unsigned CAND_B [16] = '{64'h1f807d109, 64'hfc694b603, 64'h025584702, 64'h008140000,
                                              64'h3dd2f8869, 64'h4de87df05, 64'h6076ff6e1, 64'h86b7c5bf9,
                                              64'ha1bdc6f74, 64'ha7e686f20, 64'hb5dc881ab, 64'h0,
                                              64'h0, 64'h0, 64'h0, 64'h0};
  // Six hits on the x layers alone leave the y line open, so the model flags
  // this one FLAG_PIVOT
  localparam longint unsigned CAND_C [16] = '{64'h1b01c0123, 64'hfc694b603, 64'h025584702, 64'h008140000,
                                              64'h001900000, 64'h301940000, 64'h401980000, 64'h7019c0000,
                                              64'h801a00000, 64'hb01a40000, 64'h0, 64'h0,
                                              64'h0, 64'h0, 64'h0, 64'h0};
  localparam int DIRECTED_RESET = 61;    // A's accumulation ends in this cycle in the lean engine
  localparam int SWEEP_MARGIN = 10;
  localparam int RANDOM_RUNS = 120;
  localparam int CLASS_MIN = 10;
  localparam int RUN_LIMIT = 8000;

  // Misses
  localparam int MISS_PORT = 0, MISS_FREE = 1, MISS_EXACT = 2, MISS_STALE = 3, MISS_EXTRA = 4, MISS_LOST = 5,
                 MISS_SHAPE = 6, MISS_BENCH = 7, MISS_KINDS = 8;
  string miss_names [MISS_KINDS] = '{"port", "free", "exact", "stale", "extra", "lost", "shape", "bench"};
  int    miss_count [MISS_KINDS] = '{default: 0};
  int    miss_shown [MISS_KINDS] = '{default: 0};
  string phase_name = "", run_label = "";
  int    run_base = 0;
  bit    run_port_miss = 0, run_result_miss = 0;

  function automatic void reset_miss(input int kind, input string text);
    miss_count[kind]++;
    if (kind == MISS_PORT || kind == MISS_FREE) run_port_miss = 1;
    else run_result_miss = 1;
    if (miss_shown[kind] < 4) begin
      miss_shown[kind]++;
      $display("%s %s: %s", phase_name, run_label, text);
    end
  endfunction

  // Candidates taken and not yet returned, and those dropped by a reset
  typedef struct {
    int number;
    int taken;
  } flight_t;

  flight_t flight [$];
  bit      dropped [int];
  int      taken_at [int], results_of [int], result_at [int];
  beat_t   first_beat_of [int];
  bit      exact_of [int];
  bit      disp_beat0 = 1'b0;

  // Sink and port watch, on the values of the cycle that just ended. Its
  // fault modes each break one check: early looks for free a cycle too
  // soon, keep and splice hold what a reset drops, and forget loses the
  // candidate taken in the second cycle after a reset.
  int    watch_cycle = 0;
  bit    rst_seen = 1'b0;
  int    reset_count = 0, reset_first = -100, reset_last = -100;
  int    first_access = -1, first_taken = 0, cut_messages = 0, dropped_count = 0;
  beat_t message [$];

  function automatic bit message_exact(input int number);
    logic [72*RESULT_BEATS-1:0] want;
    if (!expected.exists(number)) return 0;
    want = expected[number];
    for (int b = 0; b < RESULT_BEATS; b++) begin
      beat_t mask;
      mask = (b == 4) ? {12'hfff, 20'h0, 40'hff_ffff_ffff} : '1;
      if (((message[b] ^ want[72*b +: 72]) & mask) != 0) return 0;
    end
    return message[4][59:40] == stamp_of(number);
  endfunction

  function automatic void judge_message(input int n, input bit last);
    logic [35:0] w0;
    int number, found = -1;
    w0 = message[0][71:36];
    number = int'(w0[23:0]);
    results_of[number] = results_of.exists(number) ? results_of[number] + 1 : 1;
    result_at[number] = n;
    first_beat_of[number] = message[0];
    foreach (flight[i]) if (found < 0 && flight[i].number == number) found = i;
    if (!last || message.size() != RESULT_BEATS) begin
      reset_miss(MISS_SHAPE, $sformatf("message of %06h ends after %0d beats in cycle %0d", number, message.size(),
                                       n - run_base));
    end else if (found >= 0) begin
      exact_of[number] = message_exact(number);
      if (!exact_of[number])
        reset_miss(MISS_EXACT, $sformatf("%06h taken in cycle %0d: got %h, model %h", number,
                                         flight[found].taken - run_base, message[0],
                                         expected.exists(number) ? expected[number][71:0] : 72'h0));
      flight.delete(found);
    end else if (dropped.exists(number)) begin
      reset_miss(MISS_STALE, $sformatf("message of %06h, taken before the reset of cycles %0d to %0d, ends in %0d",
                                       number, reset_first - run_base, reset_last - run_base, n - run_base));
    end else begin
      reset_miss(MISS_EXTRA, $sformatf("message of %06h not expected, ends in cycle %0d", number, n - run_base));
    end
  endfunction

  always @(posedge clk) if (reset_case) begin
    int n;
    n = watch_cycle++;

    // Port rules in reset
    if (rst && (free !== 1'b0 || tbl_rd_en !== 1'b0 || res_valid !== 1'b0))
      reset_miss(MISS_PORT, $sformatf("cycle %0d, reset cycle %0d: free %b, tbl_rd_en %b, res_valid %b",
                                      n - run_base, rst_seen ? n - reset_first + 1 : 1, free, tbl_rd_en, res_valid));

    // Reset start drops the candidates in flight and a cut message
    if (rst && !rst_seen) begin
      reset_count++;
      reset_first = n;
      first_access = -1;
      if (fault != "keep" || phase_name != "random") begin
        foreach (flight[i]) dropped[flight[i].number] = 1'b1;
        dropped_count += flight.size();
        flight.delete();
      end
    end
    if (rst && message.size() != 0 && fault != "splice") begin
      cut_messages++;
      message.delete();
    end
    if (!rst && rst_seen) reset_last = n - 1;

    // Beat 0 taken
    if (!rst && disp_valid && disp_first && disp_beat0 && free === 1'b1) begin
      int number;
      number = number_of(64'(disp_data[71:36]));
      if (fault != "forget" || n != reset_last + 2) flight.push_back('{number: number, taken: n});
      dropped.delete(number);
      taken_at[number] = n;
      if (first_access < 0 && n <= reset_last + 2) begin
        first_access = n;
        first_taken++;
      end
    end

    // First access after a reset, power-up aside
    if (!rst && n == reset_last + (fault == "early" ? 1 : 2) && reset_count > 1 && first_access < 0) begin
      if (free !== 1'b1)
        reset_miss(MISS_FREE, $sformatf("free low in the second cycle after the reset of cycles %0d to %0d",
                                        reset_first - run_base, reset_last - run_base));
      else
        reset_miss(MISS_BENCH, "no candidate offered in the second cycle after the reset");
    end

    // Result beats
    if (!rst && res_valid === 1'b1 && res_ready) begin
      message.push_back(res_data);
      if (res_last || message.size() == RESULT_BEATS) begin
        judge_message(n, res_last);
        message.delete();
      end
    end
    rst_seen = rst;
  end

  // Dispatcher: one candidate on the bus at a time. A reset clears it from
  // the second reset cycle on, as the dispatcher's own reset would, so the
  // candidate on the bus in the first reset cycle is never sent again.
  longint unsigned offer_list [$][16];
  longint unsigned after_reset [$][16];
  longint unsigned on_bus [16];
  int    bus_beat = -1, bus_serial = 0;
  bit    bus_taken = 1'b0;

  function automatic int draw(input int range);
    plan_state = xorshift(plan_state);
    return int'(plan_state % 32'(range));
  endfunction

  // Reset plan: at a fixed cycle, or by a trigger of the random runs
  localparam int TRIGGER_CYCLE = 0, TRIGGER_LOADING = 1, TRIGGER_SENDING = 2, TRIGGER_TABLE = 3;
  int    reset_at = -1, reset_length = 1, reset_left = 0;
  int    trigger = -1, trigger_wait = 0, trigger_serial = 0, trigger_stage = 0;
  bit    reset_done = 1'b0;
  int    run_start = 0, fired_loading = 0, fired_offering = 0, fired_sending = 0, fired_table = 0,
         fired_late = 0;

  function automatic bit reset_due();
    if (reset_at >= 0) return cycle == reset_at;
    if (trigger < 0) return 0;

    // Fallback for a trigger that never comes
    if (cycle >= run_start + 3000) begin
      fired_late++;
      return 1;
    end
    if (cycle < run_start + trigger_wait) return 0;
    case (trigger)
      TRIGGER_LOADING: return bus_serial == trigger_serial && bus_beat == trigger_stage;
      TRIGGER_SENDING: return trigger_stage == 0 ? res_valid && message.size() == 0 : message.size() == trigger_stage;
      TRIGGER_TABLE: begin
        case (trigger_stage)
          0:       return tbl_rd_en;
          1:       return rd_pipe;
          default: return tbl_rd_valid;
        endcase
      end
      default: return 1;
    endcase
  endfunction

  task automatic step();
    @(posedge clk);
    #1;

    // Next beat, or the next candidate
    if (rst) bus_beat = -1;
    else if (bus_beat >= 0 && bus_taken) bus_beat = (bus_beat == DISPATCH_BEATS - 1) ? -1 : bus_beat + 1;
    if (bus_beat < 0 && reset_left == 0 && offer_list.size() != 0) begin
      on_bus = offer_list[0];
      offer_list.delete(0);
      bus_beat = 0;
      bus_serial++;
    end

    // Reset
    if (reset_left == 0 && !reset_done && reset_due()) begin
      reset_left = reset_length;
      reset_done = 1'b1;
      if (bus_beat >= 1) fired_loading++;
      if (bus_beat == 0) fired_offering++;
      if (message.size() != 0 || res_valid) fired_sending++;
      if (tbl_rd_en || rd_pipe || tbl_rd_valid) fired_table++;
      foreach (after_reset[i]) offer_list.push_back(after_reset[i]);
      after_reset.delete();
    end
    rst <= reset_left > 0;
    if (reset_left > 0) reset_left--;
    #1;

    // Bus
    if (bus_beat >= 0) begin
      disp_data <= {36'(on_bus[2 * bus_beat]), 36'(on_bus[2 * bus_beat + 1])};
      disp_first <= bus_beat == 0;
      disp_beat0 <= bus_beat == 0;
      noise_state = xorshift(noise_state);
      disp_tstamp <= (bus_beat == 0) ? stamp_of(number_of(on_bus[0])) : tstamp_t'(noise_state);
      disp_valid <= 1'b1;
    end else begin
      disp_first <= 1'b0;
      disp_beat0 <= 1'b0;
      disp_valid <= 1'b0;
    end
    bus_taken = !rst && bus_beat >= 0 && (bus_beat != 0 || free === 1'b1);
  endtask

  // Quiet engine: no context busy, nothing sent and nothing on the bus
  task automatic wait_quiet();
    int calm = 0;
    for (int waited = 0; calm < 16; waited++) begin
      if (waited == RUN_LIMIT) begin
        reset_miss(MISS_BENCH, "engine not quiet");
        return;
      end
      step();
      calm = (contexts_busy == 0 && !res_valid && message.size() == 0 && bus_beat < 0) ? calm + 1 : 0;
    end
  endtask

  task automatic begin_run(input string label, input int base);
    run_label = label;
    run_base = base;
    run_port_miss = 0;
    run_result_miss = 0;
    reset_done = 1'b0;
    reset_at = -1;
    trigger = -1;
    taken_at.delete();
    results_of.delete();
    result_at.delete();
    exact_of.delete();
  endtask

  // Until every candidate is offered and taken, and every one taken after the reset is back
  task automatic finish_run(input bit with_reset);
    for (int waited = 0; waited < RUN_LIMIT; waited++) begin
      if ((reset_done || !with_reset) && offer_list.size() == 0 && after_reset.size() == 0 && bus_beat < 0 &&
          flight.size() == 0)
        break;
      step();
    end
    foreach (flight[i])
      reset_miss(MISS_LOST, $sformatf("%06h taken in cycle %0d not returned", flight[i].number,
                                      flight[i].taken - run_base));
    if (offer_list.size() != 0 || after_reset.size() != 0 || bus_beat >= 0)
      reset_miss(MISS_LOST, $sformatf("%0d candidates not taken", offer_list.size() + after_reset.size() +
                                      (bus_beat >= 0 ? 1 : 0)));
    flight.delete();
    offer_list.delete();
    after_reset.delete();
    bus_beat = -1;
    wait_quiet();
  endtask

  // A at cycle 0 on a quiet engine, a reset of the given length at cycle
  // delay, and B offered from the first cycle after it. No reset for a
  // negative delay.
  task automatic pair_run(input int delay, input int length, input bit poison = 0);
    begin_run($sformatf("%0d/%0d", delay, length), cycle + 1);

    // C first leaves sums with a failing pivot in the stores, as zeros do
    // at power-up, so that a fit reading what it has not written shows
    if (poison) begin
      offer_list.push_back(CAND_C);
      finish_run(0);
      run_base = cycle + 1;
    end

    offer_list.push_back(CAND_A);
    if (delay >= 0) begin
      after_reset.push_back(CAND_B);
      reset_at = run_base + delay;
      reset_length = length;
    end
    finish_run(delay >= 0);
  endtask

  // Random traffic with one reset of 1 to 3 cycles, by one of four triggers
  int next_cand = 0;

  task automatic random_run(input int index);
    int leading = 1 + draw(8), trailing = 1 + draw(6), kind = draw(4);
    string names [4] = '{"cycle", "loading", "sending", "table"};
    reset_length = 1 + draw(3);
    begin_run($sformatf("run %0d (%s, %0d)", index, names[kind], reset_length), cycle + 1);
    trigger = kind;
    run_start = run_base;
    bus_serial = 0;
    for (int k = 0; k < leading; k++) offer_list.push_back(cands[next_cand++ % cands.size()]);
    for (int k = 0; k < trailing; k++) after_reset.push_back(cands[next_cand++ % cands.size()]);
    case (trigger)
      TRIGGER_CYCLE: trigger_wait = draw(leading * 200 + 1);
      TRIGGER_LOADING: begin
        trigger_wait = 0;
        trigger_serial = 1 + draw(leading);
        trigger_stage = draw(DISPATCH_BEATS);
      end
      TRIGGER_SENDING: begin
        trigger_wait = draw(200);
        trigger_stage = draw(RESULT_BEATS);
      end
      default: begin
        trigger_wait = draw(leading * DISPATCH_BEATS);
        trigger_stage = draw(3);
      end
    endcase
    finish_run(1);
  endtask

  // Tallies of one phase
  int    phase_base [MISS_KINDS];
  int    phase_runs = 0;
  string port_list = "", result_list = "";
  int    port_runs = 0, result_runs = 0;

  function automatic void begin_phase(input string name);
    phase_name = name;
    phase_base = miss_count;
    miss_shown = '{default: 0};
    phase_runs = 0;
    port_runs = 0;
    result_runs = 0;
    port_list = "";
    result_list = "";
  endfunction

  function automatic void end_run();
    phase_runs++;
    if (run_port_miss) begin
      if (port_runs < 8) port_list = {port_list, " ", run_label};
      port_runs++;
    end
    if (run_result_miss) begin
      if (result_runs < 8) result_list = {result_list, " ", run_label};
      result_runs++;
    end
  endfunction

  function automatic int phase_misses(input int kind);
    return miss_count[kind] - phase_base[kind];
  endfunction

  function automatic void phase_summary();
    string counts = "";
    for (int k = 0; k < MISS_KINDS; k++) counts = {counts, $sformatf(" %s %0d", miss_names[k], phase_misses(k))};
    $display("%s: %0d runs, misses:%s", phase_name, phase_runs, counts);
    if (port_runs != 0) $display("%s: %0d runs break a port rule, first:%s", phase_name, port_runs, port_list);
    if (result_runs != 0) $display("%s: %0d runs differ in their results, first:%s", phase_name, result_runs,
                                   result_list);
  endfunction

  task automatic reset_case_run();
    int seed = 1, number_a, number_b, plain_end, bound, resets, accesses;
    longint unsigned rec [4], rec_c [4], entry_a;
    int unsigned ids [12];
    int unsigned layers;
    logic [10:0] region_a, region_b;

    void'($value$plusargs("seed=%d", seed));
    $display("reset case: seed %0d", seed);

    // The pair against the model
    number_a = number_of(CAND_A[0]);
    number_b = number_of(CAND_B[0]);
    region_a = region_index(18'(CAND_A[1]), 18'(CAND_A[2]));
    region_b = region_index(18'(CAND_B[1]), 18'(CAND_B[2]));
    fit_dpi_candidate(CAND_B, fit_dpi_table_entry(32'(region_b)), CHI2_CUT, PIVOT_FLOOR, rec, ids, layers);
    entry_a = fit_dpi_table_entry(32'(region_a));
    fit_dpi_candidate(CAND_C, fit_dpi_table_entry(32'(region_b)), CHI2_CUT, PIVOT_FLOOR, rec_c, ids, layers);
    check(region_a == 11'd1388 && entry_a >> 18 == 64'h3b48e && region_b == 11'd1736 && rec[0] == 64'h406e01109 &&
          rec[1] == 64'hfc6b80272,
          $sformatf("pair: A region %0d entry %09h, B region %0d, model B w0 %09h w1 %09h", region_a, entry_a, region_b,
                    rec[0], rec[1]));
    check(rec_c[0][35:34] == REC_FLAGGED && rec_c[0][28 + FLAG_PIVOT],
          $sformatf("pair: model flags C FLAG_PIVOT, w0 %09h w1 %09h", rec_c[0], rec_c[1]));
    expected.delete();
    expect_result(CAND_A);
    expect_result(CAND_B);
    expect_result(CAND_C);
    wait_quiet();

    // Directed reset
    begin_phase("directed");
    pair_run(DIRECTED_RESET, 1);
    end_run();
    phase_summary();
    check(taken_at.exists(number_a) && taken_at[number_a] == run_base && taken_at.exists(number_b) &&
          taken_at[number_b] == run_base + DIRECTED_RESET + 2,
          $sformatf("directed: rst in cycle %0d, A taken in cycle 0 and B in cycle %0d (%0d, %0d)", DIRECTED_RESET,
                    DIRECTED_RESET + 2, taken_at.exists(number_a) ? taken_at[number_a] - run_base : -1,
                    taken_at.exists(number_b) ? taken_at[number_b] - run_base : -1));
    check(!results_of.exists(number_a), $sformatf("directed: no message of A after the reset (%0d)",
                                                  results_of.exists(number_a) ? results_of[number_a] : 0));
    check(results_of.exists(number_b) && results_of[number_b] == 1 && exact_of.exists(number_b) && exact_of[number_b],
          $sformatf("directed: B back once and bit-exact, got w0 w1 %h, model %h",
                    first_beat_of.exists(number_b) ? first_beat_of[number_b] : 72'h0, expected[number_b][71:0]));
    check(!run_port_miss && !run_result_miss, "directed: port rules held and nothing else sent");

    // A alone, for the sweep's bound
    begin_phase("plain");
    pair_run(-1, 0);
    end_run();
    plain_end = result_at.exists(number_a) ? result_at[number_a] - run_base : -1;
    check(plain_end > 0 && exact_of.exists(number_a) && exact_of[number_a] && results_of[number_a] == 1 &&
          taken_at[number_a] == run_base,
          $sformatf("plain: A taken in cycle 0, back whole and bit-exact, last beat in cycle %0d", plain_end));
    bound = (plain_end > 0 ? plain_end : 400) + SWEEP_MARGIN;

    // Sweep of the pair
    begin_phase("sweep");
    $display("sweep: A's last beat in cycle %0d without a reset, resets at cycles 0 to %0d, each after C", plain_end,
             bound);
    resets = reset_count;
    accesses = first_taken;
    for (int length = 1; length <= 3; length++)
      for (int delay = 0; delay <= bound; delay++) begin
        pair_run(delay, length, 1);
        end_run();
      end
    phase_summary();
    check(result_runs == 0,
          $sformatf("sweep: C and B bit-exact, A dropped or back whole once, nothing else, in %0d of %0d runs",
                    phase_runs - result_runs, phase_runs));
    check(phase_misses(MISS_PORT) == 0, $sformatf("sweep: free, tbl_rd_en and res_valid low in reset (%0d cycles not)",
                                                  phase_misses(MISS_PORT)));
    check(phase_misses(MISS_FREE) == 0 && first_taken - accesses == reset_count - resets,
          $sformatf("sweep: B taken by the second cycle after each reset (%0d of %0d, free low %0d times)",
                    first_taken - accesses, reset_count - resets, phase_misses(MISS_FREE)));

    // Random resets in traffic
    begin_phase("random");
    plan_state = xorshift(32'(seed) * 32'h9e3779b9 | 32'h1);
    wait_state = xorshift(plan_state ^ 32'h5bd1e995);
    stall_state = xorshift(plan_state ^ 32'h27d4eb2f);
    expected.delete();
    foreach (cands[i]) expect_result(cands[i]);
    reset_stalls = 1;
    resets = reset_count;
    accesses = first_taken;
    dropped_count = 0;
    cut_messages = 0;
    fired_loading = 0;
    fired_offering = 0;
    fired_sending = 0;
    fired_table = 0;
    fired_late = 0;
    for (int index = 0; index < RANDOM_RUNS; index++) begin
      random_run(index);
      end_run();
    end
    phase_summary();
    $display("random: %0d resets while loading, %0d with beat 0 offered, %0d while sending, %0d with a table read",
             fired_loading, fired_offering, fired_sending, fired_table);
    $display("random: %0d candidates dropped, %0d messages cut, %0d resets by the fallback", dropped_count,
             cut_messages, fired_late);
    check(result_runs == 0, $sformatf("random: %0d of %0d runs with a mismatch", result_runs, phase_runs));
    check(phase_misses(MISS_PORT) == 0, $sformatf("random: free, tbl_rd_en and res_valid low in reset (%0d cycles not)",
                                                  phase_misses(MISS_PORT)));
    check(phase_misses(MISS_FREE) == 0 && first_taken - accesses == reset_count - resets,
          $sformatf("random: a candidate taken by the second cycle after each reset (%0d of %0d, free low %0d times)",
                    first_taken - accesses, reset_count - resets, phase_misses(MISS_FREE)));
    check(fired_loading >= CLASS_MIN && fired_sending >= CLASS_MIN && fired_table >= CLASS_MIN && cut_messages > 0,
          $sformatf("random: at least %0d resets while loading, sending and reading the table, a message cut",
                    CLASS_MIN));
    check(phase_misses(MISS_BENCH) == 0, "random: every run ended quiet");
  endtask

  initial begin
    longint unsigned twelve [$][16];
    int sent, six;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", test_case));
    reset_case = test_case == "reset";
    load_candidates();
    check(cands.size() > 0, $sformatf("%0d candidates from the cases", cands.size()));
    foreach (cands[i]) expect_result(cands[i]);

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    if (test_case == "port") begin
      port_case();
    end else if (reset_case) begin
      reset_case_run();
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

  // The reset case runs about a million cycles
  initial begin
    string name = "";
    void'($value$plusargs("case=%s", name));
    if (name == "reset") #40ms;
    else #5ms;
    fail("time limit");
    finish_test();
  end

endmodule
