// Shared solve unit: the LDL^T solves of all six contexts on three multipliers
//
// Every solve runs the same generated program against a local clock of its
// own. A dot pair forms two terms of a dot product a cycle and feeds the
// pivots to a normaliser, and a third multiplier forms the reciprocals and
// scales the factor. An op is due when its context's clock reaches its local
// time, each unit grants the due context whose solve started first, and a
// context's clock stops in any cycle in which one of its due ops is not
// granted. Distances in the program can therefore only grow, and no
// scoreboard is needed.
module shared_solve import lean_tables_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] pivot_floor,

  input  logic        start,
  input  logic [2:0]  start_ctx,

  // sums and column 0 of the factor, drained by the layer unit
  input  logic        base_we,
  input  logic [6:0]  base_addr,      // {ctx, pair}
  input  logic [45:0] base_data,
  input  logic        col0_we,
  input  logic [5:0]  col0_addr,      // {ctx, index}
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

  localparam int NCTX = 6;

  localparam logic [1:0] POST_RND4 = 2'd0, POST_RND2 = 2'd1, POST_PIVOT = 2'd3;
  localparam logic [1:0] KIND_EPS = 2'd0, KIND_L = 2'd2;
  localparam logic signed [17:0] MAX18 = 18'sd131071, MIN18 = -18'sd131072;

  // Files. Every result is written at the end of the stage that forms it,
  // and the next cycle reads it without a bypass. A file of five slots a
  // context keeps slot 4 of every context in words 24 to 29, so that it
  // fits two RAM blocks.
  (* ram_style = "distributed" *) logic signed [22:0] base_even [0:47];
  (* ram_style = "distributed" *) logic signed [22:0] base_odd  [0:47];
  (* ram_style = "distributed" *) logic signed [17:0] column0_dot   [0:31];
  (* ram_style = "distributed" *) logic signed [17:0] column0_scale [0:31];
  (* ram_style = "distributed" *) logic signed [17:0] p0_file [0:31];
  (* ram_style = "distributed" *) logic signed [17:0] p1_file [0:31];
  (* ram_style = "distributed" *) logic signed [17:0] q0_file [0:23];
  (* ram_style = "distributed" *) logic signed [17:0] q1_file [0:23];
  (* ram_style = "distributed" *) logic signed [17:0] q2_file [0:NCTX-1];
  (* ram_style = "distributed" *) logic signed [17:0] pending_file [0:23];
  (* ram_style = "distributed" *) logic signed [17:0] z_file [0:31];
  (* ram_style = "distributed" *) logic [20:0]        norm_file [0:11];
  (* ram_style = "distributed" *) logic signed [17:0] recip_file [0:11];

  function automatic logic [4:0] five(input logic [2:0] ctx, input logic [2:0] slot);
    five = slot[2] ? {2'b11, ctx} : {ctx, slot[1:0]};
  endfunction

  // Drain. Pairs 1 and 2 hold A10 to A40 and g0, which arrive rounded on the
  // column-0 port instead, so pair p >= 3 goes to slot p - 2.
  logic [3:0] drain_pair;
  logic [2:0] drain_slot;

  assign drain_pair = base_addr[3:0];
  assign drain_slot = drain_pair == 4'd0 ? 3'd0 : 3'(drain_pair - 4'd2);

  always_ff @(posedge clk) begin
    if (base_we && (drain_pair == 4'd0 || drain_pair >= 4'd3)) begin
      base_even[{base_addr[6:4], drain_slot}] <= base_data[22:0];
      base_odd[{base_addr[6:4], drain_slot}]  <= base_data[45:23];
    end
    if (col0_we) begin
      column0_dot[five(col0_addr[5:3], col0_addr[2:0])]   <= col0_data;
      column0_scale[five(col0_addr[5:3], col0_addr[2:0])] <= col0_data;
    end
  end

  // Issue by local time. The flags of the ops due at a context's time are
  // looked up a cycle ahead, when its clock advances.
  logic [NCTX-1:0]      run, dot_next, cont_next, scale_next;
  logic [TIME_BITS-1:0] local_time [NCTX];
  logic [NCTX-1:0]      older [NCTX];      // older[c][k]: c started before k
  logic                 hold;
  logic [2:0]           hold_ctx;
  logic [NCTX-1:0]      dot_due, scale_due, dot_win, scale_win, advance;
  logic [2:0]           dot_pick, scale_pick;
  logic                 dot_valid_i, scale_valid_i, dot_second_i;
  logic [2:0]           dot_ctx_i, scale_ctx_i;

  // The initial values keep Yosys from merging these registers into the
  // tables that they address, which would put the tables on the grant path
  /* verilator lint_off PROCASSINIT */
  logic [TIME_BITS-1:0] dot_time_i = '0, scale_time_i = '0;
  /* verilator lint_on PROCASSINIT */

  assign dot_due   = run & dot_next;
  assign scale_due = run & scale_next;

  // The second beat of a dot product holds the pair in the next cycle,
  // because the accumulator carries the sum from one beat to the next
  always_comb
    for (int c = 0; c < NCTX; c++) begin
      dot_win[c]   = dot_due[c] && !hold;
      scale_win[c] = scale_due[c];
      for (int k = 0; k < NCTX; k++)
        if (older[k][c]) begin
          if (dot_due[k])
            dot_win[c] = 1'b0;
          if (scale_due[k])
            scale_win[c] = 1'b0;
        end
      advance[c] = (dot_win[c] || !dot_due[c]) && (scale_win[c] || !scale_due[c]);
    end

  always_comb begin
    dot_pick   = hold_ctx;
    scale_pick = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (dot_win[c])
        dot_pick = 3'(c);
      if (scale_win[c])
        scale_pick = 3'(c);
    end
  end

  // An op granted while its clock stands still is struck off, so that it
  // is not issued again
  always_ff @(posedge clk) begin
    for (int c = 0; c < NCTX; c++)
      if (advance[c]) begin
        local_time[c] <= local_time[c] + 1'b1;
        {dot_next[c], cont_next[c], scale_next[c]} <= issue_next(local_time[c]);
      end else begin
        if (dot_win[c])
          dot_next[c] <= 1'b0;
        if (scale_win[c])
          scale_next[c] <= 1'b0;
      end

    if (start) begin
      local_time[start_ctx] <= '0;
      {dot_next[start_ctx], cont_next[start_ctx], scale_next[start_ctx]} <= ISSUE_FIRST;
    end
  end

  // A failed pivot stops its solve. Ops it has already issued finish and
  // write only entries of its own context, all before the context can start
  // again. The done pulse stops a finished solve before its local clock can
  // come round to 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      run  <= '0;
      hold <= 1'b0;
      for (int c = 0; c < NCTX; c++)
        for (int k = 0; k < NCTX; k++)
          older[c][k] <= c < k;
    end else begin
      hold     <= |(dot_win & cont_next);
      hold_ctx <= dot_pick;

      if (pivot)
        run[pivot_ctx] <= 1'b0;
      if (done)
        run[done_ctx] <= 1'b0;

      if (start) begin
        run[start_ctx] <= 1'b1;
        for (int k = 0; k < NCTX; k++) begin
          older[start_ctx][k] <= 1'b0;
          older[k][start_ctx] <= k != int'(start_ctx);
        end
      end
    end
  end

  // Program words are read in the cycle after the grant. The time of a dot
  // product stays for its second beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      dot_valid_i   <= 1'b0;
      scale_valid_i <= 1'b0;
    end else begin
      dot_valid_i   <= hold || |dot_win;
      scale_valid_i <= |scale_win;
    end
    dot_ctx_i    <= dot_pick;
    dot_second_i <= hold;
    if (!hold)
      dot_time_i <= local_time[dot_pick];
    scale_ctx_i  <= scale_pick;
    scale_time_i <= local_time[scale_pick];
  end

  // Dot pair stages: operand read, multiply, rounding and pair sum,
  // accumulate, final rounding with saturation and write. Each stage uses
  // only some fields of its op.
  /* verilator lint_off UNUSEDSIGNAL */
  dot_op_t    dot_r, dot_m, dot_s, dot_a, dot_w;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] dot_ctx_r, dot_ctx_m, dot_ctx_s, dot_ctx_a, dot_ctx_w;
  logic       dot_valid_r, dot_valid_m, dot_valid_s, dot_valid_a, dot_valid_w;

  always_ff @(posedge clk) begin
    if (rst)
      {dot_valid_r, dot_valid_m, dot_valid_s, dot_valid_a, dot_valid_w} <= '0;
    else
      {dot_valid_r, dot_valid_m, dot_valid_s, dot_valid_a, dot_valid_w} <=
          {dot_valid_i, dot_valid_r, dot_valid_m, dot_valid_s, dot_valid_a};
    {dot_r, dot_m, dot_s, dot_a, dot_w} <= {dot_op(dot_index(dot_time_i) | 5'(dot_second_i)), dot_r, dot_m, dot_s, dot_a};
    {dot_ctx_r, dot_ctx_m, dot_ctx_s, dot_ctx_a, dot_ctx_w} <= {dot_ctx_i, dot_ctx_r, dot_ctx_m, dot_ctx_s, dot_ctx_a};
  end

  // Operands. The swap bit crosses the P banks over when the L of the even
  // term sits in P1, or the L of a lone odd term in P0.
  logic signed [17:0] p0_read, p1_read, q0_read, q1_read, q2_read, column0_read;
  logic signed [17:0] a0, b0, a1, b1;
  logic signed [35:0] product0, product1;

  assign p0_read      = p0_file[five(dot_ctx_r, dot_r.p0)];
  assign p1_read      = p1_file[five(dot_ctx_r, dot_r.p1)];
  assign q0_read      = q0_file[{dot_ctx_r, dot_r.q0[1:0]}];
  assign q1_read      = q1_file[{dot_ctx_r, dot_r.q1}];
  assign q2_read      = q2_file[dot_ctx_r];
  assign column0_read = column0_dot[five(dot_ctx_r, dot_r.q0)];

  always_comb begin
    a0 = dot_r.swap ? p1_read : p0_read;
    a1 = dot_r.swap ? p0_read : p1_read;
    b1 = q1_read;
    case (dot_r.q0_from)
      2'd1:    b0 = column0_read;
      2'd2:    b0 = q2_read;
      default: b0 = q0_read;
    endcase
  end

  lean_mult pair0 (.clk, .a(a0), .b(b0), .p(product0));
  lean_mult pair1 (.clk, .a(a1), .b(b1), .p(product1));

  // Base of the dot product, with the half LSB of its final rounding added.
  // It is read a cycle after the operands, in step with the products.
  logic signed [22:0] base_read, base_s;
  logic signed [29:0] base_a;

  always_comb
    case (dot_m.base_from)
      2'd0:    base_read = base_even[{dot_ctx_m, dot_m.base}];
      2'd1:    base_read = base_odd[{dot_ctx_m, dot_m.base}];
      default: base_read = 23'(z_file[five(dot_ctx_m, dot_m.base)]);
    endcase

  always_ff @(posedge clk) begin
    base_s <= base_read;
    case (dot_s.post)
      POST_RND4: base_a <= 30'(base_s) + 30'sd8;
      POST_RND2: base_a <= 30'(base_s) + 30'sd2;
      default:   base_a <= 30'(base_s);
    endcase
  end

  // rnd(P, n) = (P >>> n) + P[n - 1]: the first carry goes into the pair sum
  // and the second into the accumulator
  logic signed [26:0] term0, term1;
  logic               carry0, carry1;
  logic signed [27:0] pair_a;
  logic               carry1_a;

  always_comb begin
    case (dot_s.shift)
      2'd0: begin
        term0 = 27'(product0 >>> 9);
        term1 = 27'(product1 >>> 9);
        {carry0, carry1} = {product0[8], product1[8]};
      end
      2'd1: begin
        term0 = 27'(product0 >>> 11);
        term1 = 27'(product1 >>> 11);
        {carry0, carry1} = {product0[10], product1[10]};
      end
      default: begin
        term0 = 27'(product0 >>> 13);
        term1 = 27'(product1 >>> 13);
        {carry0, carry1} = {product0[12], product1[12]};
      end
    endcase
    if (!dot_s.use0)
      {term0, carry0} = '0;
    if (!dot_s.use1)
      {term1, carry1} = '0;
  end

  always_ff @(posedge clk) begin
    pair_a   <= 28'(term0) + 28'(term1) + 28'(carry0);
    carry1_a <= carry1;
  end

  // acc - pair - carry1 = acc + ~pair + !carry1
  logic signed [29:0] accumulator;

  always_ff @(posedge clk)
    if (dot_valid_a)
      accumulator <= (dot_a.first ? base_a : accumulator) + ~30'(pair_a) + 30'(!carry1_a);

  // Final rounding is a plain shift, its half LSB being in the base
  logic signed [17:0] dot_result;
  logic               dot_write;

  always_comb
    case (dot_w.post)
      POST_RND4: dot_result = &accumulator[29:21] || ~|accumulator[29:21] ? accumulator[21:4]
                                                                          : accumulator[29] ? MIN18 : MAX18;
      POST_RND2: dot_result = &accumulator[29:19] || ~|accumulator[29:19] ? accumulator[19:2]
                                                                          : accumulator[29] ? MIN18 : MAX18;
      default:   dot_result = &accumulator[29:17] || ~|accumulator[29:17] ? accumulator[17:0]
                                                                          : accumulator[29] ? MIN18 : MAX18;
    endcase

  assign dot_write = dot_valid_w && dot_w.last && dot_w.post != POST_PIVOT;

  always_ff @(posedge clk) begin
    if (dot_write && dot_w.to_q0)
      q0_file[{dot_ctx_w, dot_w.q_slot}] <= dot_result;
    if (dot_write && dot_w.to_q1)
      q1_file[{dot_ctx_w, dot_w.q_slot}] <= dot_result;
    if (dot_write && dot_w.to_pending)
      pending_file[{dot_ctx_w, dot_w.pending_slot}] <= dot_result;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_we <= 1'b0;
      done     <= 1'b0;
    end else begin
      delta_we <= dot_write && dot_w.to_port;
      done     <= dot_write && dot_w.fin;
    end
    delta_ctx   <= dot_ctx_w;
    delta_index <= dot_w.delta;
    delta_data  <= dot_result;
    done_ctx    <= dot_ctx_w;
  end

  // Normaliser: pivot test, leading one and a shift by whole bytes, then the
  // shift by the rest. The model keeps a pivot inside 29 bits, so a good one
  // is below 2^28.
  logic        pivot_step, pivot_bad;
  logic        norm_valid1;
  logic [2:0]  norm_ctx1;
  logic        norm_column1;
  logic [4:0]  lead1;
  logic [31:0] coarse1;
  logic [15:0] mantissa;

  assign pivot_step = dot_valid_w && dot_w.last && dot_w.post == POST_PIVOT;
  assign pivot_bad  = accumulator[29] || accumulator == '0 ||
                      (accumulator[29:16] == '0 && accumulator[15:0] < pivot_floor);

  always_ff @(posedge clk) begin
    if (rst)
      pivot <= 1'b0;
    else
      pivot <= pivot_step && pivot_bad;
    pivot_ctx <= dot_ctx_w;

    norm_valid1  <= pivot_step && !rst;
    norm_ctx1    <= dot_ctx_w;
    norm_column1 <= dot_w.column;
    lead1        <= '0;
    for (int b = 0; b < 28; b++)
      if (accumulator[b])
        lead1 <= 5'(b);
    if (|accumulator[27:24])
      coarse1 <= {4'd0, accumulator[27:0]};
    else if (|accumulator[23:16])
      coarse1 <= {accumulator[23:0], 8'd0};
    else if (|accumulator[15:8])
      coarse1 <= {accumulator[15:0], 16'd0};
    else
      coarse1 <= {accumulator[7:0], 24'd0};
  end

  assign mantissa = 16'((coarse1 << (3'd7 - lead1[2:0])) >> 15);

  always_ff @(posedge clk)
    if (norm_valid1)
      norm_file[{norm_ctx1, norm_column1}] <= {mantissa, lead1};

  // Reciprocal and scale multiplier: epsilon = rnd(2^33 - m x0, 8),
  // X = x0 + rnd(x0 epsilon, 25), and L and z rounded by the pivot exponent,
  // each in two stages after the product. The seed table follows the norm
  // file, which keeps only the mantissa below its leading one.
  /* verilator lint_off UNUSEDSIGNAL */
  scale_op_t  scale_r, scale_m, scale_x1, scale_x2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] scale_ctx_r, scale_ctx_m, scale_ctx_x1, scale_ctx_x2;
  logic       scale_valid_r, scale_valid_m, scale_valid_x1, scale_valid_x2;

  always_ff @(posedge clk) begin
    if (rst)
      {scale_valid_r, scale_valid_m, scale_valid_x1, scale_valid_x2} <= '0;
    else
      {scale_valid_r, scale_valid_m, scale_valid_x1, scale_valid_x2} <=
          {scale_valid_i, scale_valid_r, scale_valid_m, scale_valid_x1};
    {scale_r, scale_m, scale_x1, scale_x2} <= {scale_op(scale_index(scale_time_i)), scale_r, scale_m, scale_x1};
    {scale_ctx_r, scale_ctx_m, scale_ctx_x1, scale_ctx_x2} <= {scale_ctx_i, scale_ctx_r, scale_ctx_m, scale_ctx_x1};
  end

  logic signed [17:0] recip_read, b_read, scale_a, scale_b;
  logic [15:0]        mantissa_read;
  logic [16:0]        x0_read;
  logic [4:0]         exponent_read;
  logic signed [35:0] scale_product;

  assign {mantissa_read, exponent_read} = norm_file[{scale_ctx_r, scale_r.column}];
  assign x0_read    = recip_seed(mantissa_read[15:9]);
  assign recip_read = recip_file[{scale_ctx_r, scale_r.column}];
  assign b_read     = scale_r.b_column0 ? column0_scale[five(scale_ctx_r, scale_r.b_slot)]
                                        : pending_file[{scale_ctx_r, scale_r.b_slot[1:0]}];

  always_comb begin
    scale_a = scale_r.kind == KIND_EPS ? {2'b01, mantissa_read} : recip_read;
    scale_b = scale_r.kind[1] ? b_read : $signed({1'b0, x0_read});
  end

  lean_mult scale_mult (.clk, .a(scale_a), .b(scale_b), .p(scale_product));

  // n = s + 1 for a shift by s: e + 1 for L and e for z
  logic [4:0]  shift_m, shift_x1;
  logic [16:0] x0_m, x0_x1;

  always_ff @(posedge clk) begin
    shift_m  <= scale_r.kind == KIND_L ? exponent_read + 5'd1 : exponent_read;
    x0_m     <= x0_read;
    shift_x1 <= shift_m;
    x0_x1    <= x0_m;
  end

  // Epsilon and X
  logic signed [27:0] recip_sum;
  logic signed [17:0] recip_result;

  // rnd(2^33 - P, 8) = 2^25 - (P >> 8) - 1 when P[7:0] > 128, so the sum
  // takes the inverse of P >> 8 and a carry when P[7:0] <= 128
  always_ff @(posedge clk)
    if (scale_x1.kind == KIND_EPS)
      recip_sum <= 28'sh200_0000 + ~28'(scale_product >>> 8) + 28'(!(scale_product[7] && |scale_product[6:0]));
    else
      recip_sum <= 28'({1'b0, x0_x1}) + 28'(scale_product >>> 25) + 28'(scale_product[24]);

  assign recip_result = &recip_sum[27:17] || ~|recip_sum[27:17] ? recip_sum[17:0]
                                                                : recip_sum[27] ? MIN18 : MAX18;

  always_ff @(posedge clk)
    if (scale_valid_x2 && !scale_x2.kind[1])
      recip_file[{scale_ctx_x2, scale_x2.column}] <= recip_result;

  // L and z: w = 4P >>> n, rnd = (w >>> 1) + w[0], in range when the bits
  // of w above the result all equal its sign. The shift is by whole bytes,
  // keeping only the bits that can reach the result and a flag for the ones
  // above, then by the rest.
  logic signed [37:0] widened;
  logic signed [25:0] by_bytes, shifted;
  logic               high_ok;
  logic               in_range_x2, sign_x2, carry_x2;
  logic signed [17:0] term_x2, scale_result;

  assign widened = {scale_product, 2'b00};

  always_comb begin
    case (shift_x1[4:3])
      2'd0: begin
        by_bytes = widened[25:0];
        high_ok  = &widened[37:25] || ~|widened[37:25];
      end
      2'd1: begin
        by_bytes = widened[33:8];
        high_ok  = &widened[37:33] || ~|widened[37:33];
      end
      2'd2: begin
        by_bytes = 26'($signed(widened[37:16]));
        high_ok  = 1'b1;
      end
      default: begin
        by_bytes = 26'($signed(widened[37:24]));
        high_ok  = 1'b1;
      end
    endcase
    shifted = by_bytes >>> shift_x1[2:0];
  end

  always_ff @(posedge clk) begin
    in_range_x2 <= high_ok && (&shifted[25:18] || ~|shifted[25:18]);
    sign_x2     <= widened[37];
    term_x2     <= shifted[18:1];
    carry_x2    <= shifted[0];
  end

  always_comb
    if (!in_range_x2)
      scale_result = sign_x2 ? MIN18 : MAX18;
    else if (term_x2 == MAX18)
      scale_result = MAX18;
    else
      scale_result = term_x2 + 18'(carry_x2);

  always_ff @(posedge clk)
    if (scale_valid_x2 && scale_x2.kind[1])
      case (scale_x2.to)
        2'd0:    p0_file[five(scale_ctx_x2, scale_x2.slot)] <= scale_result;
        2'd1:    p1_file[five(scale_ctx_x2, scale_x2.slot)] <= scale_result;
        2'd2:    z_file[five(scale_ctx_x2, scale_x2.slot)] <= scale_result;
        default: begin
          z_file[five(scale_ctx_x2, scale_x2.slot)] <= scale_result;
          q2_file[scale_ctx_x2] <= scale_result;
        end
      endcase

endmodule
