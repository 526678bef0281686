// Unit testbench of shared_solve
`timescale 1ns/1ps
module tb_shared_solve;
  import tb_pkg::*;

  import "DPI-C" function int solve_dpi_generate(input int seed, input int mode, input int solves,
                                                 input int pivot_floor, output int mismatches);
  import "DPI-C" function int solve_dpi_sums(input int index, output longint a[15], output longint g[5]);
  import "DPI-C" function int solve_dpi_solve(input longint a[15], input longint g[5], input int pivot_floor,
                                              output int delta[5], output longint pivots[5]);

  localparam int CONTEXTS = 6;
  localparam int ALONE_LATENCY_MAX = 130;
  localparam int LOAD_SOLVES = 2400;
  localparam int FLOOR_DEFAULT = 2048;

  // A solve that has had neither done nor pivot this long is written off
  localparam int WATCHDOG = 3000;

  string fault = "";

  logic clk = 1'b0;
  always #(1.0e3 / 90.0 / 2.0) clk = ~clk;

  logic        rst = 1'b1;
  logic [15:0] pivot_floor = 16'(FLOOR_DEFAULT);
  logic        start = 1'b0;
  logic [2:0]  start_ctx = '0;
  logic        base_we = 1'b0;
  logic [6:0]  base_addr = '0;
  logic [45:0] base_data = '0;
  logic        col0_we = 1'b0;
  logic [5:0]  col0_addr = '0;
  logic [17:0] col0_data = '0;
  logic        done;
  logic [2:0]  done_ctx;
  logic        pivot;
  logic [2:0]  pivot_ctx;
  logic        delta_we;
  logic [2:0]  delta_ctx;
  logic [2:0]  delta_index;
  logic [17:0] delta_data;

  shared_solve dut (
    .clk, .rst, .pivot_floor, .start, .start_ctx, .base_we, .base_addr, .base_data, .col0_we, .col0_addr, .col0_data,
    .done, .done_ctx, .pivot, .pivot_ctx, .delta_we, .delta_ctx, .delta_index, .delta_data
  );

  // One set of sums and the model's outcome for it
  class Solve;
    longint a[15];
    longint g[5];
    int     pass;
    string  kind;
    int     floor;
    int     column;       // pivot column, or -1 for five δ and done
    int     delta[5];
    longint pivots[5];

    function Solve copy();
      Solve s = new;
      s.a = a;
      s.g = g;
      s.pass = pass;
      s.kind = kind;
      return s;
    endfunction

    function int hits();
      return int'(a[0] >>> 16);
    endfunction
  endclass

  // Normal-matrix index of A_ij, lower triangle by rows
  function automatic int entry(int i, int j);
    return i >= j ? i * (i + 1) / 2 + j : j * (j + 1) / 2 + i;
  endfunction

  // Base entry n in drain order: A_jj to A_4j, then g_j, column by column
  function automatic longint base_entry(Solve s, int n);
    int k = 0;
    for (int j = 0; j < 5; j++) begin
      for (int i = j; i < 5; i++) begin
        if (k == n) return s.a[entry(i, j)];
        k++;
      end
      if (k == n) return s.g[j];
      k++;
    end
    return 0;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic logic [17:0] saturate18(longint value);
    if (value > 131071) return 18'h1ffff;
    if (value < -131072) return 18'h20000;
    return 18'(value);
  endfunction

  // Column-0 value of index 0 to 4: u_10 to u_40, then Y_0
  function automatic logic [17:0] col0_value(Solve s, int index);
    if (index < 4) return saturate18(round_shift(s.a[entry(index + 1, 0)], 4));
    return saturate18(round_shift(s.g[0], 2));
  endfunction

  function automatic bit fits23(Solve s);
    for (int i = 0; i < 15; i++)
      if (s.a[i] > 4194303 || s.a[i] < -4194304) return 0;
    for (int i = 0; i < 5; i++)
      if (s.g[i] > 4194303 || s.g[i] < -4194304) return 0;
    return 1;
  endfunction

  // The model's outcome at a floor; 0 for sums outside the arithmetic's widths
  function automatic bit model_solve(Solve s, int floor);
    longint a[15], g[5], p[5];
    int d[5];
    if (!fits23(s)) return 0;
    a = s.a;
    g = s.g;
    s.column = solve_dpi_solve(a, g, floor, d, p);
    s.floor = floor;
    s.delta = d;
    s.pivots = p;
    return s.column != -2;
  endfunction

  // Sums of the model's fits of generated candidates
  Solve clean_pool[$];
  Solve mixed_pool[$];

  task automatic load_pool(int seed, int mode, int count, ref Solve pool[$]);
    int kept, mismatches, previous_hits = 0;
    kept = solve_dpi_generate(seed, mode, count, FLOOR_DEFAULT, mismatches);
    check(kept >= count && mismatches == 0, $sformatf("model: %0d solves kept from generator mode %0d, %0d differ from the fits",
                                                      kept, mode, mismatches));
    for (int i = 0; i < kept; i++) begin
      Solve s;
      longint a[15], g[5];
      s = new;
      s.pass = solve_dpi_sums(i, a, g);
      s.a = a;
      s.g = g;
      if (s.pass > 0)
        s.kind = s.hits() < previous_hits ? "after a drop" : "after a swap";
      else if (s.hits() == 12)
        s.kind = "twelve hits";
      else
        s.kind = "fewer hits";
      previous_hits = s.hits();
      pool.push_back(s);
    end
  endtask

  // Real sums with pivot d_column moved to target; the earlier pivots do not depend on A_jj
  function automatic Solve moved_pivot(Solve base, int column, longint target, int floor);
    Solve s;
    int diagonal = entry(column, column);
    if (!model_solve(base, floor)) return null;
    if (base.column >= 0 && base.column < column) return null;
    s = base.copy();
    s.a[diagonal] = s.a[diagonal] + target - base.pivots[column];
    s.kind = $sformatf("pivot %0d moved", column);
    if (!model_solve(s, floor)) return null;
    return s;
  endfunction

  // A synthetic case near the floor on a random column: just below, zero, negative, at it or just above
  function automatic Solve near_floor(int floor);
    for (int attempt = 0; attempt < 50; attempt++) begin
      Solve base = mixed_pool[$urandom_range(mixed_pool.size() - 1)];
      int column = $urandom_range(4);
      longint target;
      Solve s;
      case ($urandom_range(5))
        0: target = longint'(floor) - 1;
        1: target = 0;
        2: target = -longint'($urandom_range(100000));
        3: target = floor;
        4: target = longint'(floor) + 1 + $urandom_range(7);
        default: target = longint'(floor) - 1 - $urandom_range(floor);
      endcase
      s = moved_pivot(base, column, target, floor);
      if (s != null) return s;
    end
    return null;
  endfunction

  // Context state, set by the driver at a start and cleared by the monitor
  bit       busy [CONTEXTS];
  longint   started_at [CONTEXTS];
  longint   ended_at [CONTEXTS];
  Solve     current [CONTEXTS];
  bit [4:0] written [CONTEXTS];

  longint cycle = 0;
  bit     armed = 0;

  // Tallies
  int starts = 0, ends = 0, dones = 0, pivots = 0, deltas = 0, dropped = 0, written_off = 0, no_start_outputs = 0;
  int pivot_column [5] = '{0, 0, 0, 0, 0};
  int in_flight_max = 0, quick_restarts = 0;
  int floor_boundary [3] = '{0, 0, 0};  // d = floor that passed, d = floor - 1 that failed, d = 0 at floor 0
  int saturated_deltas = 0;
  longint done_latency_sum = 0;
  int done_latency_count = 0, done_latency_max = 0, done_latency_min = 1 << 30, pivot_latency_max = 0;
  int kinds [string];

  function automatic void miss(string what);
    if (n_failed < 40) fail(what);
    else n_failed++;
  endfunction

  function automatic void clear_latency();
    done_latency_sum = 0;
    done_latency_count = 0;
    done_latency_max = 0;
    done_latency_min = 1 << 30;
    pivot_latency_max = 0;
  endfunction

  // An output for a context must belong to a solve that started and has not ended
  function automatic bit owned(int c, string what);
    if (c < CONTEXTS && busy[c] && cycle > started_at[c]) return 1;
    no_start_outputs++;
    miss($sformatf("%s for context %0d, which has no solve in flight", what, c));
    return 0;
  endfunction

  // Monitor
  always @(posedge clk) begin
    int c, i, latency;
    cycle++;
    if (armed) begin
      if ($isunknown({done, pivot, delta_we})) miss("unknown value on done, pivot or delta_we");

      if (delta_we === 1'b1 && owned(int'(delta_ctx), "δ")) begin
        c = int'(delta_ctx);
        i = int'(delta_index);
        if (current[c].column >= 0) begin
          miss($sformatf("context %0d: δ%0d for a solve whose pivot %0d is below the floor", c, i, current[c].column));
        end else if (i > 4) begin
          miss($sformatf("context %0d: δ index %0d", c, i));
        end else if (written[c][i]) begin
          miss($sformatf("context %0d: δ%0d written twice", c, i));
        end else begin
          written[c][i] = 1'b1;
          deltas++;
          if ($signed(delta_data) == current[c].delta[i]) begin
            pass($sformatf("context %0d δ%0d", c, i));
            if (delta_data == 18'h1ffff || delta_data == 18'h20000) saturated_deltas++;
          end else begin
            miss($sformatf("context %0d (%s): δ%0d is %0d, the model gives %0d", c, current[c].kind, i,
                           $signed(delta_data), current[c].delta[i]));
          end
        end
      end

      if (done === 1'b1 && owned(int'(done_ctx), "done")) begin
        c = int'(done_ctx);
        latency = int'(cycle - started_at[c]);
        if (current[c].column >= 0) begin
          miss($sformatf("context %0d: done for a solve whose pivot %0d is below the floor", c, current[c].column));
        end else if (written[c] != 5'h1f) begin
          miss($sformatf("context %0d: done with δ written %b", c, written[c]));
        end else begin
          pass($sformatf("context %0d done", c));
          dones++;
          done_latency_sum += latency;
          done_latency_count++;
          if (latency > done_latency_max) done_latency_max = latency;
          if (latency < done_latency_min) done_latency_min = latency;
        end
        busy[c] = 0;
        ended_at[c] = cycle;
        ends++;
      end

      if (pivot === 1'b1 && owned(int'(pivot_ctx), "pivot")) begin
        c = int'(pivot_ctx);
        latency = int'(cycle - started_at[c]);
        if (current[c].column < 0) begin
          miss($sformatf("context %0d (%s): pivot, the model solves it", c, current[c].kind));
        end else begin
          pass($sformatf("context %0d pivot", c));
          pivots++;
          pivot_column[current[c].column]++;
          if (current[c].pivots[current[c].column] == current[c].floor - 1) floor_boundary[1]++;
          if (current[c].pivots[current[c].column] == 0 && current[c].floor == 0) floor_boundary[2]++;
          if (latency > pivot_latency_max) pivot_latency_max = latency;
        end
        busy[c] = 0;
        ended_at[c] = cycle;
        ends++;
      end

      for (int c = 0; c < CONTEXTS; c++)
        if (busy[c] && cycle - started_at[c] > WATCHDOG) begin
          miss($sformatf("context %0d (%s): no done or pivot %0d cycles after its start", c, current[c].kind,
                         WATCHDOG));
          written_off++;
          busy[c] = 0;
        end
    end

    // A reset drops every solve in flight; outputs sampled on this edge still count
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++)
        if (busy[c]) begin
          dropped++;
          busy[c] = 0;
        end
      armed = 1;
    end
  end

  // Driver: every step drives one cycle at the falling edge and returns at the next
  task automatic quiet_cycle();
    start = 1'b0;
    start_ctx = 3'($urandom);
    base_we = 1'b0;
    base_addr = 7'($urandom);
    base_data = {14'($urandom), $urandom};
    col0_we = 1'b0;
    col0_addr = 6'($urandom);
    col0_data = 18'($urandom);
    @(negedge clk);
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) quiet_cycle();
  endtask

  // The drain of one context; a reset phase cuts it short after `length` cycles
  task automatic drain(int c, Solve s, int length = 10);
    for (int t = 0; t < length; t++) begin
      if (t == 0) begin
        int in_flight = 1;
        for (int k = 0; k < CONTEXTS; k++) in_flight += int'(busy[k]);
        if (in_flight > in_flight_max) in_flight_max = in_flight;
        if (ended_at[c] == cycle) quick_restarts++;
        start = 1'b1;
        start_ctx = 3'(c);
        busy[c] = 1;
        started_at[c] = cycle + 1;
        current[c] = s;
        written[c] = '0;
        starts++;
        if (s.column < 0 && at_floor(s)) floor_boundary[0]++;
        kinds[s.kind]++;

        // one expected δ bit flipped, which the bench must report
        if (fault == "expect" && !fault_planted && starts >= 200 && s.column < 0) begin
          s.delta[2] ^= 1;
          fault_planted = 1;
        end
      end else begin
        start = 1'b0;
        start_ctx = 3'($urandom);
      end
      base_we = 1'b1;
      base_addr = {3'(c), 4'(t)};
      base_data = {23'(base_entry(s, 2 * t + 1)), 23'(base_entry(s, 2 * t))};
      if (t >= 1 && t <= 5) begin
        col0_we = 1'b1;
        col0_addr = {3'(c), 3'(t - 1)};
        col0_data = col0_value(s, t - 1);
      end else begin
        col0_we = 1'b0;
        col0_addr = 6'($urandom);
        col0_data = 18'($urandom);
      end
      @(negedge clk);
    end
  endtask

  bit fault_planted = 0;

  function automatic bit at_floor(Solve s);
    for (int j = 0; j < 5; j++)
      if (s.pivots[j] == s.floor) return 1;
    return 0;
  endfunction

  function automatic int idle_context(bit lowest);
    int idle[$];
    for (int c = 0; c < CONTEXTS; c++)
      if (!busy[c]) idle.push_back(c);
    if (idle.size() == 0) return -1;
    return lowest ? idle[0] : idle[$urandom_range(idle.size() - 1)];
  endfunction

  task automatic wait_context(output int c, input bit lowest = 0);
    c = idle_context(lowest);
    while (c < 0) begin
      quiet_cycle();
      c = idle_context(lowest);
    end
  endtask

  task automatic wait_all_idle();
    while (busy[0] || busy[1] || busy[2] || busy[3] || busy[4] || busy[5]) quiet_cycle();
    quiet(5);
  endtask

  // A real solve at the present floor
  function automatic Solve pick_real(bit clean);
    for (int attempt = 0; attempt < 100; attempt++) begin
      Solve s;
      s = clean ? clean_pool[$urandom_range(clean_pool.size() - 1)] : mixed_pool[$urandom_range(mixed_pool.size() - 1)];
      s = s.copy();
      if (model_solve(s, int'(pivot_floor))) return s;
    end
    return null;
  endfunction

  // Solves on random contexts with random gaps; share = percent of synthetic cases near the floor
  task automatic random_traffic(int count, int share, int max_gap);
    for (int n = 0; n < count; n++) begin
      Solve s;
      int c;
      s = $urandom_range(99) < share ? near_floor(int'(pivot_floor)) : pick_real($urandom_range(3) == 0);
      if (s == null) begin
        miss("no usable sums for a solve");
        continue;
      end
      wait_context(c);
      drain(c, s);
      if (max_gap > 0) quiet($urandom_range(max_gap));
    end
  endtask

  task automatic set_floor(int floor);
    wait_all_idle();
    pivot_floor = 16'(floor);
    quiet(2);
  endtask

  // Solves that reset cuts off, one of them mid-drain
  task automatic reset_in_flight(bit start_after);
    int dropped_before;
    wait_all_idle();
    dropped_before = dropped;
    for (int c = 0; c < CONTEXTS - 1; c++) drain(c, pick_real(0));
    drain(CONTEXTS - 1, pick_real(0), 4);
    rst = 1'b1;
    quiet(6);
    rst = 1'b0;
    if (start_after) begin
      drain(CONTEXTS - 1, pick_real(1));
      quiet(1);
    end else begin
      quiet(1000);
    end
    check(dropped - dropped_before >= CONTEXTS - 1,
          $sformatf("reset dropped %0d solves in flight", dropped - dropped_before));
  endtask

  initial begin
    int c;
    Solve s;
    void'($value$plusargs("fault=%s", fault));
    for (int c = 0; c < CONTEXTS; c++) begin
      busy[c] = 0;
      written[c] = '0;
      ended_at[c] = -1;
    end

    load_pool(1, 0, 1500, clean_pool);
    load_pool(2, 1, 4000, mixed_pool);

    quiet(5);
    rst = 1'b0;
    quiet(20);

    // one solve alone, twelve hits
    s = null;
    foreach (clean_pool[i])
      if (s == null && clean_pool[i].hits() == 12 && clean_pool[i].pass == 0) s = clean_pool[i].copy();
    void'(model_solve(s, int'(pivot_floor)));
    drain(0, s);
    wait_all_idle();
    if (done_latency_count == 1)
      $display("one solve alone: %0d cycles from start to done (limit %0d)", done_latency_max, ALONE_LATENCY_MAX);
    check(done_latency_count == 1 && done_latency_max <= ALONE_LATENCY_MAX,
          $sformatf("one solve alone, %0d correct done, %0d cycles from start to done", done_latency_count,
                    done_latency_max));

    // more solves alone, every context
    for (int n = 0; n < 36; n++) begin
      s = n % 3 == 2 ? near_floor(int'(pivot_floor)) : pick_real(n % 3 == 0);
      drain(n % CONTEXTS, s);
      wait_all_idle();
    end
    $display("solves alone: %0d done, %0d to %0d cycles, pivots up to %0d cycles", done_latency_count,
             done_latency_min, done_latency_max, pivot_latency_max);
    check(done_latency_max <= ALONE_LATENCY_MAX, $sformatf("every solve alone within %0d cycles (largest %0d)",
                                                           ALONE_LATENCY_MAX, done_latency_max));

    // random traffic at the reset floor, then at other floors
    random_traffic(4000, 20, 30);
    set_floor(0);
    random_traffic(400, 40, 8);
    set_floor(65535);
    random_traffic(400, 40, 8);
    set_floor(32768 + $urandom_range(32767));
    random_traffic(400, 40, 8);
    set_floor(1 + $urandom_range(32766));
    random_traffic(400, 40, 8);
    set_floor(FLOOR_DEFAULT);

    // six contexts back to back
    wait_all_idle();
    clear_latency();
    begin
      longint first;
      first = cycle;
      for (int n = 0; n < LOAD_SOLVES; n++) begin
        s = pick_real(n % 4 == 0);
        wait_context(c, 1);
        drain(c, s);
      end
      wait_all_idle();
      $display("loaded: %0d solves on six contexts in %0d cycles, %0d done, latency mean %.1f, largest %0d cycles",
               LOAD_SOLVES, cycle - first, done_latency_count, real'(done_latency_sum) / done_latency_count,
               done_latency_max);
      check(done_latency_count > LOAD_SOLVES / 2, $sformatf("loaded run, %0d done", done_latency_count));
    end

    // reset with solves in flight: nothing more for them, then a start in the first cycle after a reset
    reset_in_flight(0);
    reset_in_flight(1);
    random_traffic(300, 20, 4);
    wait_all_idle();
    quiet(WATCHDOG + 10);

    // what the stimulus reached
    $display("%0d starts, %0d done, %0d pivot, %0d δ compared, %0d dropped by reset", starts, dones, pivots, deltas,
             dropped);
    foreach (kinds[k]) $display("  %s: %0d", k, kinds[k]);
    $display("  pivots by column %0d %0d %0d %0d %0d", pivot_column[0], pivot_column[1], pivot_column[2],
             pivot_column[3], pivot_column[4]);
    $display("  d = floor passed %0d, d = floor - 1 failed %0d, d = 0 at floor 0 failed %0d, saturated δ %0d",
             floor_boundary[0], floor_boundary[1], floor_boundary[2], saturated_deltas);
    check(starts == ends + dropped && written_off == 0,
          $sformatf("every start ends once (%0d starts, %0d done or pivot, %0d dropped, %0d without an end)",
                    starts, ends, dropped, written_off));
    check(no_start_outputs == 0, $sformatf("%0d outputs for a context without a solve", no_start_outputs));
    for (int j = 0; j < 5; j++)
      check(pivot_column[j] >= 5, $sformatf("pivot below the floor at column %0d, %0d times", j, pivot_column[j]));
    check(kinds["twelve hits"] >= 100 && kinds["fewer hits"] >= 100 && kinds["after a drop"] >= 100
          && kinds["after a swap"] >= 10, "real sums of twelve-hit and fewer-hit candidates, after drops and swaps");
    $display("  six in flight: %0d, a start in the cycle after its context's done or pivot: %0d times", in_flight_max,
             quick_restarts);
    check(in_flight_max == CONTEXTS && quick_restarts > 0, "six solves in flight, and a start right after an end");
    check(floor_boundary[0] >= 5 && floor_boundary[1] >= 5 && floor_boundary[2] > 0,
          "pivots at the floor, one below it, and zero at a floor of zero");
    check(saturated_deltas > 0, "saturated δ compared");
    if (fault == "expect") check(fault_planted, "expected δ bit flipped");
    finish_test();
  end

endmodule
