// Layer unit: every per-hit and per-layer product of the fit
//
// Items enter one a cycle and pass a fixed pipeline whose dataflow is chosen
// by the item type: seed terms, hit prediction and choice, accumulation of
// the normal equations, fit residuals with the worst hit, the swap search,
// hit identifiers and the record fields. Collectors at the end of the
// pipeline turn a phase of items into per-context results. A value named x_k
// belongs to the item whose tag is in tag[k].
module lean_layer import lean_tables_pkg::*; #(
  parameter int NCTX = 6
) (
  input  logic        clk,
  input  logic        rst,

  // item stream
  input  logic        in_valid,
  input  logic [2:0]  in_ctx,
  input  logic [2:0]  in_type,
  input  logic [3:0]  in_index,     // hit slot, or layer
  input  logic        in_keep,
  input  logic        in_first,
  input  logic        in_last,

  input  logic [15:0] chi2_cut,

  // seed and table stores
  input  logic        seed1_we,
  input  logic [2:0]  store_ctx,
  input  logic [35:0] store_data0,
  input  logic [17:0] store_data1,
  input  logic        k_we,
  input  logic [2:0]  k_ctx,
  input  logic [17:0] k_data,

  // hit words, read one cycle after the address. Pair 6 of a context holds
  // beat 0 of its candidate, with x0 and tx in the odd word.
  output logic [5:0]  hit_addr,
  input  logic [35:0] hit_even_data,
  input  logic [35:0] hit_odd_data,

  // swapped-in slot of a layer
  input  logic        swap_we,
  input  logic [2:0]  swap_ctx,
  input  logic [3:0]  swap_layer,
  input  logic [3:0]  swap_slot,
  output logic        swap_busy,

  // corrections from the solve unit, weights from the leverage unit
  input  logic        delta_we,
  input  logic [2:0]  delta_ctx,
  input  logic [2:0]  delta_index,
  input  logic [17:0] delta_data,
  input  logic        weight_we,
  input  logic [6:0]  weight_addr,
  input  logic [16:0] weight_data,

  // normal equations to the solve unit
  output logic        base_we,
  output logic [6:0]  base_addr,      // {ctx, entry pair}
  output logic [45:0] base_data,      // {odd entry, even entry}
  output logic        col0_we,
  output logic [5:0]  col0_addr,      // {ctx, entry}
  output logic [17:0] col0_data,

  // phase results
  output logic        pred_done,
  output logic [2:0]  pred_ctx,
  output logic [11:0] pred_layers,
  output logic        pred_multi,

  output logic        acc_done,
  output logic [2:0]  acc_ctx,

  output logic        post_done,
  output logic [2:0]  post_ctx,
  output logic        post_outlier,
  output logic        post_swap,
  output logic [3:0]  post_slot,
  output logic [3:0]  post_layer,
  output logic [11:0] post_chi2,

  output logic        id_valid,
  output logic [3:0]  id_layer,
  output logic [13:0] id_value,

  output logic        out_done,       // record fields held until the next OUT item
  output logic [19:0] out_a,
  output logic [19:0] out_b,
  output logic [17:0] out_c,
  output logic [15:0] out_y0,
  output logic [15:0] out_ty
);

  localparam logic [2:0] T_SEED = 3'd0, T_PRED = 3'd1, T_ACC = 3'd2, T_RES = 3'd3, T_POST = 3'd4, T_OUT = 3'd5,
                         T_ID = 3'd6;

  localparam logic signed [17:0] SEC1 = 18'sd128172;
  localparam logic signed [17:0] TAN  = 18'sd91739;
  localparam logic signed [17:0] COT  = 18'sd93635;

  typedef struct packed {
    logic       valid;
    logic [2:0] ctx;
    logic [2:0] kind;
    logic [3:0] index;
    logic       keep;
    logic       first;
    logic       last;
  } tag_t;

  localparam int LAST_STAGE = 13;
  tag_t tag [0:LAST_STAGE];
  // Icarus cannot select a member of an array element, so every stage's tag
  // also has a name of its own.
  tag_t tag0, tag1, tag2, tag3, tag4, tag5, tag6, tag7, tag8, tag9, tag10, tag11, tag12, tag13;

  assign {tag0, tag1, tag2, tag3, tag4, tag5, tag6, tag7, tag8, tag9, tag10, tag11, tag12, tag13} =
    {tag[0], tag[1], tag[2], tag[3], tag[4], tag[5], tag[6], tag[7], tag[8], tag[9], tag[10], tag[11], tag[12], tag[13]};

  always_ff @(posedge clk) begin
    tag[0] <= '{in_valid, in_ctx, in_type, in_index, in_keep, in_first, in_last};
    for (int s = 1; s <= LAST_STAGE; s++)
      tag[s] <= tag[s-1];
    if (rst)
      for (int s = 0; s <= LAST_STAGE; s++)
        tag[s] <= '0;
  end

  // In range when bits 27 to 17 all equal the sign, which needs no carry chain
  function automatic logic signed [17:0] sat18(input logic signed [27:0] v);
    if (&v[27:17] || ~|v[27:17])
      return v[17:0];
    return v[27] ? -18'sd131072 : 18'sd131071;
  endfunction

  // Per-context stores
  (* ram_style = "distributed" *) logic [53:0] seed1_mem  [0:NCTX-1];
  (* ram_style = "distributed" *) logic [17:0] k_mem      [0:NCTX-1];
  (* ram_style = "distributed" *) logic [16:0] weight_mem [0:NCTX*16-1];
  (* ram_style = "distributed" *) logic [17:0] slot_mem   [0:NCTX*16-1];   // r of a slot
  (* ram_style = "distributed" *) logic [17:0] h2_mem     [0:NCTX*16-1];
  (* ram_style = "distributed" *) logic [3:0]  chosen_mem [0:NCTX*16-1];   // kept slot of a layer

  always_ff @(posedge clk) begin
    if (seed1_we) seed1_mem[store_ctx] <= {store_data0, store_data1};
    if (k_we)     k_mem[k_ctx]         <= k_data;
    if (weight_we)
      weight_mem[weight_addr] <= weight_data;
  end

  // Corrections, one store for each index
  logic [17:0] delta_read [5];

  for (genvar i = 0; i < 5; i++) begin : index
    (* ram_style = "distributed" *) logic [17:0] delta_mem [0:NCTX-1];

    always_ff @(posedge clk)
      if (delta_we && delta_index == 3'(i))
        delta_mem[delta_ctx] <= delta_data;

    assign delta_read[i] = delta_mem[tag1.ctx];
  end

  // Stage 1: the slot of the item, its slot word and its hit word
  logic [3:0]         slot_0;
  logic signed [17:0] slot_r_1;
  logic [3:0]         slot_1;
  logic               odd_1;

  // The item's slot is resolved in its issue cycle so that the hit-word EBR
  // can use its output register and still deliver the word in stage 1.
  logic [3:0] slot_in;

  assign slot_in  = (in_type == T_ACC || in_type == T_RES || in_type == T_ID) ? chosen_mem[{in_ctx, in_index}] : in_index;
  assign hit_addr = {in_ctx, slot_in[3:1]};

  always_ff @(posedge clk)
    slot_0 <= slot_in;

  always_ff @(posedge clk) begin
    slot_r_1   <= slot_mem[{tag0.ctx, slot_0}];
    slot_1     <= slot_0;
    odd_1      <= slot_0[0];
  end

  logic [35:0] hit_1;
  assign hit_1 = odd_1 ? hit_odd_data : hit_even_data;

  // Hit identifiers for the result builder
  always_ff @(posedge clk) begin
    id_valid <= tag1.valid && tag1.kind == T_ID && !rst;
    id_layer <= tag1.index;
    id_value <= tag1.keep ? hit_1[31:18] : 14'd0;
  end

  // Stage 2: layer and measurement. The context and layer stores are read in
  // stage 1, just ahead of the first products, instead of at the issue.
  logic [3:0]         layer_2;
  logic signed [17:0] r_2, h2_2;
  logic signed [17:0] x0_2, tx_2, y0_2, ty_2, c_2, k_2;
  logic signed [17:0] da_2, db_2, dc_2, dy_2, dt_2;
  logic [3:0]         slot_2;

  // The SEED and OUT items read pair 6, and x0 and tx are held from the SEED
  // item for the PRED items that follow it.
  always_ff @(posedge clk) begin
    if (tag1.valid && (tag1.kind == T_SEED || tag1.kind == T_OUT))
      {x0_2, tx_2} <= hit_odd_data;
    {y0_2, ty_2, c_2} <= seed1_mem[tag1.ctx];
    k_2               <= k_mem[tag1.ctx];
    h2_2              <= h2_mem[{tag1.ctx, tag1.index}];
    {da_2, db_2, dc_2, dy_2, dt_2} <= {delta_read[0], delta_read[1], delta_read[2], delta_read[3], delta_read[4]};
  end

  always_ff @(posedge clk) begin
    if (tag1.kind == T_PRED || tag1.kind == T_POST)
      layer_2 <= hit_1[35:32];
    else
      layer_2 <= tag1.index;
    // A PRED item has no slot word yet, so r carries its hit position to the
    // second products instead.
    r_2    <= tag1.kind == T_PRED ? hit_1[17:0] : slot_r_1;
    slot_2 <= slot_1;
  end

  // Phase registers of the seed item and of the residual collector
  logic signed [19:0] ys0_phase;
  logic signed [17:0] tys_phase;
  logic signed [17:0] worst_t, worst_t5, worst_r;
  logic               worst_big;
  logic [16:0]        worst_w;
  logic [3:0]         worst_layer, worst_slot;
  logic [30:0]        chi2_sum;
  logic               chi2_over;

  // Stage 3: operands of the first three products, registered in the
  // multipliers
  layer_const_t       lc_2;
  logic signed [17:0] a1, b1, a2, b2, a3, b3;

  assign lc_2 = layer_const(layer_2);

  always_comb begin
    case (tag2.kind)
      T_PRED:  begin a1 = tx_2; b1 = lc_2.dz; end
      T_ACC:   begin a1 = r_2;  b1 = lc_2.dz; end
      T_RES:   begin a1 = db_2; b1 = lc_2.dz; end
      T_SEED:  begin a1 = TAN;  b1 = y0_2;    end
      default: begin a1 = dy_2; b1 = COT;     end
    endcase
    case (tag2.kind)
      T_PRED:  begin a2 = lc_2.dz3; b2 = k_2;          end
      T_ACC:   begin a2 = lc_2.dz;  b2 = h2_2;         end
      T_RES:   begin a2 = lc_2.dz;  b2 = dt_2;         end
      T_SEED:  begin a2 = TAN;      b2 = ty_2;         end
      T_POST:  begin a2 = worst_t;  b2 = 18'(worst_w); end
      default: begin a2 = COT;      b2 = dt_2;         end
    endcase
    case (tag2.kind)
      T_PRED:  begin a3 = tys_phase; b3 = lc_2.dz; end
      T_ACC:   begin a3 = h2_2;      b3 = r_2;     end
      T_RES:   begin a3 = h2_2;      b3 = dc_2;    end
      default: begin a3 = worst_t5;  b3 = worst_t5; end
    endcase
  end

  // Values carried past the products. The layer constants that only the
  // sums use are looked up again in stage 4 instead of being carried.
  logic [3:0]         layer_3, layer_4, layer_5, layer_6, layer_7, layer_8, layer_9, layer_10, layer_11;
  logic signed [17:0] r_3, r_4, r_5, r_6, r_7, r_8, r_9, r_10, r_11, h2_3, h2_4, h2_5;
  logic signed [17:0] x0_3, x0_4, x0_5, y0_3, y0_4, ty_3, ty_4;
  logic signed [17:0] c_3, c_4, c_5, c_6, c_7, c_8;
  logic signed [17:0] da_3, da_4, da_5, dy_3, dy_4, dy_5;
  logic [16:0]        w_8, w_9, w_10, w_11;
  logic [3:0]         slot_3, slot_4, slot_5, slot_6, slot_7, slot_8, slot_9, slot_10, slot_11;
  layer_const_t       lc_4;
  logic [1:0]         s_5;
  logic signed [17:0] dz2_5, dz16_5, sdz16_5, sdz2_5;

  assign lc_4 = layer_const(layer_4);

  always_ff @(posedge clk) begin
    {layer_3, layer_4, layer_5, layer_6, layer_7, layer_8, layer_9, layer_10, layer_11} <=
      {layer_2, layer_3, layer_4, layer_5, layer_6, layer_7, layer_8, layer_9, layer_10};
    {slot_3, slot_4, slot_5, slot_6, slot_7, slot_8, slot_9, slot_10, slot_11} <=
      {slot_2, slot_3, slot_4, slot_5, slot_6, slot_7, slot_8, slot_9, slot_10};
    {r_3, r_4, r_5, r_6, r_7, r_8, r_9, r_10, r_11} <= {r_2, r_3, r_4, r_5, r_6, r_7, r_8, r_9, r_10};
    {h2_3, h2_4, h2_5} <= {h2_2, h2_3, h2_4};
    {x0_3, x0_4, x0_5} <= {x0_2, x0_3, x0_4};
    {y0_3, y0_4} <= {y0_2, y0_3};
    {ty_3, ty_4} <= {ty_2, ty_3};
    {c_3, c_4, c_5, c_6, c_7, c_8} <= {c_2, c_3, c_4, c_5, c_6, c_7};
    {da_3, da_4, da_5} <= {da_2, da_3, da_4};
    {dy_3, dy_4, dy_5} <= {dy_2, dy_3, dy_4};
    {w_9, w_10, w_11} <= {w_8, w_9, w_10};
    {s_5, dz2_5, dz16_5, sdz16_5, sdz2_5} <= {lc_4.stereo, lc_4.dz2, lc_4.dz16, lc_4.sdz16, lc_4.sdz2};
  end

  // Stage 4: first products
  logic signed [35:0] p1, p2, p3;

  lean_mult mult1 (.clk, .a(a1), .b(b1), .p(p1));
  lean_mult mult2 (.clk, .a(a2), .b(b2), .p(p2));
  lean_mult mult3 (.clk, .a(a3), .b(b3), .p(p3));

  // Stage 5: rounding, rnd(P, n) = (P >>> n) + P[n-1]
  logic signed [23:0] q1;
  logic signed [21:0] q2;
  logic signed [20:0] q3;
  logic               half1, half2, half3;

  always_comb begin
    case (tag4.kind)
      T_PRED:  begin q1 = 24'(p1 >>> 12); half1 = p1[11]; end
      T_SEED:  begin q1 = 24'(p1 >>> 15); half1 = p1[14]; end
      default: begin q1 = 24'(p1 >>> 17); half1 = p1[16]; end
    endcase
    if (tag4.kind == T_POST) begin
      q2    = 22'(p2 >>> 14);
      half2 = p2[13];
    end else begin
      q2    = 22'(p2 >>> 17);
      half2 = p2[16];
    end
    case (tag4.kind)
      T_PRED:  begin q3 = 21'(p3 >>> 15); half3 = p3[14]; end
      default: begin q3 = 21'(p3 >>> 16); half3 = p3[15]; end
    endcase
  end

  logic signed [23:0] rnd1_5;
  logic signed [21:0] rnd2_5;
  logic signed [20:0] rnd3_5;
  logic signed [19:0] y0_high_5, ty_high_5;
  logic               outlier_5;

  always_ff @(posedge clk) begin
    rnd1_5 <= q1 + {23'd0, half1};
    rnd2_5 <= q2 + {21'd0, half2};
    rnd3_5 <= q3 + {20'd0, half3};
    y0_high_5 <= 20'(y0_4) + 20'(p1 >>> 18);
    ty_high_5 <= 20'(ty_4) + 20'(p2 >>> 18);
    outlier_5 <= worst_big || p3[32] || p3[31:16] > chi2_cut || (p3[31:16] == chi2_cut && |p3[15:0]);
  end

  always_ff @(posedge clk)
    if (tag5.valid && tag5.kind == T_SEED) begin
      ys0_phase <= 20'(rnd1_5);
      tys_phase <= 18'(rnd2_5);
    end

  // Stage 5 to 8: sums before the second products, two adders a stage. The
  // hit position is taken off the prediction in stage 8, so the measurement
  // is only the stereo term formed by the second products.
  logic signed [1:0]  s5, s6;
  logic               stereo5, minus5, minus6;
  logic signed [24:0] pa_6, py_6, predict_7;
  logic signed [17:0] h2_6, h2_7, h2_8;
  logic signed [25:0] ua_6, ub_6, uab_7, rho_sum;
  logic signed [19:0] ry_6;
  logic signed [20:0] sry_7;
  logic signed [17:0] rho_8;
  logic signed [25:0] predict_8;

  assign s5      = $signed(s_5);
  assign stereo5 = s_5 != 2'd0;
  assign minus5  = s_5 == 2'd3;

  always_ff @(posedge clk) begin
    pa_6 <= 25'($signed({x0_5, 5'd0})) + 25'(rnd1_5);
    py_6 <= 25'(ys0_phase) + 25'(rnd3_5);
    h2_6 <= tag5.kind == T_PRED ? dz2_5 + 18'(rnd2_5) : h2_5;
    ua_6 <= 26'(r_5) - 26'(da_5);
    ub_6 <= 26'(rnd1_5) + 26'(rnd3_5);
    ry_6 <= 20'(dy_5) + 20'(rnd2_5);
    {s6, minus6} <= {s5, minus5};
  end

  always_ff @(posedge clk) begin
    predict_7 <= pa_6 + (s6 != 2'sd0 ? (py_6 ^ {25{minus6}}) : 25'sd0) + 25'(s6 != 2'sd0 && minus6);
    h2_7      <= h2_6;
    uab_7     <= ua_6 - ub_6;
    sry_7     <= s6 == 2'sd0 ? 21'sd0 : (minus6 ? -21'(ry_6) : 21'(ry_6));
  end

  assign rho_sum = uab_7 - 26'(sry_7);

  always_ff @(posedge clk) begin
    rho_8     <= sat18(28'(rho_sum));
    predict_8 <= 26'(predict_7) - 26'($signed({r_7, 5'd0}));
    h2_8      <= h2_7;
  end

  always_ff @(posedge clk)
    if (tag6.valid && tag6.kind == T_PRED && tag6.keep && layer_6 < 4'd12)
      h2_mem[{tag6.ctx, layer_6}] <= h2_6;

  // Accumulation of the normal equations at stage 5. The layer's keep bit
  // and stereo type act as clock enables, v layers enter the s-weighted sums
  // inverted with a carry, and the sums clear in the cycle their copy is
  // taken for the drain. A00, A30 and A33 are counts of kept, u and v layers.
  // Index: 0 A10, 1 A11, 2 A20, 3 A21, 4 A22, 5 A31 (= A40), 6 A41, 7 A32,
  // 8 A42, 9 A43, 10 A44, 11 g0 .. 15 g4. Entry 4 (A22) is summed from a
  // second product at stage 10 instead, see a22_sum.
  logic signed [22:0] acc [16];
  logic [3:0]         count_all, count_u, count_v;
  logic               acc_item, acc_stereo, acc_clear;

  assign acc_item   = tag5.valid && tag5.kind == T_ACC && tag5.keep;
  assign acc_stereo = acc_item && stereo5;

  function automatic logic signed [22:0] signed_add(input logic signed [22:0] a, input logic signed [22:0] v,
                                                    input logic minus);
    return a + (v ^ {23{minus}}) + 23'(minus);
  endfunction

  always_ff @(posedge clk) begin
    if (acc_item) begin
      acc[0]  <= acc[0]  + 23'(dz16_5);
      acc[1]  <= acc[1]  + 23'(dz2_5);
      acc[2]  <= acc[2]  + 23'(h2_5);
      acc[3]  <= acc[3]  + 23'(rnd2_5);
      acc[5]  <= acc[5]  + 23'(sdz16_5);
      acc[6]  <= acc[6]  + 23'(sdz2_5);
      acc[11] <= acc[11] + 23'(r_5);
      acc[12] <= acc[12] + 23'(rnd1_5);
      acc[13] <= acc[13] + 23'(rnd3_5);
      count_all <= count_all + 4'd1;
    end
    if (acc_stereo) begin
      acc[7]  <= signed_add(acc[7],  23'(h2_5),   minus5);
      acc[8]  <= signed_add(acc[8],  23'(rnd2_5), minus5);
      acc[9]  <= acc[9]  + 23'(dz16_5);
      acc[10] <= acc[10] + 23'(dz2_5);
      acc[14] <= signed_add(acc[14], 23'(r_5),    minus5);
      acc[15] <= signed_add(acc[15], 23'(rnd1_5), minus5);
      if (minus5)
        count_v <= count_v + 4'd1;
      else
        count_u <= count_u + 4'd1;
    end
    if (acc_clear || rst) begin
      for (int e = 0; e < 16; e++)
        acc[e] <= '0;
      {count_all, count_u, count_v} <= '0;
    end
  end

  // Drain two entries a cycle in the order the solve program reads them
  // (column by column, g_j after A_4j), so that the solve can start with the
  // drain. The first pair is taken from the sums themselves and the rest from
  // a copy made in the same cycle, which frees the sums for the next phase.
  // That phase opens with an empty item, so its first term always arrives
  // after the clear.
  logic       draining;
  logic [3:0] drain_count;
  logic [2:0] drain_ctx;
  logic signed [22:0] drain_even, drain_odd;
  logic signed [22:0] held [1:15];
  logic [3:0]         held_u, held_v;
  logic signed [22:0] count_a00, count_a30, count_a33;
  logic signed [22:0] a22_sum;
  logic               a22_clear;

  assign acc_clear = draining && drain_count == 4'd0;
  assign a22_clear = draining && drain_count == 4'd5;

  always_ff @(posedge clk)
    if (acc_clear) begin
      for (int e = 1; e < 16; e++)
        if (e != 4)
          held[e] <= acc[e];
      {held_u, held_v} <= {count_u, count_v};
    end

  assign count_a00 = {3'd0, count_all, 16'd0};
  assign count_a30 = {7'({3'd0, held_u} - {3'd0, held_v}), 16'd0};
  assign count_a33 = {3'd0, held_u + held_v, 16'd0};

  assign acc_ctx = drain_ctx;

  always_comb
    case (drain_count)
      4'd0:    {drain_even, drain_odd} = {count_a00, acc[0]};
      4'd1:    {drain_even, drain_odd} = {held[2],   count_a30};
      4'd2:    {drain_even, drain_odd} = {held[5],   held[11]};
      4'd3:    {drain_even, drain_odd} = {held[1],   held[3]};
      4'd4:    {drain_even, drain_odd} = {held[5],   held[6]};
      4'd5:    {drain_even, drain_odd} = {held[12],  a22_sum};
      4'd6:    {drain_even, drain_odd} = {held[7],   held[8]};
      4'd7:    {drain_even, drain_odd} = {held[13],  count_a33};
      4'd8:    {drain_even, drain_odd} = {held[9],   held[14]};
      default: {drain_even, drain_odd} = {held[10],  held[15]};
    endcase

  // Column 0 of the factor, u_i0 = sat(rnd(A_i0, 4)) and Y_0 = sat(rnd(g_0, 2)),
  // one entry a cycle with the first five pairs: the entry is picked in one
  // cycle and rounded in the next
  logic signed [22:0] col0_value;
  logic               col0_pick, col0_y;
  logic [4:0]         col0_at;
  logic signed [20:0] col0_round;

  always_ff @(posedge clk) begin
    case (drain_count)
      4'd0:    col0_value <= acc[0];
      4'd1:    col0_value <= held[2];
      4'd2:    col0_value <= count_a30;
      4'd3:    col0_value <= held[5];
      default: col0_value <= held[11];
    endcase
    col0_pick <= draining && drain_count < 4'd5 && !rst;
    col0_y    <= drain_count == 4'd4;
    col0_at   <= {drain_ctx, drain_count[1:0]};
  end

  logic signed [22:0] col0_sum;

  always_comb begin
    col0_sum   = col0_value + (col0_y ? 23'sd2 : 23'sd8);
    col0_round = col0_y ? 21'(col0_sum >>> 2) : 21'(col0_sum >>> 4);
  end

  always_ff @(posedge clk) begin
    if (rst)
      col0_we <= 1'b0;
    else
      col0_we <= col0_pick;
    col0_addr <= {col0_at[4:2], col0_y, col0_at[1:0]};
    if (&col0_round[20:17] || ~|col0_round[20:17])
      col0_data <= col0_round[17:0];
    else
      col0_data <= col0_round[20] ? -18'sd131072 : 18'sd131071;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      acc_done <= 1'b0;
      base_we  <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      base_we  <= draining;
      if (tag5.valid && tag5.kind == T_ACC && tag5.last) begin
        draining    <= 1'b1;
        drain_count <= '0;
        drain_ctx   <= tag5.ctx;
        acc_done    <= 1'b1;
      end else if (draining) begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'd9)
          draining <= 1'b0;
      end
    end
    base_addr <= {drain_ctx, drain_count};
    base_data <= {drain_odd, drain_even};
  end

  // Stage 8 to 10: second products, with the weight of the item's layer read
  // in stage 7. An x layer multiplies its hit position by zero, which leaves
  // it without a stereo term.
  always_ff @(posedge clk)
    w_8 <= weight_mem[{tag7.ctx, layer_7}];

  // The residual item squares 5 rho instead of rho, so that the sum is 25 S
  // and chi2 needs no scaling. Any |rho| of 2^14 or more saturates chi2.
  layer_const_t       lc_8;
  logic signed [17:0] a4, b4, a5, b5, rho5_8;
  logic               rho_small_8, rho_big_9, rho_big_10;
  logic signed [25:0] predict_9, predict_10;
  logic signed [35:0] p4, p5;

  assign lc_8        = layer_const(layer_8);
  assign rho_small_8 = &rho_8[17:14] || ~|rho_8[17:14];
  assign rho5_8      = rho_small_8 ? 18'({rho_8, 2'd0}) + rho_8 : '0;

  always_comb begin
    case (tag8.kind)
      T_PRED:  begin a4 = h2_8;  b4 = c_8;      end
      T_ACC:   begin a4 = h2_8;  b4 = h2_8;     end
      default: begin a4 = rho_8; b4 = 18'(w_8); end
    endcase
    if (tag8.kind == T_PRED) begin
      a5 = r_8;
      b5 = lc_8.stereo != 2'd0 ? SEC1 : 18'sd0;
    end else begin
      a5 = rho5_8;
      b5 = rho5_8;
    end
  end

  lean_mult mult4 (.clk, .a(a4), .b(b4), .p(p4));
  lean_mult mult5 (.clk, .a(a5), .b(b5), .p(p5));

  always_ff @(posedge clk) begin
    {predict_9, predict_10} <= {predict_8, predict_9};
    {rho_big_9, rho_big_10} <= {!rho_small_8, rho_big_9};
  end

  // Stage 11: prediction complete, studentized residual
  logic signed [25:0] predict_11;
  logic signed [15:0] measure_11;
  logic signed [17:0] t_11;
  logic [30:0]        rho_sq_11;
  logic               rho_big_11;

  always_ff @(posedge clk) begin
    predict_11 <= predict_10 + 26'((p4 >>> 11) + $signed({1'b0, p4[10]}));
    measure_11 <= 16'((p5 >>> 20) + $signed({1'b0, p5[19]}));
    t_11       <= sat18(28'((p4 >>> 14) + $signed({1'b0, p4[13]})));
    rho_sq_11  <= p5[30:0];
    rho_big_11 <= rho_big_10 || |p5[35:31];
  end

  // A22 takes its last term in drain cycle 4 and is drained and cleared in
  // cycle 5. The gap that opens every accumulation phase keeps the next
  // phase's first term away until cycle 6.
  always_ff @(posedge clk) begin
    if (tag10.valid && tag10.kind == T_ACC && tag10.keep)
      a22_sum <= a22_sum + 23'(p4 >>> 16) + 23'(p4[15]);
    if (a22_clear || rst)
      a22_sum <= '0;
  end

  // Residual collector at stage 12: worst |t| (lowest layer on a tie) and
  // the sum of 25 rho^2. Any sum of 2^31 or more saturates chi2, so the sum
  // keeps 31 bits and a flag for a term or a carry beyond them.
  logic signed [17:0] t_12, r_12c;
  logic [17:0]        t_mag_12;
  logic [30:0]        rho_sq_12;
  logic               rho_big_12;
  logic [16:0]        w_12;
  logic [3:0]         layer_12c, slot_12;
  logic [17:0]        worst_mag;
  logic               worst_any;
  logic               res_item, res_new, chi2_carry, t_small_12;

  always_ff @(posedge clk) begin
    t_12      <= t_11;
    t_mag_12  <= t_11[17] ? 18'(-t_11) : 18'(t_11);
    rho_sq_12 <= rho_sq_11;
    rho_big_12 <= rho_big_11;
    w_12      <= w_11;
    r_12c     <= r_11;
    layer_12c <= layer_11;
    slot_12   <= slot_11;
  end

  assign res_item   = tag12.valid && tag12.kind == T_RES;
  assign t_small_12 = &t_12[17:14] || ~|t_12[17:14];
  assign res_new  = tag12.keep && (tag12.first || !worst_any || t_mag_12 > worst_mag);

  always_ff @(posedge clk) begin
    if (res_item) begin
      {chi2_carry, chi2_sum} <= {1'b0, tag12.first ? 31'd0 : chi2_sum} + {1'b0, tag12.keep ? rho_sq_12 : 31'd0};
      chi2_over <= ((chi2_over || chi2_carry) && !tag12.first) || (tag12.keep && rho_big_12);
      worst_any <= (worst_any && !tag12.first) || tag12.keep;
    end
    if (res_item && res_new) begin
      worst_mag   <= t_mag_12;
      worst_t     <= t_12;
      worst_t5    <= t_small_12 ? 18'({t_12, 2'd0}) + t_12 : '0;
      worst_big   <= !t_small_12;
      worst_w     <= w_12;
      worst_r     <= r_12c;
      worst_layer <= layer_12c;
      worst_slot  <= slot_12;
    end
  end

  // Stages 12 and 13: seed residual and the hit choice
  logic signed [17:0] r_12;
  logic [3:0]         layer_12;

  always_ff @(posedge clk) begin
    r_12     <= sat18(28'(measure_11) - 28'(predict_11));
    layer_12 <= layer_11;
  end

  logic [17:0] r_mag_13;
  logic [3:0]  layer_13;
  logic        pred_item, pred_hit, pred_best;
  logic [17:0] best_mag [12];
  logic [11:0] seen;
  logic        multi;

  always_ff @(posedge clk) begin
    r_mag_13 <= r_12[17] ? 18'(-r_12) : 18'(r_12);
    layer_13 <= layer_12;
  end

  assign pred_item = tag12.valid && tag12.kind == T_PRED && tag12.keep;
  assign pred_hit  = tag13.valid && tag13.kind == T_PRED && tag13.keep && layer_13 < 4'd12;
  assign pred_best = pred_hit && (tag13.first || !seen[layer_13] || r_mag_13 < best_mag[layer_13]);

  always_ff @(posedge clk)
    if (pred_item)
      slot_mem[{tag12.ctx, tag12.index}] <= r_12;

  always_ff @(posedge clk) begin
    if (pred_best)
      best_mag[layer_13] <= r_mag_13;
    if (tag13.valid && tag13.kind == T_PRED) begin
      if (tag13.first)
        seen <= pred_hit ? 12'(1) << layer_13 : '0;
      else if (pred_hit)
        seen[layer_13] <= 1'b1;
      multi <= (tag13.first ? 1'b0 : multi) | (pred_hit && !tag13.first && seen[layer_13]);
    end
  end

  // Chosen-slot writes, from the hit choice or from a swap
  logic       best_write;
  logic [2:0] best_ctx;
  logic [3:0] best_layer, best_slot;
  logic       swap_pending;
  logic [2:0] pending_ctx;
  logic [3:0] pending_layer, pending_slot;

  always_ff @(posedge clk) begin
    best_write <= pred_best && !rst;
    best_ctx   <= tag13.ctx;
    best_layer <= layer_13;
    best_slot  <= tag13.index;
  end

  always_ff @(posedge clk) begin
    if (best_write)
      chosen_mem[{best_ctx, best_layer}] <= best_slot;
    else if (swap_pending)
      chosen_mem[{pending_ctx, pending_layer}] <= pending_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      swap_pending <= 1'b0;
    else if (swap_we)
      swap_pending <= 1'b1;
    else if (!best_write)
      swap_pending <= 1'b0;
    if (swap_we) begin
      pending_ctx   <= swap_ctx;
      pending_layer <= swap_layer;
      pending_slot  <= swap_slot;
    end
  end

  assign swap_busy = swap_pending || swap_we;

  always_ff @(posedge clk) begin
    if (rst)
      pred_done <= 1'b0;
    else
      pred_done <= tag13.valid && tag13.kind == T_PRED && tag13.last;
    pred_ctx <= tag13.ctx;
  end

  assign pred_layers = seen;
  assign pred_multi  = multi;

  // Swap search, stages 5 to 8, and the outlier test of stage 5. Any t^2
  // of 2^28 or more is an outlier at every cut. Below that |5t| fits the
  // multiplier, which forms 25 t^2 as (5t)^2.
  logic signed [20:0] e1_6, d_6, e_7;
  logic [20:0]        d_mag_7, e_mag_8, d_mag_8;
  logic               outlier_6, outlier_7, outlier_8;
  logic               candidate_6, candidate_7, candidate_8;
  logic [20:0]        nearest, near;
  logic [3:0]         pick;
  logic               picked, outlier, take;

  always_ff @(posedge clk) begin
    e1_6        <= 21'(r_5) - 21'(worst_r);
    d_6         <= 21'(rnd2_5);
    outlier_6   <= outlier_5;
    candidate_6 <= tag5.keep && layer_5 == worst_layer && tag5.index != worst_slot;
    e_7         <= e1_6 + d_6;
    d_mag_7     <= d_6[20] ? 21'(-d_6) : 21'(d_6);
    outlier_7   <= outlier_6;
    candidate_7 <= candidate_6;
    e_mag_8     <= e_7[20] ? 21'(-e_7) : 21'(e_7);
    d_mag_8     <= d_mag_7;
    outlier_8   <= outlier_7;
    candidate_8 <= candidate_7;
  end

  always_comb begin
    near = tag8.first ? d_mag_8 : nearest;
    take = candidate_8 && e_mag_8 < near;
  end

  always_ff @(posedge clk) begin
    if (rst)
      post_done <= 1'b0;
    else
      post_done <= tag8.valid && tag8.kind == T_POST && tag8.last;
    post_ctx <= tag8.ctx;
    if (tag8.valid && tag8.kind == T_POST) begin
      nearest <= take ? e_mag_8 : near;
      picked  <= take || (picked && !tag8.first);
      if (take)
        pick <= tag8.index;
      outlier <= outlier_8;
    end
  end

  // chi2 = rnd(25 S, 19), limited to 12 bits, formed in the background
  logic [12:0] chi2_round;
  logic        chi2_big;
  logic [11:0] chi2_code;

  always_ff @(posedge clk) begin
    chi2_round <= 13'(chi2_sum[30:19]) + 13'(chi2_sum[18]);
    chi2_big   <= chi2_over || chi2_carry;
    chi2_code  <= chi2_big || chi2_round[12] ? 12'd4095 : chi2_round[11:0];
  end

  assign post_outlier = outlier;
  assign post_swap    = picked;
  assign post_slot    = pick;
  assign post_layer   = worst_layer;
  assign post_chi2    = chi2_code;

  // Record fields of the OUT item. The fields without a product are formed
  // from the stage-2 reads and set in stage 4, so that tx, δb and δc are not
  // carried down the pipeline.
  logic signed [20:0] a_out_6, b_out_3;
  logic signed [18:0] c_out_3;
  logic signed [18:0] y0_out_6, ty_out_6;

  always_ff @(posedge clk) begin
    b_out_3 <= 21'($signed({tx_2, 2'd0})) + 21'(db_2 >>> 3) + 21'(db_2[2]);
    c_out_3 <= 19'(c_2) + 19'(dc_2 >>> 5) + 19'(dc_2[4]);
  end

  always_ff @(posedge clk)
    if (tag3.valid && tag3.kind == T_OUT) begin
      out_b <= b_out_3[20] == b_out_3[19] ? b_out_3[19:0] : {b_out_3[20], {19{!b_out_3[20]}}};
      out_c <= c_out_3[18] == c_out_3[17] ? c_out_3[17:0] : {c_out_3[18], {17{!c_out_3[18]}}};
    end

  // rnd(y0 2^18 + P, 20) is rounded from the high part y0 + P[35:18] formed
  // in stage 5, since the low 18 bits of the sum are those of P and carry
  // nothing. The same holds for ty.
  always_ff @(posedge clk) begin
    a_out_6  <= 21'($signed({x0_5, 2'd0})) + 21'(da_5 >>> 3) + 21'(da_5[2]);
    y0_out_6 <= 19'(y0_high_5 >>> 2) + 19'(y0_high_5[1]);
    ty_out_6 <= 19'(ty_high_5 >>> 2) + 19'(ty_high_5[1]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_done <= 1'b0;
    else
      out_done <= tag6.valid && tag6.kind == T_OUT;
    if (tag6.valid && tag6.kind == T_OUT) begin
      out_a  <= a_out_6[20] == a_out_6[19] ? a_out_6[19:0] : {a_out_6[20], {19{!a_out_6[20]}}};
      out_y0 <= &y0_out_6[18:15] || ~|y0_out_6[18:15] ? y0_out_6[15:0] : {y0_out_6[18], {15{!y0_out_6[18]}}};
      out_ty <= &ty_out_6[18:15] || ~|ty_out_6[18:15] ? ty_out_6[15:0] : {ty_out_6[18], {15{!ty_out_6[18]}}};
    end
  end

endmodule
