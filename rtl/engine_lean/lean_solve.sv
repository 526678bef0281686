// Solve lane: the LDL^T solve of every context on one multiplier
//
// Each solve slot runs the same generated program of single-product steps. A
// step issues when its context's delay counter has run out, and the steps of
// one dot product issue back to back so that the lane's single accumulator
// can hold its sum. The delays come from the generator and cover every
// read-after-write distance, so slots interleave without hazard logic.
module lean_solve import lean_tables_pkg::*; #(
  parameter int NSLOT = 3
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [1:0]  start_slot,
  input  logic [2:0]  start_ctx,
  input  logic [15:0] pivot_floor,

  // normal matrix and right-hand side, written by the layer unit
  input  logic        base_we,
  input  logic [6:0]  base_addr,
  input  logic [22:0] base_data,

  // reciprocal seed, read from the table ROM one cycle after the address
  output logic [9:0]  seed_addr,
  input  logic [16:0] seed_data,

  output logic        done,
  output logic [2:0]  done_ctx,
  output logic        pivot,
  output logic [2:0]  pivot_ctx,

  output logic        delta_we,
  output logic [2:0]  delta_ctx,
  output logic [2:0]  delta_index,
  output logic [17:0] delta_data
);

  localparam int DEPTH = NSLOT * 32;

  logic [8:1] valid;
  logic [1:0] ctx  [1:9];
  uop_t       op1, op2, op3, op4, op5, op6, op7, op8;

  // Issue
  logic [NSLOT-1:0] active;
  logic [6:0]       pc         [NSLOT];
  logic [4:0]       wait_count [NSLOT];
  logic [2:0]       slot_ctx   [NSLOT];
  logic             hold;
  logic [1:0]       hold_ctx;
  logic             grant;
  logic [1:0]       grant_ctx;
  logic [4:0]       step_dnext [NSLOT];
  logic             step_last  [NSLOT];
  logic             step_fin   [NSLOT];
  logic             issue_valid;
  logic [1:0]       issue_slot;
  (* keep *) logic [6:0] issue_pc;
  logic [6:0]       next_step [NSLOT];
  (* rom_style = "logic" *)
  uop_t             issue_op;

  // The grant uses only per-slot registers; the step's full word is read
  // from the program ROM in the next cycle, which keeps the ROM out of the
  // issue loop. The issue address is kept as a register of its own so that
  // synthesis does not move it behind the ROM.
  always_comb begin
    grant     = 1'b0;
    grant_ctx = '0;
    if (hold) begin
      grant     = 1'b1;
      grant_ctx = hold_ctx;
    end else begin
      for (int c = NSLOT - 1; c >= 0; c--)
        if (active[c] && wait_count[c] == 5'd0) begin
          grant     = 1'b1;
          grant_ctx = 2'(c);
        end
    end
  end

  always_comb issue_op = solve_op(issue_pc);

  always_comb
    for (int c = 0; c < NSLOT; c++)
      next_step[c] = solve_step(pc[c] + 7'd1);

  always_ff @(posedge clk) begin
    issue_slot <= grant_ctx;
    issue_pc   <= pc[grant_ctx];
    if (rst) begin
      active      <= '0;
      hold        <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant;
      for (int c = 0; c < NSLOT; c++)
        if (wait_count[c] != 5'd0)
          wait_count[c] <= wait_count[c] - 5'd1;
      hold <= grant && !step_last[grant_ctx];
      if (grant) begin
        hold_ctx              <= grant_ctx;
        pc[grant_ctx]         <= pc[grant_ctx] + 7'd1;
        wait_count[grant_ctx] <= step_dnext[grant_ctx] - 5'd1;
        {step_dnext[grant_ctx], step_last[grant_ctx], step_fin[grant_ctx]} <= next_step[grant_ctx];
        if (step_fin[grant_ctx])
          active[grant_ctx] <= 1'b0;
      end
      if (start) begin
        active[start_slot]     <= 1'b1;
        pc[start_slot]         <= '0;
        wait_count[start_slot] <= '0;
        slot_ctx[start_slot]   <= start_ctx;
        {step_dnext[start_slot], step_last[start_slot], step_fin[start_slot]} <= solve_step(7'd0);
      end
      if (pivot)
        active[ctx[8]] <= 1'b0;
    end
  end

  // Pipeline valid bits and the op of each stage

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[7:1], issue_valid};
    ctx[1] <= issue_slot;
    for (int s = 2; s <= 9; s++)
      ctx[s] <= ctx[s-1];
    {op1, op2, op3, op4, op5, op6, op7, op8} <= {issue_op, op1, op2, op3, op4, op5, op6, op7};
  end

  // Register files
  (* ram_style = "distributed" *) logic [17:0] operand_file  [0:DEPTH-1];
  (* ram_style = "distributed" *) logic [22:0] base_file     [0:DEPTH-1];
  (* ram_style = "distributed" *) logic [4:0]  exponent_file [0:NSLOT*8-1];

  logic        wb_we;
  logic [6:0]  wb_addr;
  logic [17:0] wb_data;
  logic        wb_exp_we;
  logic [4:0]  wb_exp_addr;
  logic [4:0]  wb_exp;

  always_ff @(posedge clk) begin
    if (wb_we)
      operand_file[wb_addr] <= wb_data;
    if (wb_exp_we)
      exponent_file[wb_exp_addr] <= wb_exp;
    if (base_we)
      base_file[base_addr] <= base_data;
  end

  // s1: operand reads
  logic signed [17:0] p2, q2;
  logic signed [22:0] file2;

  always_ff @(posedge clk) begin
    p2    <= operand_file[{ctx[1], op1.pa}];
    q2    <= operand_file[{ctx[1], op1.qa}];
    file2 <= base_file[{ctx[1], op1.ba}];
  end

  // s2: reciprocal seed of the mantissa in p, from the table ROM
  logic signed [17:0] p3, q3;
  logic signed [22:0] file3;
  logic [16:0]        seed3;

  assign seed_addr = 10'(SEED_BASE) + 10'(p2[15:9]);
  assign seed3     = seed_data;

  always_ff @(posedge clk) begin
    p3    <= p2;
    q3    <= q2;
    file3 <= file2;
  end

  // s3: multiplier operands and the base of a dot product
  logic signed [17:0] mul_a, mul_b;
  logic signed [37:0] base4;

  always_ff @(posedge clk) begin
    mul_a <= op3.asel ? $signed({1'b0, seed3}) : p3;
    mul_b <= op3.bmul ? $signed({1'b0, seed3}) : q3;
    case (op3.bsel)
      3'd1:    base4 <= 38'(file3);
      3'd2:    base4 <= 38'(p3);
      3'd3:    base4 <= 38'({1'b0, seed3});
      3'd4:    base4 <= 38'sh2_0000_0000;
      default: base4 <= '0;
    endcase
  end

  // s4: product and the pivot exponent of the step
  logic signed [35:0] product5;
  logic signed [37:0] base5;
  logic [4:0]         exp5;

  always_ff @(posedge clk) begin
    product5 <= mul_a * mul_b;
    base5    <= base4;
    exp5     <= exponent_file[{ctx[4], op4.ej}];
  end

  // s5: shift for rounding, half an LSB is added in s6 as a carry
  logic [4:0]         shift_plus1;
  logic signed [37:0] shifted6;
  logic signed [37:0] base6;

  always_comb
    case (op5.shp)
      3'd1:    shift_plus1 = 5'd10;
      3'd2:    shift_plus1 = 5'd12;
      3'd3:    shift_plus1 = 5'd14;
      3'd4:    shift_plus1 = 5'd26;
      3'd5:    shift_plus1 = exp5 + 5'd1;
      3'd6:    shift_plus1 = exp5;
      default: shift_plus1 = 5'd1;
    endcase

  always_ff @(posedge clk) begin
    shifted6 <= $signed({product5, 2'b00}) >>> shift_plus1;
    base6    <= base5;
  end

  // s6: accumulate; rnd(P, n) = (w >>> 1) + w[0] with w = (4 P) >>> (n + 1)
  logic signed [37:0] accumulator;
  logic signed [37:0] sum_in, term;
  logic               carry;

  always_comb begin
    sum_in = op6.first ? base6 : accumulator;
    term   = op6.prod ? (shifted6 >>> 1) : 38'sd0;
    carry  = op6.prod & shifted6[0];
  end

  always_ff @(posedge clk)
    if (valid[6])
      accumulator <= op6.neg ? sum_in - term - 38'(carry) : sum_in + term + 38'(carry);

  // s7: rounding, or the pivot's leading one; saturation follows in s8
  logic signed [38:0] post_shifted;
  logic signed [38:0] post_round, round8;
  logic [4:0]         lead8;
  logic [28:0]        pivot8;
  logic               pivot_bad;

  always_comb begin
    case (op7.post)
      3'd1:    post_shifted = $signed({accumulator, 1'b0}) >>> 2;
      3'd2:    post_shifted = $signed({accumulator, 1'b0}) >>> 4;
      3'd3:    post_shifted = $signed({accumulator, 1'b0}) >>> 8;
      default: post_shifted = $signed({accumulator, 1'b0});
    endcase
    post_round = (post_shifted >>> 1) + $signed({38'd0, post_shifted[0]});
    pivot_bad  = accumulator[37] || accumulator == '0 || accumulator < 38'(pivot_floor);
  end

  always_ff @(posedge clk) begin
    round8 <= post_round;
    lead8  <= '0;
    for (int b = 0; b < 29; b++)
      if (accumulator[b])
        lead8 <= 5'(b);
    pivot8 <= accumulator[28:0];
  end

  logic signed [17:0] sat8;

  always_comb
    if (round8 > 39'sd131071)
      sat8 = 18'sd131071;
    else if (round8 < -39'sd131072)
      sat8 = -18'sd131072;
    else
      sat8 = 18'(round8);

  // s8: normalised mantissa, 2^16 <= m < 2^17
  logic [16:0] mantissa;

  assign mantissa = 17'((pivot8 << (5'd28 - lead8)) >> 12);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_we     <= 1'b0;
      wb_exp_we <= 1'b0;
      pivot     <= 1'b0;
      done      <= 1'b0;
      delta_we  <= 1'b0;
    end else begin
      wb_we     <= valid[8] && op8.last;
      wb_exp_we <= valid[8] && op8.last && op8.post == 3'd4;
      pivot     <= valid[7] && op7.last && op7.post == 3'd4 && pivot_bad;
      done      <= valid[8] && op8.fin;
      delta_we  <= valid[8] && op8.wd;
    end
    wb_addr     <= {ctx[8], op8.dst};
    wb_data     <= op8.post == 3'd4 ? {1'b0, mantissa} : sat8;
    wb_exp_addr <= {ctx[8], op8.ej};
    wb_exp      <= lead8;
    delta_ctx   <= slot_ctx[ctx[8]];
    delta_index <= op8.di;
    delta_data  <= sat8;
  end

  logic [1:0] done_slot;
  always_ff @(posedge clk) done_slot <= ctx[8];

  assign pivot_ctx = slot_ctx[ctx[8]];
  assign done_ctx  = slot_ctx[done_slot];

endmodule
