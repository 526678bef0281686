// Lean fit engine: six contexts sharing a layer unit and a solve unit
//
// A candidate is written into an idle context as it arrives, and its context
// then moves from step to step: table read, prediction and hit choice,
// accumulation, solve, residuals and the worst hit, then a drop or a swap
// and another pass, and finally the record. Per-layer work runs in the layer
// unit one phase at a time, the solves of all contexts run interleaved in
// the shared solve unit, and the leverage weights of a pass are formed while
// its solve runs.
module fit_engine import trkfit_pkg::*; (
  input  logic        clk,               // fit_clk
  input  logic        rst,               // synchronous

  // dispatch bus
  output logic        free,              // a whole candidate can be taken now
  input  beat_t       disp_data,
  input  tstamp_t     disp_tstamp,
  input  logic        disp_first,
  input  logic        disp_valid,

  // field table, read latency two cycles after an accepted request
  output logic        tbl_rd_en,
  output logic [10:0] tbl_rd_addr,
  input  logic        tbl_rd_wait,       // request not accepted this cycle, hold it
  input  logic [35:0] tbl_rd_data,
  input  logic        tbl_rd_valid,

  // fit cut and floor, from registers
  input  logic [15:0] chi2_cut,          // per-hit contribution, LSB 1/16
  input  logic [15:0] pivot_floor,

  // result messages, five beats
  output beat_t       res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  output logic [2:0]  contexts_busy
);

  localparam int NCTX = 6;

  localparam logic [2:0] T_SEED = 3'd0, T_PRED = 3'd1, T_ACC = 3'd2, T_RES = 3'd3, T_POST = 3'd4, T_OUT = 3'd5,
                         T_ID = 3'd6;

  typedef enum logic [3:0] {
    S_IDLE, S_LOAD, S_TABLE, S_PRED_WAIT, S_PRED, S_ACC_WAIT, S_ACC, S_SOLVE,
    S_RES_WAIT, S_RES, S_OUT_WAIT, S_OUT
  } state_t;

  localparam logic [1:0] END_FIT = 2'd0, END_CHI2 = 2'd1, END_FEW = 2'd2, END_PIVOT = 2'd3;

  // Context state. The fit fields of a context are held in distributed RAM,
  // one copy for each reader, and every copy is written by the same event
  // port, which serves one prediction or outlier result a cycle.
  state_t      state    [NCTX];
  logic [1:0]  outcome  [NCTX];
  (* ram_style = "distributed" *) logic [10:0] region     [0:NCTX-1];
  (* ram_style = "distributed" *) logic [3:0]  hits_mem   [0:NCTX-1];
  (* ram_style = "distributed" *) logic [12:0] first_mem  [0:NCTX-1];   // {layers chosen, multi}
  (* ram_style = "distributed" *) logic [27:0] issue_mem  [0:NCTX-1];   // {kept, kept count, chi2}
  (* ram_style = "distributed" *) logic [29:0] post_mem   [0:NCTX-1];   // {kept, kept count, pass, swapped}
  logic [NCTX-1:0] lev_ready;

  function automatic logic [3:0] count_ones(input logic [11:0] v);
    logic [3:0] n;
    n = '0;
    for (int i = 0; i < 12; i++)
      n = n + 4'(v[i]);
    return n;
  endfunction

  function automatic logic [3:0] slot_count(input logic [3:0] n);
    return n > 4'd12 ? 4'd12 : n;
  endfunction

  // Intake
  logic [NCTX-1:0] idle;
  logic [2:0]      alloc_ctx;
  logic [2:0]      idle_count;
  logic            free_q;
  logic            loading;
  logic [2:0]      load_ctx;
  logic [2:0]      load_beat;
  logic            first_accept, beat_accept;
  logic [2:0]      write_ctx, write_beat;
  logic [17:0]     load_tx;

  always_comb begin
    alloc_ctx  = '0;
    idle_count = '0;
    for (int c = NCTX - 1; c >= 0; c--) begin
      idle[c] = state[c] == S_IDLE;
      if (idle[c])
        alloc_ctx = 3'(c);
    end
    for (int c = 0; c < NCTX; c++)
      idle_count = idle_count + 3'(idle[c]);
  end

  assign first_accept = disp_valid && disp_first && free_q && !loading;
  assign beat_accept  = first_accept || (disp_valid && loading);
  assign write_ctx    = first_accept ? alloc_ctx : load_ctx;
  assign write_beat   = first_accept ? 3'd0 : load_beat;

  // Registered outputs are also held low by rst itself, so that nothing is
  // offered in the first cycle of a reset.
  assign free = free_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      free_q  <= 1'b0;
    end else begin
      if (first_accept) begin
        loading   <= 1'b1;
        load_ctx  <= alloc_ctx;
        load_beat <= 3'd1;
      end else if (beat_accept) begin
        load_beat <= load_beat + 3'd1;
        if (load_beat == 3'd7)
          loading <= 1'b0;
      end
      free_q <= first_accept ? idle_count > 3'd1 : idle_count != 3'd0;
    end
    if (beat_accept && write_beat == 3'd0)
      load_tx <= disp_data[17:0];
  end

  // Hit words, even slots in one EBR and odd slots in the other, written by
  // the intake and read by the layer unit through the EBR output register
  logic [35:0] hit_even [0:511];
  logic [35:0] hit_odd  [0:511];
  logic        hit_we;
  logic [5:0]  hit_waddr;
  logic [35:0] even_read, odd_read, even_b, odd_b;
  logic [5:0]  layer_hit_addr;

  // Beats 0 and 1 land in pairs 6 and 7, which no hit slot uses. The SEED
  // and OUT items read pair 6 for x0, tx and the header fields of beat 0.
  assign hit_we    = beat_accept;
  assign hit_waddr = {write_ctx, write_beat - 3'd2};

  always_ff @(posedge clk) begin
    if (hit_we) begin
      hit_even[{3'd0, hit_waddr}] <= disp_data[71:36];
      hit_odd[{3'd0, hit_waddr}]  <= disp_data[35:0];
    end
    even_read <= hit_even[{3'd0, layer_hit_addr}];
    odd_read  <= hit_odd[{3'd0, layer_hit_addr}];
    even_b    <= even_read;
    odd_b     <= odd_read;
  end

  // Field-table request, one at a time, made as soon as beat 1 has given the
  // region, so that the entry usually arrives while the candidate still loads
  logic        table_busy, table_sent, table_request;
  logic [2:0]  table_ctx;
  logic        table_pick;
  logic [2:0]  table_pick_ctx;
  logic [NCTX-1:0] table_want, table_ready;

  always_comb begin
    table_pick     = 1'b0;
    table_pick_ctx = '0;
    for (int c = NCTX - 1; c >= 0; c--)
      if (table_want[c]) begin
        table_pick     = 1'b1;
        table_pick_ctx = 3'(c);
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy    <= 1'b0;
      table_request <= 1'b0;
    end else if (!table_busy) begin
      if (table_pick) begin
        table_busy  <= 1'b1;
        table_sent  <= 1'b0;
        table_ctx   <= table_pick_ctx;
        table_request <= 1'b1;
        tbl_rd_addr <= region[table_pick_ctx];
      end
    end else begin
      if (table_request && !tbl_rd_wait) begin
        table_request <= 1'b0;
        table_sent    <= 1'b1;
      end
      if (table_sent && tbl_rd_valid)
        table_busy <= 1'b0;
    end
  end

  logic table_done;
  assign tbl_rd_en = table_request && !rst;
  assign table_done = table_busy && table_sent && tbl_rd_valid;

  always_ff @(posedge clk)
    if (rst) begin
      table_want  <= '0;
      table_ready <= '0;
    end else begin
      if (!table_busy && table_pick)
        table_want[table_pick_ctx] <= 1'b0;
      if (table_done)
        table_ready[table_ctx] <= 1'b1;
      if (beat_accept && write_beat == 3'd0)
        table_ready[write_ctx] <= 1'b0;
      if (beat_accept && write_beat == 3'd1)
        table_want[write_ctx] <= 1'b1;
    end

  // Leverage and weight ROM, both ports read by the leverage unit
  logic [9:0]  rom_addr_a, rom_addr_b;
  logic [16:0] rom_data_a, rom_data_b;

  lean_table_rom table_rom (
    .clk, .addr_a(rom_addr_a), .data_a(rom_data_a), .addr_b(rom_addr_b), .data_b(rom_data_b)
  );

  // Unit results
  logic        pred_done, acc_done, post_done, out_done;
  logic [2:0]  pred_ctx, post_ctx;
  logic [11:0] pred_layers;
  logic        pred_multi;
  logic        post_outlier, post_swap;
  logic [3:0]  post_slot, post_layer;
  logic [11:0] post_chi2;
  logic        id_valid;
  logic [3:0]  id_layer;
  logic [13:0] id_value;
  logic [19:0] out_a, out_b;
  logic [17:0] out_c;
  logic [15:0] out_y0, out_ty;
  logic        base_we;
  logic [6:0]  base_addr;
  logic [45:0] base_data;
  logic        col0_we;
  logic [5:0]  col0_addr;
  logic [17:0] col0_data;
  logic        weight_we;
  logic [6:0]  weight_addr;
  logic [16:0] weight_data;
  logic        solve_start, solve_done, solve_pivot;
  logic [2:0]  solve_ctx, solve_done_ctx, solve_pivot_ctx;
  logic        solve_delta_we;
  logic [2:0]  solve_delta_ctx, solve_delta_index;
  logic [17:0] solve_delta_data;
  logic        lev_busy, lev_done;
  logic [2:0]  lev_done_ctx;
  logic        lev_start;
  logic [2:0]  lev_start_ctx;
  logic        swap_we;
  logic        post_go, post_outlier_q;
  logic [2:0]  post_ctx_q;
  logic [3:0]  post_layer_q, post_slot_q;
  logic [11:0] post_chi2_q;
  logic        post_final, post_swapped, post_few;
  logic [3:0]  post_num;
  logic [11:0] post_kept;
  logic        event_we, post_drop;
  logic [2:0]  event_ctx;
  logic [11:0] event_kept, event_swapped, event_chi2;
  logic [3:0]  event_num;
  logic [1:0]  event_pass;


  // Layer unit issue
  logic        issue_busy;
  logic [2:0]  issue_ctx;
  logic [2:0]  issue_kind;
  logic [5:0]  issue_count;
  logic [5:0]  issue_end;
  logic [11:0] issue_mask;
  logic [3:0]  issue_layer;
  logic [3:0]  issue_gaps;
  logic [3:0]  kept_count;
  logic        item_valid;
  logic [2:0]  item_ctx, item_type;
  logic [3:0]  item_index;
  logic        item_keep, item_first, item_last;
  logic        out_reserved;
  logic        builder_take, builder_release;
  logic [2:0]  builder_ctx;
  logic [2:0]  acc_ctx;

  logic        pick_any;
  logic [2:0]  pick_ctx;
  logic        swap_busy;

  // The outlier items of a residual phase follow its last layer item by
  // eleven cycles, and other phases run in between. Until they are issued no
  // other residual phase may start, because they read its collector.
  logic        post_wait, post_now;
  logic [3:0]  post_timer;
  logic [2:0]  post_item_ctx;
  logic [3:0]  post_index, post_end, post_slots;
  logic        res_block, post_hold;

  // Requests are served in rotation from the context after the last one
  // served, so a context that keeps asking cannot starve the others. The
  // choice is held until the issuer can start it, which is in the cycle of
  // the current phase's last item, and no other choice is made meanwhile. A
  // waiting context changes state only when its phase starts, and only the
  // issuer sets the exclusive resources, so a held choice stays valid.
  logic [NCTX-1:0] wants, above;
  logic [2:0]      last_served;
  logic            pick_take, go_pending;
  logic [2:0]      go_ctx;
  state_t          go_state;
  logic            phase_last, start_phase, issue_at_end;

  // The results of a single outlier item are taken eleven cycles after it is
  // issued, and a residual phase first writes the collector fourteen cycles
  // after its first item, so the next phase is chosen when the outlier item is
  // at most four cycles away and issues its first item three cycles before it
  // at the earliest.
  // post_hold (post_wait with post_end above zero or post_timer above four)
  // is kept in a flip-flop, because it gates the choice of every phase.
  assign res_block = post_hold || (issue_busy && issue_kind == T_RES);

  always_comb
    for (int c = 0; c < NCTX; c++)
      wants[c] = state[c] == S_PRED_WAIT || state[c] == S_ACC_WAIT ||
                 (state[c] == S_RES_WAIT && lev_ready[c] && !res_block) || (state[c] == S_OUT_WAIT && !out_reserved);

  always_comb begin
    for (int c = 0; c < NCTX; c++)
      above[c] = wants[c] && 3'(c) > last_served;
    pick_any = wants != '0;
    pick_ctx = '0;
    for (int c = NCTX - 1; c >= 0; c--)
      if (above == '0 ? wants[c] : above[c])
        pick_ctx = 3'(c);
  end

  assign pick_take = pick_any && !go_pending && !swap_busy;

  // post_now (post_wait with a zero timer) and issue_at_end (issue_count
  // equal to issue_end) are kept in flip-flops, because start_phase drives
  // the state of every context.
  assign phase_last  = issue_busy && !post_now && issue_at_end;
  assign start_phase = go_pending && (!issue_busy || phase_last);

  always_ff @(posedge clk) begin
    if (rst)
      go_pending <= 1'b0;
    else if (pick_take)
      go_pending <= 1'b1;
    else if (start_phase)
      go_pending <= 1'b0;
    if (pick_take) begin
      go_ctx   <= pick_ctx;
      go_state <= state[pick_ctx];
    end
  end

  always_ff @(posedge clk)
    if (rst)
      last_served <= 3'(NCTX - 1);
    else if (pick_take)
      last_served <= pick_ctx;

  // A prediction phase is a seed item, three gaps and the hit slots. An
  // accumulation phase is one gap or more and the kept layers, at least ten
  // cycles in all, because the drain of its sums takes ten. A residual phase
  // is the kept layers, followed later by the outlier items: one for each hit
  // slot, or a single one when no layer has a second hit. A record phase is
  // twelve identifiers and the record fields.

  // Fields of the chosen context, read as its phase starts
  logic [11:0] go_kept, go_first, go_chi2;
  logic [3:0]  go_num, go_hits;
  logic        go_multi;
  logic [3:0]  n_slots;
  logic        issue_multi;

  assign {go_kept, go_num, go_chi2} = issue_mem[go_ctx];
  assign {go_first, go_multi}       = first_mem[go_ctx];
  assign go_hits                    = hits_mem[go_ctx];
  assign kept_count                 = go_num;

  always_comb begin
    issue_layer = '0;
    for (int l = 11; l >= 0; l--)
      if (issue_mask[l])
        issue_layer = 4'(l);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy   <= 1'b0;
      item_valid   <= 1'b0;
      out_reserved <= 1'b0;
      post_wait    <= 1'b0;
      post_now     <= 1'b0;
      post_hold    <= 1'b0;
      issue_at_end <= 1'b0;
    end else begin
      item_valid <= 1'b0;

      // Outlier items take precedence, the phase holds its place
      if (post_wait && post_timer != 4'd0)
        post_timer <= post_timer - 4'd1;
      post_now  <= post_now ? post_index != post_end : post_wait && post_timer == 4'd1;
      post_hold <= post_now ? post_index != post_end : post_wait && (post_end != 4'd0 || post_timer > 4'd5);
      if (issue_busy && !post_now)
        issue_at_end <= issue_count + 6'd1 == issue_end;
      if (post_now) begin
        post_index <= post_index + 4'd1;
        if (post_index == post_end)
          post_wait <= 1'b0;
        item_ctx   <= post_item_ctx;
        item_valid <= 1'b1;
        item_type  <= T_POST;
        item_index <= post_index;
        item_keep  <= post_index < post_slots;
        item_first <= post_index == 4'd0;
        item_last  <= post_index == post_end;
      end else if (issue_busy) begin
        issue_count <= issue_count + 6'd1;
        if (issue_count == issue_end)
          issue_busy <= 1'b0;
        item_ctx   <= issue_ctx;
        item_valid <= 1'b1;
        item_keep  <= 1'b1;
        item_first <= 1'b0;
        item_last  <= issue_count == issue_end;
        case (issue_kind)
          T_PRED: begin
            item_type  <= issue_count == 6'd0 ? T_SEED : T_PRED;
            item_valid <= issue_count == 6'd0 || issue_count >= 6'd4;
            item_index <= 4'(issue_count - 6'd4);
            item_keep  <= 4'(issue_count - 6'd4) < n_slots;
            item_first <= issue_count == 6'd4;
          end
          T_ACC: begin
            item_type  <= T_ACC;
            item_valid <= issue_gaps == 4'd0;
            item_index <= issue_layer;
            if (issue_gaps != 4'd0)
              issue_gaps <= issue_gaps - 4'd1;
            else
              issue_mask <= issue_mask & (issue_mask - 12'd1);
          end
          T_RES: begin
            item_type  <= T_RES;
            item_index <= issue_layer;
            item_first <= issue_count == 6'd0;
            issue_mask <= issue_mask & (issue_mask - 12'd1);
            item_last  <= 1'b0;
            if (issue_count == issue_end) begin
              post_wait     <= 1'b1;
              post_now      <= 1'b0;
              post_hold     <= 1'b1;
              post_timer    <= 4'd10;
              post_item_ctx <= issue_ctx;
              post_index    <= '0;
              post_slots    <= n_slots;
              post_end      <= n_slots == 4'd0 || !issue_multi ? 4'd0 : n_slots - 4'd1;
            end
          end
          default: begin
            item_type  <= issue_count == 6'd12 ? T_OUT : T_ID;
            item_index <= issue_count[3:0];
            item_keep  <= issue_mask[0];
            issue_mask <= issue_mask >> 1;
            item_first <= issue_count == 6'd0;
          end
        endcase
      end

      if (start_phase) begin
        issue_busy   <= 1'b1;
        issue_at_end <= 1'b0;
        issue_ctx   <= go_ctx;
        issue_count <= '0;
        issue_mask  <= go_kept;
        n_slots     <= slot_count(go_hits);
        issue_multi <= go_multi;
        case (go_state)
          S_PRED_WAIT: begin
            issue_kind <= T_PRED;
            issue_end  <= 6'd3 + 6'(slot_count(go_hits) == 4'd0 ? 4'd1 : slot_count(go_hits));
          end
          S_ACC_WAIT: begin
            issue_kind <= T_ACC;
            issue_end  <= kept_count < 4'd9 ? 6'd9 : 6'(kept_count);
            issue_gaps <= kept_count < 4'd9 ? 4'd10 - kept_count : 4'd1;
          end
          S_RES_WAIT: begin
            issue_kind <= T_RES;
            issue_end  <= 6'(kept_count) - 6'd1;
          end
          default: begin
            issue_kind   <= T_OUT;
            issue_end    <= 6'd12;
            out_reserved <= 1'b1;
            builder_ctx  <= go_ctx;
          end
        endcase
      end

      if (builder_release)
        out_reserved <= 1'b0;
    end
  end

  lean_layer #(.NCTX(NCTX)) layer_unit (
    .clk, .rst,
    .in_valid(item_valid), .in_ctx(item_ctx), .in_type(item_type), .in_index(item_index),
    .in_keep(item_keep), .in_first(item_first), .in_last(item_last),
    .chi2_cut,
    .seed1_we(beat_accept && write_beat == 3'd1), .store_ctx(write_ctx), .store_data0(disp_data[71:36]),
    .store_data1(disp_data[35:18]),
    .k_we(table_done), .k_ctx(table_ctx), .k_data(tbl_rd_data[35:18]),
    .hit_addr(layer_hit_addr), .hit_even_data(even_b), .hit_odd_data(odd_b),
    .swap_we, .swap_ctx(post_ctx_q), .swap_layer(post_layer_q), .swap_slot(post_slot_q), .swap_busy,
    .delta_we(solve_delta_we), .delta_ctx(solve_delta_ctx), .delta_index(solve_delta_index),
    .delta_data(solve_delta_data),
    .weight_we, .weight_addr, .weight_data,
    .base_we, .base_addr, .base_data, .col0_we, .col0_addr, .col0_data,
    .pred_done, .pred_ctx, .pred_layers, .pred_multi,
    .acc_done, .acc_ctx,
    .post_done, .post_ctx, .post_outlier, .post_swap, .post_slot, .post_layer, .post_chi2,
    .id_valid, .id_layer, .id_value,
    .out_done, .out_a, .out_b, .out_c, .out_y0, .out_ty
  );

  // Solve unit, started with the drain's first pair in the cycle after acc_done.
  // acc_done can still be high in the first cycle of a reset, so the start
  // takes the reset term, or a one-cycle reset would solve a dropped candidate.
  always_ff @(posedge clk) begin
    solve_start <= acc_done && !rst;
    solve_ctx   <= acc_ctx;
  end

  shared_solve solve_unit (
    .clk, .rst, .pivot_floor,
    .start(solve_start), .start_ctx(solve_ctx),
    .base_we, .base_addr, .base_data, .col0_we, .col0_addr, .col0_data,
    .done(solve_done), .done_ctx(solve_done_ctx), .pivot(solve_pivot), .pivot_ctx(solve_pivot_ctx),
    .delta_we(solve_delta_we), .delta_ctx(solve_delta_ctx), .delta_index(solve_delta_index),
    .delta_data(solve_delta_data)
  );

  // Leverage requests wait in order of arrival, each with its context and
  // kept mask. A context has one request at most, because its residuals
  // wait for the weights, so eight entries never overflow.
  (* ram_style = "distributed" *) logic [14:0] lev_queue [0:7];
  logic [2:0]  lev_write, lev_read;
  logic [11:0] lev_mask;
  logic        lev_request;

  assign {lev_start_ctx, lev_mask} = lev_queue[lev_read];
  assign lev_start = lev_read != lev_write && !lev_busy;

  always_ff @(posedge clk) begin
    if (lev_request)
      lev_queue[lev_write] <= {event_ctx, event_kept};
    if (rst) begin
      lev_write <= '0;
      lev_read  <= '0;
    end else begin
      if (lev_request)
        lev_write <= lev_write + 3'd1;
      if (lev_start)
        lev_read <= lev_read + 3'd1;
    end
  end

  lean_leverage leverage_unit (
    .clk, .rst,
    .start(lev_start), .start_ctx(lev_start_ctx), .start_mask(lev_mask),
    .busy(lev_busy), .done(lev_done), .done_ctx(lev_done_ctx),
    .rom_addr_a, .rom_data_a, .rom_addr_b, .rom_data_b,
    .weight_we, .weight_addr, .weight_data
  );

  // Context steps. Every event names its context, and each event's new
  // values are formed once and written to that context only.

  // An outlier result is decided in the cycle after the layer unit reports
  // and applied in the next, which keeps the context reads off the write paths.
  logic [11:0] post_read_kept, post_read_swapped, post_bit;
  logic [3:0]  post_read_num;
  logic [1:0]  post_read_pass;
  logic [11:0] post_kept_old, post_swapped_old, post_swapped_new;
  logic [3:0]  post_num_old;
  logic [1:0]  post_pass;

  assign {post_read_kept, post_read_num, post_read_pass, post_read_swapped} = post_mem[post_ctx];
  assign post_bit = 12'd1 << post_layer;

  always_ff @(posedge clk) begin
    post_go          <= post_done && !rst;
    post_ctx_q       <= post_ctx;
    post_layer_q     <= post_layer;
    post_slot_q      <= post_slot;
    post_chi2_q      <= post_chi2;
    post_outlier_q   <= post_outlier;
    post_final       <= !post_outlier || post_read_pass == 2'd3;
    post_swapped     <= post_swap && (post_read_swapped & post_bit) == '0;
    post_kept_old    <= post_read_kept;
    post_kept        <= post_read_kept & ~post_bit;
    post_num_old     <= post_read_num;
    post_num         <= post_read_num - 4'd1;
    post_few         <= post_read_num < 4'd7;
    post_pass        <= post_read_pass + 2'd1;
    post_swapped_old <= post_read_swapped;
    post_swapped_new <= post_read_swapped | post_bit;
  end

  assign swap_we = post_go && !post_final && post_swapped;

  // A prediction result waits a cycle when an outlier result takes the
  // event port. Each kind comes at least five cycles after the one before.
  logic        pred_go, pred_fire, pred_few, pred_multi_q;
  logic [3:0]  pred_num;
  logic [2:0]  pred_ctx_q;
  logic [11:0] pred_layers_q;

  assign pred_fire = pred_go && !post_go;

  always_ff @(posedge clk) begin
    if (rst)
      pred_go <= 1'b0;
    else if (pred_done)
      pred_go <= 1'b1;
    else if (pred_fire)
      pred_go <= 1'b0;
    if (pred_done) begin
      pred_ctx_q    <= pred_ctx;
      pred_layers_q <= pred_layers;
      pred_multi_q  <= pred_multi;
      pred_few      <= count_ones(pred_layers) < 4'd6;
      pred_num      <= count_ones(pred_layers);
    end
  end

  // Event port of the fit fields
  assign post_drop = !post_final && !post_swapped;
  assign event_we  = post_go || pred_go;

  always_comb
    if (post_go) begin
      event_ctx     = post_ctx_q;
      event_kept    = post_drop ? post_kept : post_kept_old;
      event_num     = post_drop ? post_num : post_num_old;
      event_pass    = post_pass;
      event_swapped = !post_final && post_swapped ? post_swapped_new : post_swapped_old;
      event_chi2    = post_chi2_q;
    end else begin
      event_ctx     = pred_ctx_q;
      event_kept    = pred_layers_q;
      event_num     = pred_num;
      event_pass    = '0;
      event_swapped = '0;
      event_chi2    = '0;
    end

  always_ff @(posedge clk) begin
    if (event_we) begin
      issue_mem[event_ctx] <= {event_kept, event_num, event_chi2};
      post_mem[event_ctx]  <= {event_kept, event_num, event_pass, event_swapped};
    end
    if (pred_fire)
      first_mem[pred_ctx_q] <= {pred_layers_q, pred_multi_q};
    if (beat_accept && write_beat == 3'd0)
      hits_mem[write_ctx] <= disp_data[69:66];
    if (beat_accept && write_beat == 3'd1)
      region[write_ctx] <= region_index(load_tx, disp_data[53:36]);
  end

  always_ff @(posedge clk) begin
    if (beat_accept && write_beat == 3'd0)
      state[write_ctx] <= S_LOAD;
    if (beat_accept && write_beat == 3'd7) begin
      if (table_ready[write_ctx] || (table_done && table_ctx == write_ctx))
        state[write_ctx] <= S_PRED_WAIT;
      else
        state[write_ctx] <= S_TABLE;
    end

    if (table_done && state[table_ctx] == S_TABLE)
      state[table_ctx] <= S_PRED_WAIT;

    if (start_phase)
      case (go_state)
        S_PRED_WAIT: state[go_ctx] <= S_PRED;
        S_ACC_WAIT:  state[go_ctx] <= S_ACC;
        S_RES_WAIT:  state[go_ctx] <= S_RES;
        default:     state[go_ctx] <= S_OUT;
      endcase

    if (pred_fire) begin
      outcome[pred_ctx_q] <= END_FEW;
      if (pred_few)
        state[pred_ctx_q] <= S_OUT_WAIT;
      else
        state[pred_ctx_q] <= S_ACC_WAIT;
    end

    if (acc_done)
      state[acc_ctx] <= S_SOLVE;
    if (solve_done)
      state[solve_done_ctx] <= S_RES_WAIT;
    if (solve_pivot) begin
      outcome[solve_pivot_ctx] <= END_PIVOT;
      state[solve_pivot_ctx]   <= S_OUT_WAIT;
    end

    if (post_go) begin
      if (post_final) begin
        outcome[post_ctx_q] <= post_outlier_q ? END_CHI2 : END_FIT;
        state[post_ctx_q]   <= S_OUT_WAIT;
      end else if (post_swapped) begin
        state[post_ctx_q] <= S_ACC_WAIT;
      end else begin
        outcome[post_ctx_q] <= END_FEW;
        if (post_few)
          state[post_ctx_q] <= S_OUT_WAIT;
        else
          state[post_ctx_q] <= S_ACC_WAIT;
      end
    end

    // The builder holds the whole message from here, so the context is free
    if (builder_take)
      state[builder_ctx] <= S_IDLE;

    if (rst)
      for (int c = 0; c < NCTX; c++)
        state[c] <= S_IDLE;
  end

  // Leverage requests: a new kept mask needs new weights before its residuals
  assign lev_request = (pred_fire && !pred_few) || (post_go && post_drop && !post_few);

  always_ff @(posedge clk)
    if (rst)
      lev_ready <= '0;
    else begin
      if (lev_done)
        lev_ready[lev_done_ctx] <= 1'b1;
      if (lev_request)
        lev_ready[event_ctx] <= 1'b0;
    end

  // Timestamp for the record
  (* ram_style = "distributed" *) tstamp_t tstamp_mem [0:NCTX-1];

  always_ff @(posedge clk)
    if (beat_accept && write_beat == 3'd0)
      tstamp_mem[write_ctx] <= disp_tstamp;

  // Header fields of beat 0, from the hit-word EBR two cycles after the OUT
  // item is issued
  logic header_read_1, header_read_2;

  always_ff @(posedge clk) begin
    header_read_1 <= item_valid && item_type == T_OUT && !rst;
    header_read_2 <= header_read_1 && !rst;
  end

  // Result builder. The context's words are formed as its record phase
  // starts, and the fit fields are taken from the layer unit, which holds
  // them until the next record phase.
  logic           sending, record_start, track;
  logic [13:0]    ids [12];
  logic [35:0]    w0, w1;
  logic [7:0]     chi2_byte;
  logic [2:0]     beat;
  logic [19:0]    stamp;
  logic [11:0]    layers_used;
  logic [1:0]     go_outcome;

  assign builder_take = out_done;
  assign record_start = start_phase && go_state == S_OUT_WAIT;
  assign go_outcome   = outcome[go_ctx];

  always_ff @(posedge clk) begin
    if (id_valid)
      ids[id_layer] <= id_value;
    if (header_read_2)
      w0[23:0] <= {even_b[17:16], even_b[27:18], even_b[11:0]};
    if (record_start) begin
      track       <= go_outcome == END_FIT;
      stamp       <= tstamp_mem[go_ctx];
      layers_used <= go_kept;
      chi2_byte   <= go_chi2 > 12'd255 ? 8'd255 : go_chi2[7:0];
      if (go_outcome == END_FIT)
        w0[35:24] <= {REC_TRACK, 6'd0, go_num};
      else
        w0[35:24] <= {REC_FLAGGED, go_outcome == END_CHI2 ? 6'b000001 : go_outcome == END_FEW ? 6'b000010 : 6'b000100,
                      go_hits};
      w1 <= {go_kept, go_first & ~go_kept, go_outcome == END_CHI2 ? go_chi2 : 12'd0};
    end
    if (rst) begin
      sending         <= 1'b0;
      builder_release <= 1'b0;
    end else begin
      builder_release <= 1'b0;
      if (out_done) begin
        sending <= 1'b1;
        beat    <= '0;
      end else if (sending && res_ready) begin
        beat <= beat + 3'd1;
        if (beat == 3'd4) begin
          sending         <= 1'b0;
          builder_release <= 1'b1;
        end
      end
    end
  end

  assign res_valid = sending && !rst;
  assign res_last  = beat == 3'd4;

  always_comb
    case (beat)
      3'd0:    res_data = {w0, track ? {out_a, out_y0} : w1};
      3'd1:    res_data = track ? {out_b, out_ty, out_c, 10'd0, chi2_byte} : '0;
      3'd2:    res_data = {2'd0, ids[4], ids[3], ids[2], ids[1], ids[0]};
      3'd3:    res_data = {2'd0, ids[9], ids[8], ids[7], ids[6], ids[5]};
      default: res_data = {12'd0, stamp, layers_used, ids[11], ids[10]};
    endcase

  // Busy contexts
  always_ff @(posedge clk)
    contexts_busy <= 3'(NCTX) - idle_count;

endmodule
