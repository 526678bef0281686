// Fit engine: six candidate contexts sharing eight multipliers
//
// A candidate is written into an idle context as it arrives, its region's
// field-table entry is read, and the context then runs the fit program in
// the core's barrel, which gives each context every sixth cycle. A finished
// context waits for the result builder, which sends its five-beat message
// and hands the context back.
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

  localparam int N_CTX = 6;

  typedef enum logic [2:0] {C_IDLE, C_LOAD, C_TABLE, C_FIT, C_RESULT} ctx_state_t;
  ctx_state_t ctx_state [N_CTX];

  logic       core_start;
  logic [2:0] core_start_ctx;

  // Context allocation
  logic [N_CTX-1:0] idle_mask;
  logic [2:0]       alloc_ctx;
  logic [2:0]       idle_count;

  always_comb begin
    alloc_ctx  = 3'd0;
    idle_count = 3'd0;
    for (int c = N_CTX - 1; c >= 0; c--) begin
      idle_mask[c] = (ctx_state[c] == C_IDLE);
      if (idle_mask[c]) alloc_ctx = 3'(c);
    end
    for (int c = 0; c < N_CTX; c++)
      idle_count = idle_count + 3'(idle_mask[c]);
  end

  // Intake
  logic       loading, free_q;
  logic [2:0] load_ctx;
  logic [2:0] load_beat;
  logic       beat_accept, first_accept;
  logic [2:0] write_ctx, write_beat;

  // The registered outputs are also held low by rst itself, so that no port
  // takes a transfer in the first cycle of a reset
  assign free = free_q & ~rst;

  assign first_accept = disp_valid & disp_first & free & ~loading;
  assign beat_accept  = first_accept | (disp_valid & loading);
  assign write_ctx    = first_accept ? alloc_ctx : load_ctx;
  assign write_beat   = first_accept ? 3'd0 : load_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading   <= 1'b0;
      load_beat <= 3'd0;
      free_q    <= 1'b0;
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

      // The dispatcher starts the next candidate eight cycles after beat 0
      // at the earliest, so one cycle of lag here is safe.
      free_q <= first_accept ? (idle_count > 3'd1) : (idle_count != 3'd0);
    end
  end

  // Candidate store, eight rows of 72 bits a context
  beat_t cand_mem [0:8*N_CTX-1];
  logic [5:0] cand_raddr;
  beat_t      cand_rdata;

  always_ff @(posedge clk)
    if (beat_accept)
      cand_mem[{write_ctx, write_beat}] <= disp_data;

  assign cand_rdata = cand_mem[cand_raddr];

  // Identifier store for the result builder
  logic [27:0] id_mem [0:8*N_CTX-1];
  logic [27:0] id_wdata;
  tstamp_t     timestamp_hold;
  logic [5:0]  id_raddr;
  logic [27:0] id_rdata;

  always_comb begin
    case (write_beat)
      3'd0:    id_wdata = {4'd0, disp_data[53:52], disp_data[63:54], disp_data[47:36]};
      3'd1:    id_wdata = {8'd0, timestamp_hold};
      default: id_wdata = {disp_data[31:18], disp_data[67:54]};
    endcase
  end

  always_ff @(posedge clk)
    if (first_accept)
      timestamp_hold <= disp_tstamp;

  always_ff @(posedge clk)
    if (beat_accept)
      id_mem[{write_ctx, write_beat}] <= id_wdata;

  assign id_rdata = id_mem[id_raddr];

  // Region of each loaded candidate
  logic signed [17:0] seed_tx;
  logic [10:0] region [N_CTX];

  always_ff @(posedge clk) begin
    if (first_accept)
      seed_tx <= disp_data[17:0];
    if (beat_accept && write_beat == 3'd1)
      region[load_ctx] <= region_index(seed_tx, disp_data[53:36]);
  end

  // Table reads
  logic [N_CTX-1:0] table_waiting, table_issued;
  logic [2:0]       table_ctx, request_ctx;
  logic             table_accept;
  logic [2:0]       table_flight [2];
  logic [1:0]       flight_valid;
  logic             table_req;
  logic [17:0]      k_value [N_CTX];

  always_comb begin
    table_ctx = 3'd0;
    for (int c = N_CTX - 1; c >= 0; c--) begin
      table_waiting[c] = (ctx_state[c] == C_TABLE) & ~table_issued[c];
      if (table_waiting[c]) table_ctx = 3'(c);
    end
  end

  assign tbl_rd_en    = table_req & ~rst;
  assign table_accept = tbl_rd_en & ~tbl_rd_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_req    <= 1'b0;
      table_issued <= '0;
    end else begin
      if (table_accept) begin
        table_req <= 1'b0;
        table_issued[request_ctx] <= 1'b1;
      end else if (!table_req && table_waiting != '0) begin
        table_req   <= 1'b1;
        tbl_rd_addr <= region[table_ctx];
        request_ctx <= table_ctx;
      end
      if (core_start)
        table_issued[core_start_ctx] <= 1'b0;
    end
  end

  // An answer is taken only for a request accepted since the last reset,
  // because the port still answers a request that a reset has dropped
  always_ff @(posedge clk) begin
    if (rst)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[0], table_accept};
    table_flight[0] <= request_ctx;
    table_flight[1] <= table_flight[0];
    if (tbl_rd_valid && flight_valid[1])
      k_value[table_flight[1]] <= tbl_rd_data[35:18];
  end

  // Fit core
  logic        core_done;
  logic [2:0]  core_done_ctx;
  logic        res_we;
  logic [2:0]  res_wctx;
  logic [59:0] res_row0_w;
  logic [71:0] res_row1_w;
  logic [47:0] res_slots_w;

  always_ff @(posedge clk) begin
    core_start     <= tbl_rd_valid & flight_valid[1] & ~rst;
    core_start_ctx <= table_flight[1];
  end

  fit_core core (
    .clk, .rst,
    .start     (core_start),
    .start_ctx (core_start_ctx),
    .k_value,
    .cand_addr (cand_raddr),
    .cand_data (cand_rdata),
    .chi2_cut, .pivot_floor,
    .res_we,
    .res_ctx   (res_wctx),
    .res_row0  (res_row0_w),
    .res_row1  (res_row1_w),
    .res_slots (res_slots_w),
    .done      (core_done),
    .done_ctx  (core_done_ctx)
  );

  // Result rows of each context
  logic [59:0] res_row0_mem [0:7];
  logic [71:0] res_row1_mem [0:7];
  logic [47:0] res_slots_mem [0:7];
  logic [2:0]  res_rctx;

  always_ff @(posedge clk)
    if (res_we) begin
      res_row0_mem[res_wctx]  <= res_row0_w;
      res_row1_mem[res_wctx]  <= res_row1_w;
      res_slots_mem[res_wctx] <= res_slots_w;
    end

  // Result builder
  logic [N_CTX-1:0] result_pending;
  logic             release_valid;
  logic [2:0]       release_ctx;
  logic             result_valid;

  always_comb
    for (int c = 0; c < N_CTX; c++)
      result_pending[c] = (ctx_state[c] == C_RESULT);

  fit_result result (
    .clk, .rst,
    .pending   (result_pending),
    .release_valid, .release_ctx,
    .id_addr   (id_raddr),
    .id_rdata,
    .row_ctx   (res_rctx),
    .row0      (res_row0_mem[res_rctx]),
    .row1      (res_row1_mem[res_rctx]),
    .row_slots (res_slots_mem[res_rctx]),
    .res_data, .res_valid(result_valid), .res_last, .res_ready
  );

  assign res_valid = result_valid & ~rst;

  // Context states
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < N_CTX; c++) ctx_state[c] <= C_IDLE;
    end else begin
      for (int c = 0; c < N_CTX; c++) begin
        if (first_accept && alloc_ctx == 3'(c))
          ctx_state[c] <= C_LOAD;
        if (beat_accept && loading && load_beat == 3'd7 && load_ctx == 3'(c))
          ctx_state[c] <= C_TABLE;
        if (core_start && core_start_ctx == 3'(c))
          ctx_state[c] <= C_FIT;
        if (core_done && core_done_ctx == 3'(c))
          ctx_state[c] <= C_RESULT;
        if (release_valid && release_ctx == 3'(c))
          ctx_state[c] <= C_IDLE;
      end
    end
  end

  always_ff @(posedge clk)
    contexts_busy <= rst ? 3'd0 : 3'(N_CTX) - idle_count;

endmodule
