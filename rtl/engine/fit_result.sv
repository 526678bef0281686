// Result message builder for the fit engine
//
// Takes one finished context at a time, lowest number first. It looks up the
// hit identifier of the kept slot on each of the twelve layers, one layer a
// cycle, then sends the five beats of the result message with valid/ready.
// The context is released to the engine when the last beat is taken.
module fit_result import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic [5:0]  pending,           // contexts with a finished fit
  output logic        release_valid,
  output logic [2:0]  release_ctx,

  // identifier store, asynchronous read
  output logic [5:0]  id_addr,
  input  logic [27:0] id_rdata,

  // result rows written by the core, asynchronous read
  output logic [2:0]  row_ctx,
  input  logic [59:0] row0,              // {kind, flags, hits, kept}, w1
  input  logic [71:0] row1,              // w2, w3
  input  logic [47:0] row_slots,         // kept slot of each layer

  output beat_t       res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready
);

  typedef enum logic [2:0] {S_IDLE, S_SCAN, S_BEAT0, S_BEAT1, S_BEAT2, S_BEAT3, S_BEAT4, S_LAST} state_t;
  state_t state;

  logic [2:0]  ctx;
  logic [3:0]  layer;
  logic [HITID_W-1:0] layer_id [N_LAYERS];
  logic [11:0] kept;
  logic [3:0]  slot;
  logic        beat_taken;

  assign beat_taken = res_valid & res_ready;
  assign row_ctx    = ctx;
  assign kept       = row0[47:36];
  assign slot       = row_slots[4*layer +: 4];

  // Identifier rows: 0 candidate and event number, 1 timestamp, 2 to 7 two hit slots each
  always_comb begin
    case (state)
      S_SCAN:  id_addr = {ctx, 3'(3'd2 + slot[3:1])};
      S_BEAT4: id_addr = {ctx, 3'd1};
      default: id_addr = {ctx, 3'd0};
    endcase
  end

  function automatic logic [2:0] lowest(input logic [5:0] mask);
    lowest = 3'd0;
    for (int i = 5; i >= 0; i--)
      if (mask[i]) lowest = 3'(i);
  endfunction

  beat_t next_beat;

  always_comb begin
    next_beat = '0;
    case (state)
      S_BEAT0: next_beat = {row0[59:48], id_rdata[23:0], row0[35:0]};
      S_BEAT1: next_beat = row1;
      S_BEAT2: for (int l = 0; l < 5; l++) next_beat[HITID_W*l +: HITID_W] = layer_id[l];
      S_BEAT3: for (int l = 0; l < 5; l++) next_beat[HITID_W*l +: HITID_W] = layer_id[5+l];
      S_BEAT4: begin
        for (int l = 0; l < 2; l++) next_beat[HITID_W*l +: HITID_W] = layer_id[10+l];
        next_beat[39:28] = kept;
        next_beat[59:40] = id_rdata[19:0];
      end
      default: ;
    endcase
  end

  // Combinational, so the context leaves the pending set before the next pick
  assign release_valid = (state == S_LAST) && beat_taken;
  assign release_ctx   = ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= S_IDLE;
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      case (state)
        S_IDLE:
          if (pending != '0) begin
            ctx   <= lowest(pending);
            layer <= 4'd0;
            state <= S_SCAN;
          end

        S_SCAN: begin
          layer_id[layer] <= kept[layer] ? (slot[0] ? id_rdata[27:14] : id_rdata[13:0]) : '0;
          layer <= layer + 4'd1;
          if (layer == 4'd11)
            state <= S_BEAT0;
        end

        // Each S_BEATn loads the beat that goes out next
        S_BEAT0, S_BEAT1, S_BEAT2, S_BEAT3, S_BEAT4:
          if (!res_valid || beat_taken) begin
            res_data  <= next_beat;
            res_valid <= 1'b1;
            res_last  <= (state == S_BEAT4);
            state     <= state_t'(state + 3'd1);
          end

        S_LAST:
          if (beat_taken) begin
            res_valid <= 1'b0;
            res_last  <= 1'b0;
            state     <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
