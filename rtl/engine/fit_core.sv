// Fit core: barrel of six contexts over one eight-multiplier pipeline
//
// Each context owns every sixth cycle. The instruction it issues runs through
// six stages (E1 to E6) and writes its results before the context's next
// instruction reads them, so no hazard logic is needed. Lanes 0 to 5 multiply
// in E3, and lanes 6 and 7 multiply in E5 on operands formed in E4 from the
// early products, which gives two dependent products per instruction.
module fit_core import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [2:0]  start_ctx,
  input  logic [17:0] k_value [6],

  output logic [5:0]  cand_addr,
  input  beat_t       cand_data,

  input  logic [15:0] chi2_cut,
  input  logic [15:0] pivot_floor,

  // result rows, written once per candidate
  output logic        res_we,
  output logic [2:0]  res_ctx,
  output logic [59:0] res_row0,          // {kind, flags, hits, kept}, w1
  output logic [71:0] res_row1,          // w2, w3
  output logic [47:0] res_slots,         // hit slot kept on each layer, layer 0 lowest

  output logic        done,
  output logic [2:0]  done_ctx
);

  localparam int N_CTX = 6;

  // Layer constants, dz' = n / 1024 with n from the layer's z
  function automatic logic signed [17:0] dz(input logic [3:0] layer);
    case (layer)
      4'd0:    dz = -18'sd103040;
      4'd1:    dz = -18'sd94080;
      4'd2:    dz = -18'sd85120;
      4'd3:    dz = -18'sd76160;
      4'd4:    dz = -18'sd13440;
      4'd5:    dz = -18'sd4480;
      4'd6:    dz = 18'sd4480;
      4'd7:    dz = 18'sd13440;
      4'd8:    dz = 18'sd76160;
      4'd9:    dz = 18'sd85120;
      4'd10:   dz = 18'sd94080;
      4'd11:   dz = 18'sd103040;
      default: dz = 18'sd0;
    endcase
  endfunction

  function automatic logic signed [17:0] dz2(input logic [3:0] layer);
    case (layer)
      4'd0, 4'd11: dz2 = 18'sd40502;
      4'd1, 4'd10: dz2 = 18'sd33764;
      4'd2, 4'd9:  dz2 = 18'sd27639;
      4'd3, 4'd8:  dz2 = 18'sd22127;
      4'd4, 4'd7:  dz2 = 18'sd689;
      4'd5, 4'd6:  dz2 = 18'sd77;
      default:     dz2 = 18'sd0;
    endcase
  endfunction

  function automatic logic signed [17:0] dz3(input logic [3:0] layer);
    case (layer)
      4'd0:    dz3 = -18'sd63679;
      4'd1:    dz3 = -18'sd48470;
      4'd2:    dz3 = -18'sd35898;
      4'd3:    dz3 = -18'sd25713;
      4'd4:    dz3 = -18'sd141;
      4'd5:    dz3 = -18'sd5;
      4'd6:    dz3 = 18'sd5;
      4'd7:    dz3 = 18'sd141;
      4'd8:    dz3 = 18'sd25713;
      4'd9:    dz3 = 18'sd35898;
      4'd10:   dz3 = 18'sd48470;
      4'd11:   dz3 = 18'sd63679;
      default: dz3 = 18'sd0;
    endcase
  endfunction

  localparam logic signed [17:0] SEC1 = 18'sd128172;
  localparam logic signed [17:0] TAN  = 18'sd91739;
  localparam logic signed [17:0] COT  = 18'sd93635;

  // Reciprocal seed table, 2^17 over the middle of each interval. It is kept
  // in logic because an EBR here would be the engine's third.
  (* rom_style = "logic" *) logic [17:0] seed_table [0:127];
  initial
    for (int i = 0; i < 128; i++)
      seed_table[i] = 18'((((64'd1 << 26) / (64'd257 + 64'(2 * i))) + 64'd1) >> 1);

  // 0 on x layers, +1 on u layers, -1 on v layers
  function automatic logic signed [1:0] stereo(input logic [1:0] position);
    case (position)
      2'd1:    stereo = 2'sd1;
      2'd2:    stereo = -2'sd1;
      default: stereo = 2'sd0;
    endcase
  endfunction

  // Saturation by the sign bits above the kept width
  function automatic logic signed [17:0] sat18(input logic signed [35:0] v);
    if (v[35:17] == '0 || v[35:17] == '1) sat18 = v[17:0];
    else                                   sat18 = v[35] ? -18'sd131072 : 18'sd131071;
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [23:0] v);
    if (v[23:19] == '0 || v[23:19] == '1) sat20 = v[19:0];
    else                                   sat20 = v[23] ? -20'sd524288 : 20'sd524287;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [19:0] v);
    if (v[19:15] == '0 || v[19:15] == '1) sat16 = v[15:0];
    else                                   sat16 = v[19] ? -16'sd32768 : 16'sd32767;
  endfunction

  // rnd(p, n) of a product or sum, n >= 1: round half up to n fewer fraction bits
  // The shift is a statement of its own so that it stays arithmetic.
  function automatic logic signed [35:0] rnd(input logic signed [35:0] p, input int n);
    logic signed [35:0] shifted;
    shifted = p >>> n;
    rnd = shifted + 36'(p[n - 1]);
  endfunction

  function automatic logic [17:0] magnitude(input logic signed [17:0] v);
    magnitude = v[17] ? 18'(-19'(v)) : 18'(v);
  endfunction

  function automatic logic [3:0] count_ones(input logic [11:0] mask);
    count_ones = '0;
    for (int l = 0; l < 12; l++) count_ones = count_ones + 4'(mask[l]);
  endfunction

  function automatic logic [4:0] leading_one(input logic [28:0] d);
    leading_one = '0;
    for (int b = 0; b < 29; b++)
      if (d[b]) leading_one = 5'(b);
  endfunction

  // Index of L and u entry (i, j), i > j
  function automatic int lu(input int i, input int j);
    lu = i * (i - 1) / 2 + j;
  endfunction

  // Instructions
  typedef enum logic [4:0] {
    OP_START, OP_HEAD, OP_SEEDY, OP_SLOT, OP_ACC, OP_R1, OP_R2, OP_LS, OP_B21, OP_B0,
    OP_RESID, OP_DEC, OP_APPLY, OP_CHI, OP_EXIT_FEW, OP_EXIT_PIVOT, OP_DONE
  } op_t;

  localparam logic [1:0] COND_NONE = 2'd0, COND_LOOP = 2'd1, COND_FEW = 2'd2, COND_PIVOT = 2'd3;

  // Accumulators in distributed RAM. A00, A30 and A33 follow from the mask.
  localparam int F_A10 = 0, F_A20 = 1, F_A40 = 2, F_A11 = 3, F_A21 = 4, F_A41 = 5, F_A22 = 6,
                 F_A32 = 7, F_A42 = 8, F_A43 = 9, F_A44 = 10, F_G0 = 11, F_G1 = 12, F_G2 = 13,
                 F_G3 = 14, F_G4 = 15;
  localparam int N_ACC = 16;

  // ---------------------------------------------------------------------------
  // Context sequencer

  logic [2:0] slot;
  logic [N_CTX-1:0] active;
  op_t        ctx_op  [N_CTX];
  logic [3:0] ctx_idx [N_CTX];
  logic [1:0] cond    [N_CTX];

  op_t        next_op;
  logic [3:0] next_idx;

  always_comb begin
    op_t        op;
    logic [3:0] idx;
    op       = ctx_op[slot];
    idx      = ctx_idx[slot];
    next_op  = OP_DONE;
    next_idx = '0;
    case (op)
      OP_START: next_op = OP_HEAD;
      OP_HEAD:  next_op = OP_SEEDY;
      OP_SEEDY: next_op = OP_SLOT;
      OP_SLOT:  begin
        next_op  = OP_SLOT;
        next_idx = idx + 4'd1;
        if (idx == 4'd11) begin
          next_op  = OP_ACC;
          next_idx = 4'd0;
        end
      end
      OP_ACC: begin
        if (cond[slot] == COND_FEW) next_op = OP_EXIT_FEW;
        else begin
          next_op  = OP_ACC;
          next_idx = idx + 4'd1;
          if (idx == 4'd11) begin
            next_op  = OP_R1;
            next_idx = 4'd0;
          end
        end
      end
      OP_R1: begin
        next_op  = OP_R2;
        next_idx = idx;
        if (cond[slot] == COND_PIVOT) next_op = OP_EXIT_PIVOT;
      end
      OP_R2: begin
        next_op  = OP_LS;
        next_idx = idx;
      end
      OP_LS: begin
        next_op  = OP_R1;
        next_idx = idx + 4'd1;
        if (idx == 4'd4) begin
          next_op  = OP_B21;
          next_idx = 4'd0;
        end
      end
      OP_B21:  next_op = OP_B0;
      OP_B0:   next_op = OP_RESID;
      OP_RESID: begin
        next_op  = OP_RESID;
        next_idx = idx + 4'd1;
        if (idx == 4'd5) begin
          next_op  = OP_DEC;
          next_idx = 4'd0;
        end
      end
      OP_DEC:
        if (cond[slot] == COND_LOOP) next_op = OP_APPLY;
        else                         next_op = OP_CHI;
      OP_APPLY:
        if (cond[slot] == COND_FEW) next_op = OP_EXIT_FEW;
        else                        next_op = OP_R1;
      OP_CHI:
        if (idx != 4'd5) begin
          next_op  = OP_CHI;
          next_idx = idx + 4'd1;
        end
      default: next_op = OP_DONE;
    endcase
  end

  // Stage registers
  logic       v1, v2, v3, v4, v5, v6;
  logic [2:0] c1, c2, c3, c4, c5, c6;
  op_t        o1, o2, o3, o4, o5, o6;
  logic [3:0] i1, i2, i3, i4, i5, i6;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot   <= '0;
      active <= '0;
      v1 <= 1'b0; v2 <= 1'b0; v3 <= 1'b0; v4 <= 1'b0; v5 <= 1'b0; v6 <= 1'b0;
    end else begin
      slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;

      v1 <= active[slot] && next_op != OP_DONE;
      if (active[slot]) begin
        ctx_op[slot]  <= next_op;
        ctx_idx[slot] <= next_idx;
        if (next_op == OP_DONE)
          active[slot] <= 1'b0;
      end
      if (start) begin
        active[start_ctx] <= 1'b1;
        ctx_op[start_ctx] <= OP_START;
      end

      v2 <= v1; v3 <= v2; v4 <= v3; v5 <= v4; v6 <= v5;
    end
    c1 <= slot;    o1 <= next_op; i1 <= next_idx;
    c2 <= c1;      o2 <= o1;      i2 <= i1;
    c3 <= c2;      o3 <= o2;      i3 <= i2;
    c4 <= c3;      o4 <= o3;      i4 <= i3;
    c5 <= c4;      o5 <= o4;      i5 <= i4;
    c6 <= c5;      o6 <= o5;      i6 <= i5;
  end

  // ---------------------------------------------------------------------------
  // Riding state: travels with its context from stage to stage, updated in E6

  typedef struct packed {
    logic [11:0] mask;
    logic [11:0] dropped;
    logic [1:0]  pass;
    logic [3:0]  hits;
    logic [11:0] swapped;
    logic [37:0] chi2_sum;
    logic [17:0] worst_abs;             // |t| of the worst hit of the pass
    logic [17:0] worst_t;
    logic [17:0] worst_w;
    logic [3:0]  worst_layer;
    logic        worst_any;
    logic        swap;                  // the worst layer takes another hit
    logic [3:0]  swap_slot;
    logic [17:0] swap_r;
    logic        chi2_flag;             // the last pass still had an outlier
  } ride_t;

  // ride_k belongs to the context in stage E(k+1)
  ride_t ride_0, ride_1, ride_2, ride_3, ride_4, ride_5, ride_next;

  // ---------------------------------------------------------------------------
  // Storage

  // Per-layer {h2, r}, the same rows in both EBRs so two layers can be read.
  // Row 16 of EBR 0 holds the next pivot, row 17 of EBR 1 holds {e, m or X}.
  localparam logic [5:0] ROW_PIVOT = 6'd16, ROW_RECIP = 6'd17;
  localparam logic [1:0] ROWS_RHO = 2'd2;       // rows 32 to 43 hold the fit residual of each layer

  (* no_rw_check *) logic [35:0] ebr0 [0:511];
  (* no_rw_check *) logic [35:0] ebr1 [0:511];
  logic [8:0]  ebr0_raddr, ebr1_raddr, ebr0_waddr, ebr1_waddr;
  logic [35:0] ebr0_q, ebr1_q, ebr0_wdata, ebr1_wdata;
  logic        ebr0_we, ebr1_we;

  always_ff @(posedge clk) begin
    if (ebr0_we) ebr0[ebr0_waddr] <= ebr0_wdata;
    ebr0_q <= ebr0[ebr0_raddr];
  end

  always_ff @(posedge clk) begin
    if (ebr1_we) ebr1[ebr1_waddr] <= ebr1_wdata;
    ebr1_q <= ebr1[ebr1_raddr];
  end

  // Fields read in E2 and written in E6
  logic [11:0] valid_r;
  logic        valid_we;
  logic [11:0] valid_w;
  fit_field #(.W(12)) valid_ram (.clk, .we(valid_we), .waddr(c6), .wdata(valid_w), .raddr(c2), .rdata(valid_r));

  logic signed [17:0] l_r [10], u_r [10], l_w [10], u_w [10];
  logic [9:0] l_we, u_we;
  logic signed [17:0] y_r [5], z_r [5], y_w [5], z_w [5];
  logic [4:0] y_we, z_we;

  for (genvar f = 0; f < 10; f++) begin : g_lu
    fit_field #(.W(18)) l_ram (.clk, .we(l_we[f]), .waddr(c6), .wdata(l_w[f]), .raddr(c2), .rdata(l_r[f]));
    fit_field #(.W(18)) u_ram (.clk, .we(u_we[f]), .waddr(c6), .wdata(u_w[f]), .raddr(c2), .rdata(u_r[f]));
  end

  for (genvar f = 0; f < 5; f++) begin : g_yz
    fit_field #(.W(18)) y_ram (.clk, .we(y_we[f]), .waddr(c6), .wdata(y_w[f]), .raddr(c2), .rdata(y_r[f]));
    fit_field #(.W(18)) z_ram (.clk, .we(z_we[f]), .waddr(c6), .wdata(z_w[f]), .raddr(c2), .rdata(z_r[f]));
  end

  logic signed [17:0] x0_r, tx_r, c_r, tys_r, x0_w, tx_w, c_w, tys_w;
  logic signed [19:0] ys0_r, ys0_w;
  logic seed_we, seedy_we;
  fit_field #(.W(18)) x0_ram  (.clk, .we(seed_we),  .waddr(c6), .wdata(x0_w),  .raddr(c2), .rdata(x0_r));
  fit_field #(.W(18)) tx_ram  (.clk, .we(seed_we),  .waddr(c6), .wdata(tx_w),  .raddr(c2), .rdata(tx_r));
  fit_field #(.W(18)) c_ram   (.clk, .we(seedy_we), .waddr(c6), .wdata(c_w),   .raddr(c2), .rdata(c_r));
  fit_field #(.W(18)) tys_ram (.clk, .we(seedy_we), .waddr(c6), .wdata(tys_w), .raddr(c2), .rdata(tys_r));
  fit_field #(.W(20)) ys0_ram (.clk, .we(seedy_we), .waddr(c6), .wdata(ys0_w), .raddr(c2), .rdata(ys0_r));

  // Kept slot of each layer, written in E6 and read in E5
  logic [3:0]  slot_r [12], slot6 [12];
  logic [11:0] slot_we;
  logic [3:0]  slot_w;
  for (genvar l = 0; l < 12; l++) begin : g_slot
    fit_field #(.W(4)) slot_ram (.clk, .we(slot_we[l]), .waddr(c6), .wdata(slot_w), .raddr(c5), .rdata(slot_r[l]));
  end

  // Seed residual of every hit slot with its layer, for the swap; written in
  // E6 by SLOT and read in E5 by DEC
  logic [22:0] hit_r [12];
  logic [11:0] hit_we;
  logic [22:0] hit_w;
  for (genvar n = 0; n < 12; n++) begin : g_hit
    fit_field #(.W(23)) hit_ram (.clk, .we(hit_we[n]), .waddr(c6), .wdata(hit_w), .raddr(c5), .rdata(hit_r[n]));
  end

  // Accumulators, read, updated and written back in E5
  logic signed [22:0] acc_r [N_ACC], acc_w [N_ACC];
  logic               acc_we;
  for (genvar f = 0; f < N_ACC; f++) begin : g_acc
    fit_field #(.W(23)) acc_ram (.clk, .we(acc_we), .waddr(c5), .wdata(acc_w[f]), .raddr(c5), .rdata(acc_r[f]));
  end

  // ---------------------------------------------------------------------------
  // E1: candidate row and EBR addresses

  beat_t      cand2;
  logic [3:0] slot_layer;

  always_comb begin
    case (o1)
      OP_HEAD:         cand_addr = {c1, 3'd0};
      OP_SEEDY, OP_CHI: cand_addr = {c1, 3'd1};
      OP_SLOT:         cand_addr = {c1, 3'(3'd2 + i1[3:1])};
      default:         cand_addr = {c1, 3'd0};
    endcase
  end

  assign slot_layer = i1[0] ? cand_data[35:32] : cand_data[71:68];

  always_comb begin
    ebr0_raddr = {c1, 2'd0, i1};
    ebr1_raddr = {c1, 2'd0, i1};
    case (o1)
      OP_SLOT:  ebr0_raddr = {c1, 2'd0, slot_layer};
      OP_R1:    ebr0_raddr = {c1, ROW_PIVOT};
      OP_R2:    ebr1_raddr = {c1, ROW_RECIP};
      OP_LS: begin
        ebr0_raddr = {c1, ROW_PIVOT};
        ebr1_raddr = {c1, ROW_RECIP};
      end
      OP_RESID: begin
        ebr0_raddr = {c1, 2'd0, i1[2:0], 1'b0};
        ebr1_raddr = {c1, 2'd0, i1[2:0], 1'b1};
      end
      OP_DEC, OP_APPLY: ebr0_raddr = {c1, 2'd0, ride_0.worst_layer};
      OP_CHI: begin
        ebr0_raddr = {c1, ROWS_RHO, i1[2:0], 1'b0};
        ebr1_raddr = {c1, ROWS_RHO, i1[2:0], 1'b1};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    cand2 <= cand_data;

  // ---------------------------------------------------------------------------
  // E2: operands

  localparam int N_AUX = 5;

  logic signed [17:0] ea [6], eb [6];       // early lane operands, valid in E3
  logic [4:0]  shift3 [6], shift4 [6];      // rounding shift of each early product
  logic signed [35:0] ep [6];               // early products, valid in E4
  logic signed [17:0] la [2], lb [2];       // late lane operands, valid in E5
  logic signed [35:0] lp [2];               // late products, valid in E6

  // Values carried along with the instruction, named by the stage that uses them
  logic signed [39:0] aux3 [N_AUX], aux4 [N_AUX], aux5 [N_AUX], aux6 [N_AUX];
  logic [3:0]  layer3, layer4, layer5, layer6;
  logic [11:0] bits3, bits4, bits5, bits6;
  logic        flag3, flag4, flag5, flag6;

  logic signed [17:0] ea_n [6], eb_n [6];
  logic [4:0]  shift_n [6];
  logic signed [39:0] aux_n [N_AUX];
  logic [3:0]  layer_n;
  logic [11:0] bits_n;
  logic        flag_n;

  logic signed [28:0] pivot;
  logic [4:0]  recip_e;
  logic [16:0] recip_m;
  logic [17:0] recip_x0;
  logic [3:0]  slots2;

  // The first pivot A00 follows from the kept mask; later ones come from LS
  assign pivot    = (i2 == 4'd0) ? 29'({count_ones(ride_1.mask), 16'd0}) : ebr0_q[28:0];
  assign recip_e  = ebr1_q[22:18];
  assign recip_m  = ebr1_q[16:0];
  assign recip_x0 = seed_table[recip_m[15:9]];
  assign slots2   = (ride_1.hits > 4'd12) ? 4'd12 : ride_1.hits;

  // Leverage of the two layers of a RESID pair
  logic [7:0] lev_index_a, lev_index_b;
  logic [11:0] mask2;
  assign mask2 = ride_1.mask;

  fit_leverage leverage (
    .mask    (mask2),
    .layer_a ({i2[2:0], 1'b0}),
    .layer_b ({i2[2:0], 1'b1}),
    .index_a (lev_index_a),
    .index_b (lev_index_b)
  );

  always_comb begin
    logic [3:0]  layer, la_, lb_;
    logic signed [1:0]  s;
    logic signed [17:0] m, h2, r, x;
    logic signed [23:0] a_sum, b_sum;
    logic signed [35:0] c_sum;
    logic [4:0] e;
    logic [3:0] lay_a;
    logic signed [17:0] dz_a, dz_b, dz3_a;
    int j;

    for (int n = 0; n < 6; n++) begin
      ea_n[n]    = '0;
      eb_n[n]    = '0;
      shift_n[n] = 5'd0;
    end
    for (int n = 0; n < N_AUX; n++) aux_n[n] = '0;
    layer_n = '0;
    bits_n  = '0;
    flag_n  = 1'b0;
    layer   = i2[0] ? cand2[35:32] : cand2[71:68];
    s       = stereo(layer[1:0]);
    m       = i2[0] ? cand2[17:0] : cand2[53:36];
    h2      = ebr0_q[35:18];
    r       = ebr0_q[17:0];
    x       = ebr1_q[17:0];
    e       = ebr1_q[22:18];
    la_     = {i2[2:0], 1'b0};
    lb_     = {i2[2:0], 1'b1};
    case (o2)
      OP_SLOT:  lay_a = layer;
      OP_ACC:   lay_a = i2;
      OP_DEC, OP_APPLY: lay_a = ride_1.worst_layer;
      default:  lay_a = la_;
    endcase
    dz_a    = dz(lay_a);
    dz_b    = dz(lb_);
    dz3_a   = dz3(lay_a);
    a_sum   = '0;
    b_sum   = '0;
    c_sum   = '0;
    j       = int'(i2);

    case (o2)
      OP_HEAD: begin
        aux_n[0] = 40'(signed'(cand2[35:18]));      // x0
        aux_n[1] = 40'(signed'(cand2[17:0]));       // tx
        layer_n  = cand2[69:66];                    // hit count of the header
      end

      OP_SEEDY: begin
        ea_n[0] = TAN;  eb_n[0] = cand2[71:54];  shift_n[0] = 5'd15;   // y0
        ea_n[1] = TAN;  eb_n[1] = cand2[53:36];  shift_n[1] = 5'd17;   // ty
        aux_n[0] = 40'(signed'(cand2[35:18]));      // c
      end

      OP_SLOT: begin
        ea_n[0] = k_value[c2];  eb_n[0] = dz3_a;       shift_n[0] = 5'd17;
        ea_n[1] = tx_r;         eb_n[1] = dz_a;        shift_n[1] = 5'd12;
        ea_n[2] = tys_r;        eb_n[2] = dz_a;        shift_n[2] = 5'd15;
        ea_n[3] = m;            eb_n[3] = SEC1;        shift_n[3] = 5'd20;
        aux_n[0] = (40'(x0_r) <<< 5) + (s == 2'sd1 ? 40'(ys0_r) : (s == -2'sd1 ? -40'(ys0_r) : 40'sd0));
        aux_n[1] = 40'(m) <<< 5;
        aux_n[2] = 40'(c_r);
        aux_n[3] = 40'(r);                          // best residual of the layer so far
        layer_n  = layer;
        bits_n   = valid_r;
        flag_n   = (i2 < slots2) && (layer < 4'd12);
      end

      OP_ACC, OP_APPLY: begin
        layer_n = lay_a;
        ea_n[0] = dz_a;         eb_n[0] = h2;  shift_n[0] = 5'd17;
        ea_n[1] = h2;           eb_n[1] = h2;  shift_n[1] = 5'd16;
        ea_n[2] = dz_a;         eb_n[2] = r;   shift_n[2] = 5'd17;
        ea_n[3] = h2;           eb_n[3] = r;   shift_n[3] = 5'd16;
        aux_n[0] = 40'(h2);
        aux_n[1] = 40'(r);
        if (o2 == OP_ACC) begin
          bits_n = valid_r;
          flag_n = count_ones(valid_r) < 4'd6;
        end else begin
          // The products of the other hit, used if the layer swaps
          ea_n[4] = dz_a;  eb_n[4] = ride_1.swap_r;  shift_n[4] = 5'd17;
          ea_n[5] = h2;    eb_n[5] = ride_1.swap_r;  shift_n[5] = 5'd16;
          aux_n[2] = 40'(signed'(ride_1.swap_r));
        end
      end

      OP_DEC: begin
        // t^2 of the worst hit for the cut, and t w for the swap
        layer_n = lay_a;
        ea_n[4] = ride_1.worst_t;  eb_n[4] = ride_1.worst_t;
        ea_n[5] = ride_1.worst_t;  eb_n[5] = ride_1.worst_w;
        aux_n[1] = 40'(r);
      end

      OP_CHI: begin
        layer_n  = la_;
        aux_n[0] = 40'(r);                           // rho of layer a
        aux_n[1] = 40'(signed'(ebr1_q[17:0]));       // rho of layer b
        if (i2 == 4'd5) begin
          // Record fields, used if the fit ends with a track
          ea_n[4] = z_r[3];  eb_n[4] = COT;
          ea_n[5] = z_r[4];  eb_n[5] = COT;
          a_sum = (24'(x0_r) <<< 2) + 24'(rnd(36'(z_r[0]), 3));
          b_sum = (24'(tx_r) <<< 2) + 24'(rnd(36'(z_r[1]), 3));
          c_sum = 36'(signed'(cand2[35:18])) + rnd(36'(z_r[2]), 5);
          aux_n[2] = {sat20(a_sum), sat20(b_sum)};
          aux_n[3] = 40'(sat18(c_sum));
          aux_n[4] = {4'd0, cand2[71:54], cand2[53:36]};   // y0, ty
        end
      end

      OP_R1: begin
        // Sums: U0 on lanes 0-2, U1 on lanes 1-3, U2 on lane 2, Y on lanes 2-5
        aux_n[0] = 40'(pivot);
        bits_n   = 12'(leading_one(pivot));
        flag_n   = (pivot <= 29'sd0) || (pivot < 29'(pivot_floor));
        for (int n = 0; n < 6; n++) shift_n[n] = 5'd9;
        case (j)
          1: begin
            ea_n[0] = l_r[lu(2,0)];  eb_n[0] = u_r[lu(1,0)];
            ea_n[1] = l_r[lu(3,0)];  eb_n[1] = u_r[lu(1,0)];
            ea_n[2] = l_r[lu(4,0)];  eb_n[2] = u_r[lu(1,0)];
            ea_n[3] = l_r[lu(1,0)];  eb_n[3] = y_r[0];  shift_n[3] = 5'd11;
          end
          2: begin
            ea_n[0] = l_r[lu(3,0)];  eb_n[0] = u_r[lu(2,0)];
            ea_n[1] = l_r[lu(3,1)];  eb_n[1] = u_r[lu(2,1)];
            ea_n[2] = l_r[lu(4,0)];  eb_n[2] = u_r[lu(2,0)];
            ea_n[3] = l_r[lu(4,1)];  eb_n[3] = u_r[lu(2,1)];
            ea_n[4] = l_r[lu(2,0)];  eb_n[4] = y_r[0];  shift_n[4] = 5'd11;
            ea_n[5] = l_r[lu(2,1)];  eb_n[5] = y_r[1];  shift_n[5] = 5'd11;
          end
          3: begin
            ea_n[0] = l_r[lu(4,0)];  eb_n[0] = u_r[lu(3,0)];
            ea_n[1] = l_r[lu(4,1)];  eb_n[1] = u_r[lu(3,1)];
            ea_n[2] = l_r[lu(4,2)];  eb_n[2] = u_r[lu(3,2)];
            ea_n[3] = l_r[lu(3,0)];  eb_n[3] = y_r[0];  shift_n[3] = 5'd11;
            ea_n[4] = l_r[lu(3,1)];  eb_n[4] = y_r[1];  shift_n[4] = 5'd11;
            ea_n[5] = l_r[lu(3,2)];  eb_n[5] = y_r[2];  shift_n[5] = 5'd11;
          end
          4: begin
            ea_n[2] = l_r[lu(4,0)];  eb_n[2] = y_r[0];  shift_n[2] = 5'd11;
            ea_n[3] = l_r[lu(4,1)];  eb_n[3] = y_r[1];  shift_n[3] = 5'd11;
            ea_n[4] = l_r[lu(4,2)];  eb_n[4] = y_r[2];  shift_n[4] = 5'd11;
            ea_n[5] = l_r[lu(4,3)];  eb_n[5] = y_r[3];  shift_n[5] = 5'd11;
          end
          default: ;
        endcase
      end

      OP_R2: begin
        // The pivot sum of the next column goes on lanes 1-3 (sum U1)
        ea_n[0] = 18'(recip_m);  eb_n[0] = recip_x0;
        aux_n[0] = 40'(recip_x0);
        bits_n   = 12'(recip_e);
        for (int n = 1; n < 4; n++) shift_n[n] = 5'd9;
        case (j)
          1: begin
            ea_n[1] = l_r[lu(2,0)];  eb_n[1] = u_r[lu(2,0)];
          end
          2: begin
            ea_n[1] = l_r[lu(3,0)];  eb_n[1] = u_r[lu(3,0)];
            ea_n[2] = l_r[lu(3,1)];  eb_n[2] = u_r[lu(3,1)];
          end
          3: begin
            ea_n[1] = l_r[lu(4,0)];  eb_n[1] = u_r[lu(4,0)];
            ea_n[2] = l_r[lu(4,1)];  eb_n[2] = u_r[lu(4,1)];
            ea_n[3] = l_r[lu(4,2)];  eb_n[3] = u_r[lu(4,2)];
          end
          default: ;
        endcase
      end

      OP_LS: begin
        bits_n   = 12'(e);
        aux_n[0] = 40'(signed'(ebr0_q[28:0]));      // next pivot less its last term
        aux_n[2] = 40'(z_r[3]);
        for (int n = 0; n < 4; n++) shift_n[n] = e;
        // z takes e - 1, and a left shift by one when e is zero (done in E4)
        shift_n[4] = (e == 5'd0) ? 5'd0 : e - 5'd1;
        case (j)
          0: begin
            ea_n[0] = u_r[lu(1,0)];  eb_n[0] = x;
            ea_n[1] = u_r[lu(2,0)];  eb_n[1] = x;
            ea_n[2] = u_r[lu(3,0)];  eb_n[2] = x;
            ea_n[3] = u_r[lu(4,0)];  eb_n[3] = x;
            aux_n[1] = 40'(u_r[lu(1,0)]);
          end
          1: begin
            ea_n[0] = u_r[lu(2,1)];  eb_n[0] = x;
            ea_n[1] = u_r[lu(3,1)];  eb_n[1] = x;
            ea_n[2] = u_r[lu(4,1)];  eb_n[2] = x;
            aux_n[1] = 40'(u_r[lu(2,1)]);
          end
          2: begin
            ea_n[0] = u_r[lu(3,2)];  eb_n[0] = x;
            ea_n[1] = u_r[lu(4,2)];  eb_n[1] = x;
            aux_n[1] = 40'(u_r[lu(3,2)]);
          end
          3: begin
            ea_n[0] = u_r[lu(4,3)];  eb_n[0] = x;
            aux_n[1] = 40'(u_r[lu(4,3)]);
          end
          default: aux_n[1] = 40'(l_r[lu(4,3)]);
        endcase
        ea_n[4] = y_r[j];  eb_n[4] = x;
      end

      OP_B21: begin
        ea_n[0] = l_r[lu(3,2)];  eb_n[0] = z_r[3];
        ea_n[1] = l_r[lu(4,2)];  eb_n[1] = z_r[4];
        ea_n[2] = l_r[lu(3,1)];  eb_n[2] = z_r[3];
        ea_n[3] = l_r[lu(4,1)];  eb_n[3] = z_r[4];
        for (int n = 0; n < 4; n++) shift_n[n] = 5'd13;
        aux_n[0] = 40'(z_r[2]);
        aux_n[1] = 40'(z_r[1]);
        aux_n[2] = 40'(l_r[lu(2,1)]);
      end

      OP_B0: begin
        ea_n[0] = l_r[lu(1,0)];  eb_n[0] = z_r[1];
        ea_n[1] = l_r[lu(2,0)];  eb_n[1] = z_r[2];
        ea_n[2] = l_r[lu(3,0)];  eb_n[2] = z_r[3];
        ea_n[3] = l_r[lu(4,0)];  eb_n[3] = z_r[4];
        for (int n = 0; n < 4; n++) shift_n[n] = 5'd13;
        aux_n[0] = 40'(z_r[0]);
      end

      OP_RESID: begin
        ea_n[0] = dz_a;           eb_n[0] = z_r[1];  shift_n[0] = 5'd17;
        ea_n[1] = h2;             eb_n[1] = z_r[2];  shift_n[1] = 5'd16;
        ea_n[2] = dz_b;           eb_n[2] = z_r[1];  shift_n[2] = 5'd17;
        ea_n[3] = ebr1_q[35:18];  eb_n[3] = z_r[2];  shift_n[3] = 5'd16;
        ea_n[4] = i2[0] ? dz_a : dz_b;  eb_n[4] = z_r[4];  shift_n[4] = 5'd17;
        aux_n[0] = 40'(r) - 40'(z_r[0]);
        aux_n[1] = 40'(signed'(ebr1_q[17:0])) - 40'(z_r[0]);
        aux_n[2] = 40'(z_r[3]);
        aux_n[3] = {24'd0, lev_index_a, lev_index_b};
        layer_n  = la_;
      end

      default: ;
    endcase
  end


  always_ff @(posedge clk) begin
    for (int n = 0; n < 6; n++) begin
      ea[n]     <= ea_n[n];
      eb[n]     <= eb_n[n];
      shift3[n] <= shift_n[n];
    end
    for (int n = 0; n < N_AUX; n++)
      aux3[n] <= aux_n[n];
    layer3   <= layer_n;
    bits3    <= bits_n;
    flag3    <= flag_n;
  end

  // ---------------------------------------------------------------------------
  // E3: early products

  logic [16:0] norm4;
  logic [16:0] weight_a, weight_b;

  fit_weight weight_of_a (.index(aux3[3][15:8]), .weight(weight_a));
  fit_weight weight_of_b (.index(aux3[3][7:0]),  .weight(weight_b));

  always_ff @(posedge clk) begin
    logic [44:0] d;
    for (int n = 0; n < 6; n++)
      ep[n] <= ea[n] * eb[n];
    // mantissa = pivot shifted so its leading one lands on bit 16, truncating
    d = {aux3[0][27:0], 17'd0};
    norm4    <= 17'(d >> (bits3[4:0] + 5'd1));
    for (int n = 0; n < 6; n++)
      shift4[n] <= shift3[n];
    for (int n = 0; n < N_AUX; n++)
      aux4[n] <= aux3[n];
    // weights of the two layers of a RESID pair
    if (o3 == OP_RESID)
      aux4[3] <= {6'd0, weight_a, weight_b};
    layer4   <= layer3;
    bits4    <= bits3;
    flag4    <= flag3;
  end

  // ---------------------------------------------------------------------------
  // E4: round the early products and form the late operands

  logic signed [35:0] rounded [6];
  logic signed [28:0] t5 [6], t6 [6];      // rounded early products
  logic signed [17:0] spec5 [5], spec6 [5], spec_n [5];   // saturated results formed in E4
  logic signed [39:0] aux4_n [N_AUX];
  logic signed [17:0] la_n [2], lb_n [2];
  logic [16:0] norm5, norm6;
  logic        outlier_n, outlier5, outlier6;

  // Lanes 0 to 4 round through a barrel shifter, which LS also needs for the
  // pivot exponent. Lane 5 never takes the exponent and gets a short list.
  always_comb begin
    logic signed [35:0] shifted;
    logic half;
    for (int n = 0; n < 5; n++)
      rounded[n] = (shift4[n] == 5'd0) ? ep[n] : rnd(ep[n], int'(shift4[n]));
    case (shift4[5])
      5'd9:    begin shifted = ep[5] >>> 9;  half = ep[5][8];  end
      5'd11:   begin shifted = ep[5] >>> 11; half = ep[5][10]; end
      5'd13:   begin shifted = ep[5] >>> 13; half = ep[5][12]; end
      5'd16:   begin shifted = ep[5] >>> 16; half = ep[5][15]; end
      default: begin shifted = ep[5];        half = 1'b0;      end
    endcase
    rounded[5] = shifted + 36'(half);
  end

  always_comb begin
    int j;
    logic signed [1:0]  s;
    logic signed [17:0] h2, d2, zj;
    logic signed [23:0] ya, yb, st;
    logic signed [17:0] eps;
    j = int'(i4);
    s = stereo(layer4[1:0]);
    h2 = '0; d2 = '0; zj = '0;
    ya = '0; yb = '0; st = '0; eps = '0;
    for (int n = 0; n < 5; n++) spec_n[n] = '0;
    outlier_n = 1'b0;
    for (int n = 0; n < N_AUX; n++) aux4_n[n] = aux4[n];
    for (int n = 0; n < 2; n++) begin
      la_n[n] = '0;
      lb_n[n] = '0;
    end

    case (o4)
      OP_SLOT: begin
        h2 = 18'(dz2(layer4) + 18'(rounded[0]));
        spec_n[0] = h2;
        la_n[0] = aux4[2][17:0];  lb_n[0] = h2;      // c x h2
        aux4_n[0] = aux4[0] + 40'(rounded[1])
                  + (s == 2'sd1 ? 40'(rounded[2]) : (s == -2'sd1 ? -40'(rounded[2]) : 40'sd0));
        aux4_n[1] = aux4[1] + ((s != 2'sd0) ? 40'(rounded[3]) : 40'sd0);
      end

      OP_DEC: begin
        // outlier = t^2 25 > chi2_cut 2^16, exact; D = rnd(t w, 14)
        outlier_n = ((40'(ep[4]) << 4) + (40'(ep[4]) << 3) + 40'(ep[4])) > {8'd0, chi2_cut, 16'd0};
        aux4_n[2] = 40'(rnd(ep[5], 14));
      end

      OP_CHI: begin
        la_n[0] = aux4[0][17:0];  lb_n[0] = aux4[0][17:0];
        la_n[1] = aux4[1][17:0];  lb_n[1] = aux4[1][17:0];
        // y0 and ty of the record, from the full COT products
        aux4_n[4] = {8'd0,
                     sat16(20'(rnd(ep[4] + (36'(signed'(aux4[4][35:18])) <<< 18), 20))),
                     sat16(20'(rnd(ep[5] + (36'(signed'(aux4[4][17:0])) <<< 18), 20)))};
      end

      OP_R2: begin
        eps = sat18(rnd((36'sd1 <<< 33) - ep[0], 8));
        la_n[0] = aux4[0][17:0];  lb_n[0] = eps;          // x0 x eps
      end

      OP_LS: begin
        for (int n = 0; n < 4; n++) spec_n[n] = sat18(rounded[n]);
        zj = (bits4[4:0] == 5'd0) ? sat18(ep[4] <<< 1) : sat18(rounded[4]);
        spec_n[4] = zj;
        if (j == 4) begin
          la_n[0] = aux4[1][17:0];  lb_n[0] = zj;        // L43 x delta4
        end else begin
          la_n[0] = spec_n[0];      lb_n[0] = aux4[1][17:0];
        end
      end

      OP_B21: begin
        d2 = sat18(36'(aux4[0]) - rounded[0] - rounded[1]);
        spec_n[0] = d2;
        aux4_n[1] = aux4[1] - 40'(rounded[2]) - 40'(rounded[3]);
        la_n[0] = aux4[2][17:0];  lb_n[0] = d2;         // L21 x delta2
      end

      OP_B0:
        spec_n[0] = sat18(36'(aux4[0]) - rounded[0] - rounded[1] - rounded[2] - rounded[3]);

      OP_RESID: begin
        // Pairs are (x, u) for an even index and (v, x) for an odd one
        st = 24'(aux4[2]) + 24'(rounded[4]);
        ya = 24'(aux4[0]) - 24'(rounded[0]) - 24'(rounded[1]);
        yb = 24'(aux4[1]) - 24'(rounded[2]) - 24'(rounded[3]);
        if (layer4[1]) ya = ya + st;
        else           yb = yb - st;
        spec_n[0] = sat18(36'(ya));
        spec_n[1] = sat18(36'(yb));
        la_n[0] = spec_n[0];  lb_n[0] = 18'(aux4[3][33:17]);   // rho x w
        la_n[1] = spec_n[1];  lb_n[1] = 18'(aux4[3][16:0]);
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 6; n++)
      t5[n] <= 29'(rounded[n]);
    for (int n = 0; n < 5; n++)
      spec5[n] <= spec_n[n];
    for (int n = 0; n < N_AUX; n++)
      aux5[n] <= aux4_n[n];
    for (int n = 0; n < 2; n++) begin
      la[n] <= la_n[n];
      lb[n] <= lb_n[n];
    end
    layer5   <= layer4;
    bits5    <= bits4;
    flag5    <= flag4;
    norm5    <= norm4;
    outlier5 <= outlier_n;
  end

  // ---------------------------------------------------------------------------
  // E5: late products, accumulators, solve sums and branch conditions

  logic signed [28:0] sum_n [5], sum6 [5];
  logic [11:0] mask5;
  logic [3:0]  n_mask, n_u, n_v;
  logic signed [22:0] a_entry [5][5];
  logic signed [22:0] term [N_ACC];
  logic [1:0]  cond_n;
  logic        drop_n, final_n, few_n;

  assign mask5  = ride_4.mask;
  assign n_mask = count_ones(mask5);
  assign n_u    = count_ones(mask5 & 12'b0010_0010_0010);
  assign n_v    = count_ones(mask5 & 12'b0100_0100_0100);

  // Normal-matrix entries of the context in E5
  always_comb begin
    for (int i = 0; i < 5; i++)
      for (int k = 0; k < 5; k++)
        a_entry[i][k] = '0;
    a_entry[0][0] = {3'd0, n_mask, 16'd0};
    a_entry[1][0] = acc_r[F_A10];
    a_entry[2][0] = acc_r[F_A20];
    a_entry[3][0] = 23'({1'b0, n_u, 16'd0}) - 23'({1'b0, n_v, 16'd0});
    a_entry[4][0] = acc_r[F_A40];
    a_entry[1][1] = acc_r[F_A11];
    a_entry[2][1] = acc_r[F_A21];
    a_entry[3][1] = acc_r[F_A40];
    a_entry[4][1] = acc_r[F_A41];
    a_entry[2][2] = acc_r[F_A22];
    a_entry[3][2] = acc_r[F_A32];
    a_entry[4][2] = acc_r[F_A42];
    a_entry[3][3] = 23'({1'b0, n_u, 16'd0}) + 23'({1'b0, n_v, 16'd0});
    a_entry[4][3] = acc_r[F_A43];
    a_entry[4][4] = acc_r[F_A44];
  end

  // Accumulator terms of one layer. A term is added as is, with the sign of
  // s, or only on stereo layers. APPLY removes the worst layer's terms, or on
  // a swap changes only g by the new hit's terms less the old ones.
  localparam logic [N_ACC-1:0] SIGNED_S = (N_ACC'(1) << F_A40) | (N_ACC'(1) << F_A41) | (N_ACC'(1) << F_A32)
                                        | (N_ACC'(1) << F_A42) | (N_ACC'(1) << F_G3) | (N_ACC'(1) << F_G4);
  localparam logic [N_ACC-1:0] STEREO_ONLY = SIGNED_S | (N_ACC'(1) << F_A43) | (N_ACC'(1) << F_A44);
  localparam logic [N_ACC-1:0] G_FIELDS = (N_ACC'(1) << F_G0) | (N_ACC'(1) << F_G1) | (N_ACC'(1) << F_G2)
                                        | (N_ACC'(1) << F_G3) | (N_ACC'(1) << F_G4);

  always_comb begin
    logic signed [22:0] half_dz, dz_sq;
    logic signed [1:0] s;
    logic clear, add, sub, swap, en, neg;
    half_dz = 23'(dz(layer5) >>> 1);
    dz_sq   = 23'(dz2(layer5));
    s       = stereo(layer5[1:0]);
    term[F_A10] = half_dz;
    term[F_A20] = 23'(aux5[0]);       // h2
    term[F_A11] = dz_sq;
    term[F_A21] = 23'(t5[0]);         // dzh2
    term[F_A22] = 23'(t5[1]);         // h2h2
    term[F_G0]  = 23'(aux5[1]);       // r
    term[F_G1]  = 23'(t5[2]);         // dzr
    term[F_G2]  = 23'(t5[3]);         // h2r
    term[F_A40] = half_dz;
    term[F_A41] = dz_sq;
    term[F_A32] = 23'(aux5[0]);
    term[F_A42] = 23'(t5[0]);
    term[F_G3]  = 23'(aux5[1]);
    term[F_G4]  = 23'(t5[2]);
    term[F_A43] = half_dz;
    term[F_A44] = dz_sq;

    swap    = (o5 == OP_APPLY) && ride_4.swap;
    if (swap) begin
      term[F_G0] = 23'(aux5[2]) - 23'(aux5[1]);
      term[F_G1] = 23'(t5[4]) - 23'(t5[2]);
      term[F_G2] = 23'(t5[5]) - 23'(t5[3]);
      term[F_G3] = term[F_G0];
      term[F_G4] = term[F_G1];
    end
    clear   = (o5 == OP_ACC) && (i5 == 4'd0);
    add     = ((o5 == OP_ACC) && bits5[layer5]) || swap;
    sub     = (o5 == OP_APPLY) && !swap;
    final_n = !outlier5 || ride_4.pass == 2'd3;
    drop_n  = !final_n;
    few_n   = count_ones(mask5 & ~(12'd1 << layer5)) < 4'd6;
    acc_we  = v5 && ((o5 == OP_ACC) || (o5 == OP_APPLY));
    for (int f = 0; f < N_ACC; f++) begin
      en  = (add || sub) && (!STEREO_ONLY[f] || s != 2'sd0) && (!swap || G_FIELDS[f]);
      neg = sub ^ (SIGNED_S[f] && s == -2'sd1);
      acc_w[f] = (clear ? 23'sd0 : acc_r[f]) + ((en ? term[f] : 23'sd0) ^ {23{en && neg}})
               + 23'(en && neg);
    end
  end

  // Swap search of DEC: the other hit of the worst layer that sits nearest the
  // prediction without the worst hit, if nearer than |D|; earlier slot on a
  // tie. E5 forms the twelve distances and E6 takes their minimum as a tree,
  // because a chain of twelve compares would not fit one cycle.
  logic [11:0] near_n, near6;            // slot is a candidate for the swap
  logic [22:0] dist_n [12], dist6 [12];
  logic [22:0] limit_n, limit6;          // |D|
  logic [17:0] hit_r6 [12];
  logic [11:0] swapped5;

  assign swapped5 = ride_4.swapped;

  always_comb begin
    logic signed [22:0] e;
    logic [3:0] own;
    own     = slot_r[layer5];
    limit_n = aux5[2][22] ? 23'(-aux5[2][22:0]) : aux5[2][22:0];
    for (int n = 0; n < 12; n++) begin
      e         = 23'(signed'(hit_r[n][17:0])) - 23'(aux5[1]) + 23'(aux5[2]);
      dist_n[n] = e[22] ? 23'(-e) : e;
      near_n[n] = hit_r[n][22] && hit_r[n][21:18] == layer5 && 4'(n) != own && !swapped5[layer5];
    end
  end

  // Solve sums, base less the rounded products of the lanes in use
  always_comb begin
    int j;
    logic signed [28:0] base [5];
    logic [2:0] use0;                 // lanes 0-2
    logic [3:1] use1;                 // lanes 1-3
    logic       use2;                 // lane 2
    logic [5:2] use4;                 // lanes 2-5
    logic signed [28:0] r29 [6];
    j = int'(i5);
    for (int n = 0; n < 5; n++) base[n] = '0;
    use0 = '0; use1 = '0; use2 = '0; use4 = '0;
    for (int n = 0; n < 6; n++) r29[n] = t5[n];
    cond_n = COND_NONE;

    case (o5)
      OP_ACC: if (i5 == 4'd0 && flag5) cond_n = COND_FEW;
      OP_DEC:   if (drop_n) cond_n = COND_LOOP;
      OP_APPLY: if (!ride_4.swap && few_n) cond_n = COND_FEW;
      OP_R1: begin
        if (flag5) cond_n = COND_PIVOT;
        case (j)
          0: begin
            base[0] = 29'(a_entry[1][0]);
            base[1] = 29'(a_entry[2][0]);
            base[2] = 29'(a_entry[3][0]);
            base[3] = 29'(a_entry[4][0]);
            base[4] = 29'(acc_r[F_G0]);
          end
          1: begin
            base[0] = 29'(a_entry[2][1]);  use0 = 3'b001;
            base[1] = 29'(a_entry[3][1]);  use1 = 3'b001;
            base[2] = 29'(a_entry[4][1]);  use2 = 1'b1;
            base[4] = 29'(acc_r[F_G1]);    use4 = 4'b0010;
          end
          2: begin
            base[0] = 29'(a_entry[3][2]);  use0 = 3'b011;
            base[1] = 29'(a_entry[4][2]);  use1 = 3'b110;
            base[4] = 29'(acc_r[F_G2]);    use4 = 4'b1100;
          end
          3: begin
            base[0] = 29'(a_entry[4][3]);  use0 = 3'b111;
            base[4] = 29'(acc_r[F_G3]);    use4 = 4'b1110;
          end
          default: begin
            base[4] = 29'(acc_r[F_G4]);    use4 = 4'b1111;
          end
        endcase
      end
      OP_R2: begin
        case (j)
          0: base[1] = 29'(a_entry[1][1]);
          1: begin base[1] = 29'(a_entry[2][2]);  use1 = 3'b001; end
          2: begin base[1] = 29'(a_entry[3][3]);  use1 = 3'b011; end
          3: begin base[1] = 29'(a_entry[4][4]);  use1 = 3'b111; end
          default: ;
        endcase
      end
      default: ;
    endcase

    sum_n[0] = base[0] - (use0[0] ? r29[0] : 29'sd0) - (use0[1] ? r29[1] : 29'sd0) - (use0[2] ? r29[2] : 29'sd0);
    sum_n[1] = base[1] - (use1[1] ? r29[1] : 29'sd0) - (use1[2] ? r29[2] : 29'sd0) - (use1[3] ? r29[3] : 29'sd0);
    sum_n[2] = base[2] - (use2 ? r29[2] : 29'sd0);
    sum_n[3] = base[3];
    sum_n[4] = base[4] - (use4[2] ? r29[2] : 29'sd0) - (use4[3] ? r29[3] : 29'sd0)
                       - (use4[4] ? r29[4] : 29'sd0) - (use4[5] ? r29[5] : 29'sd0);
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++)
      lp[n] <= la[n] * lb[n];
    for (int n = 0; n < 6; n++)
      t6[n] <= t5[n];
    for (int n = 0; n < 5; n++) begin
      spec6[n] <= spec5[n];
      sum6[n]  <= sum_n[n];
    end
    for (int n = 0; n < N_AUX; n++)
      aux6[n] <= aux5[n];
    layer6   <= layer5;
    bits6    <= bits5;
    flag6    <= flag5;
    norm6    <= norm5;
    outlier6 <= outlier5;
    near6  <= near_n;
    limit6 <= limit_n;
    for (int n = 0; n < 12; n++) begin
      dist6[n]  <= dist_n[n];
      hit_r6[n] <= hit_r[n][17:0];
    end
    for (int l = 0; l < 12; l++)
      slot6[l] <= slot_r[l];
    if (v5)
      cond[c5] <= cond_n;
  end

  // ---------------------------------------------------------------------------
  // E6: results

  // Swap search, minimum of the distances with the lower slot on a tie
  logic        swap6;
  logic [3:0]  swap_slot6;
  logic [17:0] swap_r6;

  always_comb begin
    logic        ok [16];
    logic [22:0] d [16];
    logic [3:0]  at [16];
    for (int n = 0; n < 16; n++) begin
      ok[n] = (n < 12) ? near6[n] : 1'b0;
      d[n]  = (n < 12) ? dist6[n] : '0;
      at[n] = 4'(n);
    end
    for (int level = 0; level < 4; level++)
      for (int n = 0; n < 8; n++)
        if (n < (8 >> level)) begin
          if (!ok[2*n] || (ok[2*n+1] && d[2*n+1] < d[2*n])) begin
            ok[n] = ok[2*n+1];
            d[n]  = d[2*n+1];
            at[n] = at[2*n+1];
          end else begin
            ok[n] = ok[2*n];
            d[n]  = d[2*n];
            at[n] = at[2*n];
          end
        end
    swap6      = ok[0] && d[0] < limit6;
    swap_slot6 = at[0];
    swap_r6    = hit_r6[at[0]];
  end

  always_comb begin
    int j;
    logic signed [25:0] p;
    logic signed [17:0] r;
    logic signed [17:0] rho [2];
    logic signed [19:0] a_out, b_out;
    logic signed [17:0] c_out;
    logic signed [15:0] y0_out, ty_out;
    logic [42:0] chi2_25;
    logic [23:0] chi2;
    logic [11:0] drop_bit, mask_new;
    logic signed [28:0] pd_next;
    logic signed [17:0] u_new [4];
    logic signed [17:0] y_new;
    logic [11:0] mask6;
    logic [37:0] chi2_sum;
    logic signed [17:0] t [2];
    logic [17:0] w [2];
    logic better;
    j = int'(i6);
    mask6 = ride_5.mask;

    ebr0_we = 1'b0;  ebr0_waddr = {c6, 6'd0};  ebr0_wdata = '0;
    ebr1_we = 1'b0;  ebr1_waddr = {c6, 6'd0};  ebr1_wdata = '0;
    valid_we = 1'b0; valid_w = bits6;
    slot_we = '0;    slot_w = i6;
    l_we = '0; u_we = '0; y_we = '0; z_we = '0;
    for (int f = 0; f < 10; f++) begin
      l_w[f] = '0;
      u_w[f] = '0;
    end
    for (int f = 0; f < 5; f++) begin
      y_w[f] = '0;
      z_w[f] = '0;
    end
    seed_we  = 1'b0;
    seedy_we = 1'b0;
    hit_we   = '0;
    x0_w  = aux6[0][17:0];
    tx_w  = aux6[1][17:0];
    c_w   = aux6[0][17:0];
    ys0_w = t6[0][19:0];
    tys_w = t6[1][17:0];
    ride_next = ride_5;
    res_we   = 1'b0;
    res_row0 = '0;
    res_row1 = '0;
    done     = 1'b0;

    p        = 26'(aux6[0]) + 26'(rnd(lp[0], 11));
    for (int n = 0; n < 4; n++) u_new[n] = sat18(rnd(36'(sum6[n]), 4));
    y_new    = sat18(rnd(36'(sum6[4]), 2));
    r        = sat18(36'(26'(aux6[1]) - p));
    better   = !bits6[layer6] || magnitude(r) < magnitude(aux6[3][17:0]);
    hit_w    = {flag6, layer6, r};
    rho[0]   = spec6[0];
    rho[1]   = spec6[1];
    t[0]     = sat18(rnd(lp[0], 14));
    t[1]     = sat18(rnd(lp[1], 14));
    w[0]     = {1'b0, aux6[3][33:17]};
    w[1]     = {1'b0, aux6[3][16:0]};
    chi2_sum = ((i6 == 4'd0) ? 38'd0 : ride_5.chi2_sum)
             + (mask6[layer6] ? 38'(lp[0]) : 38'd0) + (mask6[layer6 + 4'd1] ? 38'(lp[1]) : 38'd0);
    drop_bit = 12'd1 << layer6;
    mask_new = ride_5.mask & ~drop_bit;
    chi2_25  = (43'(chi2_sum) << 4) + (43'(chi2_sum) << 3) + 43'(chi2_sum);
    chi2     = 24'((chi2_25 >> 19) + 43'(chi2_25[18]));
    a_out    = aux6[2][39:20];
    b_out    = aux6[2][19:0];
    c_out    = aux6[3][17:0];
    y0_out   = aux6[4][31:16];
    ty_out   = aux6[4][15:0];
    pd_next  = 29'(aux6[0]) - 29'(rnd(lp[0], 9));

    case (o6)
      OP_HEAD: begin
        seed_we  = v6;
        valid_we = v6;
        valid_w  = '0;
        ride_next.mask    = '0;
        ride_next.dropped = '0;
        ride_next.swapped = '0;
        ride_next.pass    = '0;
        ride_next.hits    = layer6;
      end

      OP_SEEDY: seedy_we = v6;

      OP_SLOT: begin
        hit_we[i6] = v6;
        if (v6 && flag6 && better) begin
          ebr0_we    = 1'b1;
          ebr1_we    = 1'b1;
          ebr0_waddr = {c6, 2'd0, layer6};
          ebr1_waddr = {c6, 2'd0, layer6};
          ebr0_wdata = {spec6[0], r};
          ebr1_wdata = {spec6[0], r};
          valid_we   = 1'b1;
          valid_w    = bits6 | (12'd1 << layer6);
          slot_we[layer6] = 1'b1;
        end
      end

      OP_ACC: begin
        if (i6 == 4'd0) ride_next.mask = bits6;
      end

      OP_R1: begin
        ebr1_we    = v6;
        ebr1_waddr = {c6, ROW_RECIP};
        ebr1_wdata = {13'd0, bits6[4:0], 1'b0, norm6};
        for (int jj = 0; jj < 4; jj++)
          for (int ii = 1; ii < 5; ii++)
            if (ii > jj && j == jj) begin
              u_we[lu(ii, jj)] = v6;
              u_w[lu(ii, jj)]  = u_new[ii - jj - 1];
            end
        y_we[j] = v6;
        y_w[j]  = y_new;
      end

      OP_R2: begin
        ebr1_we    = v6;
        ebr1_waddr = {c6, ROW_RECIP};
        ebr1_wdata = {13'd0, bits6[4:0], sat18(36'(aux6[0]) + rnd(lp[0], 25))};
        if (j < 4) begin
          ebr0_we    = v6;
          ebr0_waddr = {c6, ROW_PIVOT};
          ebr0_wdata = 36'(sum6[1]);
        end
      end

      OP_LS: begin
        for (int jj = 0; jj < 4; jj++)
          for (int ii = 1; ii < 5; ii++)
            if (ii > jj && j == jj) begin
              l_we[lu(ii, jj)] = v6;
              l_w[lu(ii, jj)]  = spec6[ii - jj - 1];
            end
        z_we[j] = v6;
        z_w[j]  = spec6[4];
        if (j < 4) begin
          ebr0_we    = v6;
          ebr0_waddr = {c6, ROW_PIVOT};
          ebr0_wdata = 36'(pd_next);
        end else begin
          z_we[3] = v6;
          z_w[3]  = sat18(36'(aux6[2]) - rnd(lp[0], 13));
        end
      end

      OP_B21: begin
        z_we[2] = v6;
        z_w[2]  = spec6[0];
        z_we[1] = v6;
        z_w[1]  = sat18(36'(aux6[1]) - rnd(lp[0], 13));
      end

      OP_B0: begin
        z_we[0] = v6;
        z_w[0]  = spec6[0];
      end

      OP_RESID: begin
        // rho goes to its own rows for the chi2 sum of the last pass
        ebr0_we    = v6;
        ebr1_we    = v6;
        ebr0_waddr = {c6, ROWS_RHO, layer6};
        ebr1_waddr = {c6, ROWS_RHO, layer6 + 4'd1};
        ebr0_wdata = 36'(rho[0]);
        ebr1_wdata = 36'(rho[1]);
        if (i6 == 4'd0) ride_next.worst_any = 1'b0;
        for (int n = 0; n < 2; n++)
          if (mask6[layer6 + 4'(n)])
            if (!ride_next.worst_any || magnitude(t[n]) > ride_next.worst_abs) begin
              ride_next.worst_any   = 1'b1;
              ride_next.worst_abs   = magnitude(t[n]);
              ride_next.worst_layer = layer6 + 4'(n);
              ride_next.worst_t     = t[n];
              ride_next.worst_w     = w[n];
            end
      end

      OP_DEC: begin
        ride_next.swap      = swap6;
        ride_next.swap_slot = swap_slot6;
        ride_next.swap_r    = swap_r6;
        ride_next.chi2_flag = outlier6;
      end

      OP_APPLY: begin
        ride_next.pass = ride_5.pass + 2'd1;
        if (ride_5.swap) begin
          ebr0_we    = v6;
          ebr1_we    = v6;
          ebr0_waddr = {c6, 2'd0, layer6};
          ebr1_waddr = {c6, 2'd0, layer6};
          ebr0_wdata = {aux6[0][17:0], aux6[2][17:0]};
          ebr1_wdata = {aux6[0][17:0], aux6[2][17:0]};
          ride_next.swapped = ride_5.swapped | drop_bit;
          slot_we[layer6]   = v6;
          slot_w            = ride_5.swap_slot;
        end else begin
          ride_next.mask    = mask_new;
          ride_next.dropped = ride_5.dropped | drop_bit;
        end
      end

      OP_CHI: begin
        ride_next.chi2_sum = chi2_sum;
        if (v6 && i6 == 4'd5) begin
          res_we = 1'b1;
          done   = 1'b1;
          if (ride_5.chi2_flag)
            res_row0 = {REC_FLAGGED, 6'b000001, ride_5.hits, ride_5.mask,
                        ride_5.mask, ride_5.dropped, (chi2 > 24'd4095) ? 12'd4095 : chi2[11:0]};
          else begin
            res_row0 = {REC_TRACK, 6'b000000, count_ones(ride_5.mask), ride_5.mask, a_out, y0_out};
            res_row1 = {b_out, ty_out, c_out, 10'd0, (chi2 > 24'd255) ? 8'd255 : chi2[7:0]};
          end
        end
      end

      OP_EXIT_FEW, OP_EXIT_PIVOT: begin
        res_we   = v6;
        done     = v6;
        res_row0 = {REC_FLAGGED, (o6 == OP_EXIT_FEW) ? 6'b000010 : 6'b000100, ride_5.hits,
                    ride_5.mask, ride_5.mask, ride_5.dropped, 12'd0};
      end

      default: ;
    endcase
  end

  always_comb
    for (int l = 0; l < 12; l++)
      res_slots[4*l +: 4] = slot6[l];

  assign res_ctx  = c6;
  assign done_ctx = c6;

  always_ff @(posedge clk) begin
    ride_0 <= ride_next;
    ride_1 <= ride_0;
    ride_2 <= ride_1;
    ride_3 <= ride_2;
    ride_4 <= ride_3;
    ride_5 <= ride_4;
  end

endmodule
