// Solve lane: the LDL^T solves of three contexts on one multiplier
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

  // normal matrix and right-hand side, and column 0 of the factor (u_10 to
  // u_40, then Y_0), written by the layer unit
  input  logic        base_we,
  input  logic [5:0]  base_addr,
  input  logic [45:0] base_data,
  input  logic        col0_we,
  input  logic [4:0]  col0_addr,
  input  logic [17:0] col0_data,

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

  logic [7:1] valid;
  logic [1:0] slot [1:7];
  uop_t       op1, op2, op3, op4, op5, op6, op7;

  // Issue
  logic [NSLOT-1:0] active;
  logic [6:0]       pc         [NSLOT];
  logic [4:0]       wait_count [NSLOT];
  logic [2:0]       slot_ctx   [NSLOT];
  logic             hold;
  logic [1:0]       hold_ctx;
  logic             grant;
  logic [1:0]       grant_ctx;
  logic [NSLOT-1:0] ready, wins;
  logic [NSLOT-1:0] beats [NSLOT];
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
      for (int c = 0; c < NSLOT; c++)
        if (wins[c]) begin
          grant     = 1'b1;
          grant_ctx = 2'(c);
        end
    end
  end

  // Among ready slots the one furthest through its program goes first, which
  // shortens the mean solve. The order is registered, so it may lag a cycle;
  // that changes only the choice, never what is ready.
  always_comb
    for (int c = 0; c < NSLOT; c++) begin
      ready[c] = active[c] && wait_count[c] == 5'd0;
      wins[c]  = ready[c];
      for (int d = 0; d < NSLOT; d++)
        if (d != c && ready[d] && !beats[c][d])
          wins[c] = 1'b0;
    end

  always_ff @(posedge clk)
    for (int c = 0; c < NSLOT; c++)
      for (int d = 0; d < NSLOT; d++)
        beats[c][d] <= pc[c] > pc[d] || (pc[c] == pc[d] && c < d);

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
        active[slot[7]] <= 1'b0;
    end
  end

  // Pipeline valid bits, slot and op of each stage
  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[6:1], issue_valid};
    slot[1] <= issue_slot;
    for (int s = 2; s <= 7; s++)
      slot[s] <= slot[s-1];
    {op1, op2, op3, op4, op5, op6, op7} <= {issue_op, op1, op2, op3, op4, op5, op6};
  end

  // Register files
  (* ram_style = "distributed" *) logic [17:0] operand_file  [0:DEPTH-1];
  (* ram_style = "distributed" *) logic [22:0] base_even     [0:NSLOT*16-1];
  (* ram_style = "distributed" *) logic [22:0] base_odd      [0:NSLOT*16-1];
  (* ram_style = "distributed" *) logic [4:0]  exponent_file [0:NSLOT*8-1];
  (* ram_style = "distributed" *) logic [17:0] col0_file     [0:NSLOT*8-1];
  (* ram_style = "distributed" *) logic [17:0] z_file        [0:NSLOT*4-1];

  logic        wb_we;
  logic [6:0]  wb_addr;
  logic [17:0] wb_data;
  logic        wb_exp_we;
  logic [4:0]  wb_exp_addr;
  logic [4:0]  wb_exp;
  logic        wb_z_we;
  logic [3:0]  wb_z_addr;

  always_ff @(posedge clk) begin
    if (wb_we)
      operand_file[wb_addr] <= wb_data;
    if (wb_exp_we)
      exponent_file[wb_exp_addr] <= wb_exp;
    if (base_we) begin
      base_even[base_addr] <= base_data[22:0];
      base_odd[base_addr]  <= base_data[45:23];
    end
    if (col0_we)
      col0_file[col0_addr] <= col0_data;
    if (wb_z_we)
      z_file[wb_z_addr] <= wb_data;
  end

  logic signed [17:0] sat7;

  // Reciprocal seed of each slot's mantissa (slot 30), looked up as the
  // mantissa is written. Synthesis moves the index register behind the ROM,
  // so the ROM's input path is the fine normalising shift only.
  logic [6:0]  seed_index;
  (* rom_style = "logic" *)
  logic [16:0] seed_wb;
  logic [16:0] seed_file [NSLOT];

  always_comb seed_wb = recip_seed(seed_index);

  always_ff @(posedge clk)
    if (wb_we && wb_addr[4:0] == 5'd30)
      seed_file[wb_addr[6:5]] <= seed_wb;

  // s1: operand reads. A write of this cycle is passed around the files here,
  // and in s2 the write of that cycle or the saturated result one stage
  // before it, so a step can read a result five cycles after its writer
  // issued. A normalised pivot has no early copy and is read after six.
  logic [6:0]         p_addr, q_addr;
  logic               p_near, q_near, p_far, q_far;
  logic signed [17:0] p_read, q_read;
  logic [16:0]        seed_read;
  logic signed [17:0] p2, q2, z2;
  logic signed [22:0] file2;
  logic [16:0]        seed2;

  assign p_addr = {slot[1], op1.pa};
  assign q_addr = {slot[1], op1.qa};

  always_comb begin
    p_read    = wb_we && wb_addr == p_addr ? wb_data : operand_file[p_addr];
    q_read    = wb_we && wb_addr == q_addr ? wb_data : operand_file[q_addr];
    seed_read = wb_we && wb_addr == p_addr ? seed_wb : seed_file[slot[1]];
  end

  always_ff @(posedge clk) begin
    p2      <= p_read;
    q2      <= op1.qcol ? col0_file[{slot[1], op1.qa[2:0]}] : q_read;
    file2   <= op1.ba[0] ? base_odd[{slot[1], op1.ba[4:1]}] : base_even[{slot[1], op1.ba[4:1]}];
    z2      <= z_file[{slot[1], op1.ej[1:0]}];
    seed2   <= seed_read;
    p_near  <= valid[6] && op6.last && op6.post != 3'd4 && {slot[6], op6.dst} == p_addr;
    q_near  <= valid[6] && op6.last && op6.post != 3'd4 && {slot[6], op6.dst} == q_addr && !op1.qcol;
    p_far   <= valid[7] && op7.last && {slot[7], op7.dst} == p_addr;
    q_far   <= valid[7] && op7.last && {slot[7], op7.dst} == q_addr && !op1.qcol;
  end

  // s2: multiplier operands and the base of a dot product
  logic signed [17:0] p_now, q_now;
  logic [16:0]        seed_now;
  logic signed [17:0] mul_a, mul_b;
  logic signed [37:0] base3;

  always_comb begin
    p_now    = p_near ? sat7 : p_far ? wb_data : p2;
    q_now    = q_near ? sat7 : q_far ? wb_data : q2;
    seed_now = p_far ? seed_wb : seed2;
    mul_a    = op2.asel ? $signed({1'b0, seed_now}) : p_now;
    mul_b    = op2.bmul ? $signed({1'b0, seed_now}) : q_now;
  end

  always_ff @(posedge clk) begin
    case (op2.bsel)
      3'd1:    base3 <= 38'(file2);
      3'd2:    base3 <= 38'(p_now);
      3'd3:    base3 <= 38'({1'b0, seed_now});
      3'd4:    base3 <= 38'sh2_0000_0000;
      3'd5:    base3 <= 38'(z2);
      default: base3 <= '0;
    endcase
  end

  // s3: product, its operands registered in the multiplier, and the pivot
  // exponent of the step
  logic signed [35:0] product4;
  logic signed [37:0] base4;
  logic [4:0]         exp4;

  lean_mult mult (.clk, .a(mul_a), .b(mul_b), .p(product4));

  always_ff @(posedge clk) begin
    base4    <= base3;
    exp4     <= exponent_file[{slot[3], op3.ej}];
  end

  // s4: shift for rounding, half an LSB is added in s5 as a carry
  logic [4:0]         shift_plus1;
  logic signed [37:0] shifted5;
  logic signed [37:0] base5;

  always_comb
    case (op4.shp)
      3'd1:    shift_plus1 = 5'd10;
      3'd2:    shift_plus1 = 5'd12;
      3'd3:    shift_plus1 = 5'd14;
      3'd4:    shift_plus1 = 5'd26;
      3'd5:    shift_plus1 = exp4 + 5'd1;
      3'd6:    shift_plus1 = exp4;
      default: shift_plus1 = 5'd1;
    endcase

  always_ff @(posedge clk) begin
    shifted5 <= $signed({product4, 2'b00}) >>> shift_plus1;
    base5    <= base4;
  end

  // s5: accumulate; rnd(P, n) = (w >>> 1) + w[0] with w = (4 P) >>> (n + 1)
  logic signed [37:0] accumulator;
  logic signed [37:0] sum_in, term;
  logic               carry;

  always_comb begin
    sum_in = op5.first ? base5 : accumulator;
    term   = op5.prod ? (shifted5 >>> 1) : 38'sd0;
    carry  = op5.prod & shifted5[0];
  end

  always_ff @(posedge clk)
    if (valid[5])
      accumulator <= op5.neg ? sum_in - term - 38'(carry) : sum_in + term + 38'(carry);

  // s6: rounding, or the pivot's leading one; saturation follows in s7
  logic signed [38:0] post_shifted;
  logic signed [38:0] post_round, round7;
  logic [4:0]         lead7;
  logic               pivot_bad;

  always_comb begin
    case (op6.post)
      3'd1:    post_shifted = $signed({accumulator, 1'b0}) >>> 2;
      3'd2:    post_shifted = $signed({accumulator, 1'b0}) >>> 4;
      3'd3:    post_shifted = $signed({accumulator, 1'b0}) >>> 8;
      default: post_shifted = $signed({accumulator, 1'b0});
    endcase
    post_round = (post_shifted >>> 1) + $signed({38'd0, post_shifted[0]});
    pivot_bad  = accumulator[37] || accumulator == '0 ||
                 (accumulator[36:16] == '0 && accumulator[15:0] < pivot_floor);
  end

  // The pivot is normalised in two steps: here by whole bytes, so that its
  // leading one lands in bits 31 to 24, and in s7 by the rest
  logic [31:0] coarse7;

  always_ff @(posedge clk) begin
    round7 <= post_round;
    lead7  <= '0;
    for (int b = 0; b < 29; b++)
      if (accumulator[b])
        lead7 <= 5'(b);
    if (|accumulator[28:24])
      coarse7 <= {3'd0, accumulator[28:0]};
    else if (|accumulator[23:16])
      coarse7 <= {accumulator[23:0], 8'd0};
    else if (|accumulator[15:8])
      coarse7 <= {accumulator[15:0], 16'd0};
    else
      coarse7 <= {accumulator[7:0], 24'd0};
  end

  // In range when bits 38 to 17 all equal the sign; no compare chain, since
  // this feeds the bypass to the multiplier
  always_comb
    if (&round7[38:17] || ~|round7[38:17])
      sat7 = 18'(round7);
    else
      sat7 = round7[38] ? -18'sd131072 : 18'sd131071;

  // s7: normalised mantissa, 2^16 <= m < 2^17, and the write-back
  logic [16:0] mantissa;

  assign mantissa = 17'((coarse7 << (3'd7 - lead7[2:0])) >> 15);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_we     <= 1'b0;
      wb_exp_we <= 1'b0;
      wb_z_we   <= 1'b0;
      pivot     <= 1'b0;
      done      <= 1'b0;
      delta_we  <= 1'b0;
    end else begin
      wb_we     <= valid[7] && op7.last;
      wb_exp_we <= valid[7] && op7.last && op7.post == 3'd4;
      wb_z_we   <= valid[7] && op7.zw;
      pivot     <= valid[6] && op6.last && op6.post == 3'd4 && pivot_bad;
      done      <= valid[7] && op7.fin;
      delta_we  <= valid[7] && op7.wd;
    end
    wb_addr     <= {slot[7], op7.dst};
    wb_data     <= op7.post == 3'd4 ? {1'b0, mantissa} : sat7;
    seed_index  <= mantissa[15:9];
    wb_exp_addr <= {slot[7], op7.ej};
    wb_z_addr   <= {slot[7], op7.ej[1:0]};
    wb_exp      <= lead7;
    delta_ctx   <= slot_ctx[slot[7]];
    delta_index <= op7.di;
    delta_data  <= sat7;
  end

  logic [1:0] done_slot;
  always_ff @(posedge clk) done_slot <= slot[7];

  assign pivot_ctx = slot_ctx[slot[7]];
  assign done_ctx  = slot_ctx[done_slot];

endmodule
