// One receive lane: comma alignment, 8b/10b decode and delay training
//
// Four bits a cycle come from the IDDRX2F. A gearbox cuts them into 10-bit
// symbols, and a comma search over every bit offset realigns it whenever a
// K28.5 turns up off its boundary. Training sweeps the DELAYF over all taps
// on live traffic, marks each tap good when a watch window shows no code
// error and no misplaced comma, and parks the delay in the middle of the
// longest good run.
module link_lane #(
  parameter int WATCH_CYCLES = 128,
  parameter int SETTLE_CYCLES = 16,
  parameter int MIN_EYE_TAPS = 8
) (
  input  logic       clk,            // rx_sclk
  input  logic       rst,
  input  logic       retrain,        // level; holds training at its start

  input  logic [3:0] bits,           // bit 0 first on the wire

  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,

  output logic       trained,
  output logic       aligned,
  output logic       misalign,       // one cycle, a comma off the symbol boundary
  output logic       sym_valid,
  output logic [7:0] sym_data,
  output logic       sym_k,
  output logic       sym_err
);

  localparam logic [9:0] COMMA_NEG = 10'b0101111100;   // K28.5 sent at RD-
  localparam logic [9:0] COMMA_POS = 10'b1010000011;   // K28.5 sent at RD+

  // Gearbox and comma search; the search looks at next cycle's window, so
  // its result is a register by the time the gearbox uses it
  logic [3:0]  bits_q;
  logic [12:0] history;
  logic [16:0] window;
  logic [16:0] window_next;
  logic [12:0] gear_buf;
  logic [3:0]  gear_count;
  logic        gear_emit;
  logic [3:0]  comma_hit;
  logic [4:0]  comma_at;
  logic [16:0] joined;

  assign window = {bits_q, history};
  assign window_next = {bits, window[16:4]};

  always_ff @(posedge clk) begin
    bits_q <= bits;
    history <= window[16:4];
    comma_hit <= '0;
    comma_at <= 5'd0;
    for (int s = 4; s < 8; s++) begin
      if ((window_next[s +: 10] == COMMA_NEG) || (window_next[s +: 10] == COMMA_POS)) begin
        comma_hit[s-4] <= 1'b1;
        comma_at <= 5'(s);
      end
    end
  end

  always_comb begin
    joined = 17'(gear_buf) | (17'(bits_q) << gear_count);
    gear_emit = (gear_count >= 4'd6);
  end

  logic       code_valid;
  logic [9:0] code;
  logic       code_realign;
  logic       in_place;

  assign in_place = gear_emit && comma_at == 5'd13 - 5'(gear_count);

  always_ff @(posedge clk) begin
    code_valid <= 1'b0;
    code_realign <= 1'b0;
    misalign <= 1'b0;

    if (comma_hit != '0 && !in_place) begin
      // Comma off the current boundary: restart the gearbox right after it
      code <= window[comma_at +: 10];
      code_valid <= 1'b1;
      code_realign <= 1'b1;
      misalign <= aligned;
      gear_buf <= 13'(bits_q >> (comma_at - 5'd3));
      gear_count <= 4'(5'd7 - comma_at);
    end else if (gear_emit) begin
      code <= joined[9:0];
      code_valid <= aligned || comma_hit != '0;
      code_realign <= !aligned && comma_hit != '0;
      gear_buf <= 13'(joined >> 10);
      gear_count <= gear_count - 4'd6;
    end else begin
      gear_buf <= joined[12:0];
      gear_count <= gear_count + 4'd4;
    end

    if (rst) begin
      gear_count <= '0;
      gear_buf <= '0;
      code_valid <= 1'b0;
      misalign <= 1'b0;
    end
  end

  // Decode; a realigning comma sets the running disparity from its own form
  logic       disparity;
  logic       dec_rd_in;
  logic [7:0] dec_data;
  logic       dec_k;
  logic       dec_err;
  logic       dec_rd_out;

  assign dec_rd_in = code_realign ? (code == COMMA_POS) : disparity;

  dec8b10b u_dec (
    .code(code), .rd_in(dec_rd_in),
    .data(dec_data), .k(dec_k), .code_err(dec_err), .rd_out(dec_rd_out)
  );

  always_ff @(posedge clk) begin
    sym_valid <= code_valid && !rst;
    if (code_valid) begin
      sym_data <= dec_data;
      sym_k <= dec_k;
      sym_err <= dec_err;
      disparity <= dec_rd_out;
    end
    if (rst || retrain) aligned <= 1'b0;
    else if (code_realign) aligned <= 1'b1;
  end

  // Delay training
  typedef enum logic [2:0] {T_LOAD, T_SETTLE, T_WATCH, T_STEP, T_BACK, T_DONE} train_t;

  train_t     train_state;
  logic [6:0] tap;
  logic [7:0] timer;
  logic       tap_bad;
  logic [6:0] run_start;
  logic [7:0] run_len;
  logic [6:0] best_start;
  logic [7:0] best_len;
  logic [6:0] target;

  assign trained = (train_state == T_DONE);

  always_ff @(posedge clk) begin
    delay_move <= 1'b0;

    case (train_state)
      T_LOAD: begin
        delay_loadn <= 1'b0;
        delay_direction <= 1'b0;
        tap <= '0;
        tap_bad <= 1'b0;
        run_len <= '0;
        best_len <= '0;
        timer <= 8'(SETTLE_CYCLES);
        if (!retrain) train_state <= T_SETTLE;
      end

      // A realignment while the delay settles also marks the tap bad
      T_SETTLE: begin
        delay_loadn <= 1'b1;
        if (misalign) tap_bad <= 1'b1;
        if (timer == 0) begin
          timer <= 8'(WATCH_CYCLES - 1);
          train_state <= T_WATCH;
        end else begin
          timer <= timer - 1'b1;
        end
      end

      T_WATCH: begin
        if ((sym_valid && sym_err) || misalign || !aligned) tap_bad <= 1'b1;
        if (timer == 0) begin
          if (tap_bad || (sym_valid && sym_err) || misalign || !aligned) begin
            run_len <= '0;
          end else begin
            if (run_len == 0) run_start <= tap;
            run_len <= run_len + 1'b1;
            if (run_len + 1'b1 > best_len) begin
              best_len <= run_len + 1'b1;
              best_start <= (run_len == 0) ? tap : run_start;
            end
          end
          train_state <= T_STEP;
        end else begin
          timer <= timer - 1'b1;
        end
      end

      T_STEP: begin
        timer <= 8'(SETTLE_CYCLES);
        tap_bad <= 1'b0;
        if (tap == 7'd127) begin
          target <= best_start + 7'(best_len >> 1);
          delay_direction <= 1'b1;
          if (best_len >= 8'(MIN_EYE_TAPS)) train_state <= T_BACK;
          else                              train_state <= T_LOAD;
        end else begin
          delay_move <= 1'b1;
          tap <= tap + 1'b1;
          train_state <= T_SETTLE;
        end
      end

      // One step every other cycle so MOVE has a low phase between pulses
      T_BACK: begin
        if (tap == target) begin
          train_state <= T_DONE;
        end else if (!delay_move) begin
          delay_move <= 1'b1;
          tap <= tap - 1'b1;
        end
      end

      default: ;
    endcase

    if (rst || retrain) train_state <= T_LOAD;
  end

endmodule
