// Delay training of the four lanes
//
// The four DELAYFs sweep all 128 taps upward together on live traffic. At
// each tap the lanes wait SETTLE_CYCLES for the delay to settle and watch
// the traffic for WATCH_CYCLES, and each lane reports whether the tap was
// bad. The runs of good taps are kept here for all four lanes, judged one
// lane a cycle. At the top every lane steps back to the middle of its own
// longest run; if any lane found no run of MIN_EYE_TAPS, the sweep starts
// again for all.
module link_train #(
  parameter int WATCH_CYCLES = 128,
  parameter int SETTLE_CYCLES = 16,
  parameter int MIN_EYE_TAPS = 8
) (
  input  logic       clk,             // rx_sclk
  input  logic       retrain,         // level; holds the sequence at its start

  input  logic [3:0] tap_bad,         // lane saw an error at this tap

  output logic       settle,
  output logic       watch,
  output logic       forget,          // lanes clear their bad flags
  output logic       back,            // way back, lanes drop their alignment
  output logic [3:0] delay_move,
  output logic       delay_loadn,
  output logic       delay_direction,
  output logic       trained
);

  typedef enum logic [2:0] {T_LOAD, T_SETTLE, T_WATCH, T_JUDGE, T_STEP, T_BACK, T_DONE} train_t;

  train_t     state;
  logic [7:0] timer;
  logic [6:0] tap;
  logic       top;
  logic       back_odd;
  logic       step;

  // Runs of good taps, one record a lane. The records form a ring that
  // turns once in the four cycles after each judge, one lane a cycle, so the
  // lane being judged is always in slot 0 and no record is selected by lane
  // number. Outside those cycles slot n holds lane n. The bad flags and the
  // tap are taken at the judge, so the sweep goes on meanwhile, and only at
  // the top does the step wait for the ring. A record keeps the middle of
  // its present run, which moves up one tap for every second good tap, and
  // the middle of its best run, since only the middle is needed on the way
  // back.
  logic [3:0][6:0] run_mid;
  logic [3:0][7:0] run_len;
  logic [3:0][6:0] best_mid;
  logic [3:0][7:0] best_len;
  logic [3:0]      eye_found;
  logic [3:0]      back_done;
  logic [3:0]      judging = '0;
  logic [3:0]      judge_bad;
  logic [6:0]      judge_tap;
  logic            judge_first;

  assign step = (state == T_STEP) && (!top || judging == 0);
  assign settle = (state == T_SETTLE);
  assign watch = (state == T_WATCH);
  assign forget = (state == T_LOAD) || step;
  assign back = (state == T_BACK);
  assign trained = (state == T_DONE);

  always_comb
    for (int n = 0; n < 4; n++) eye_found[n] = (best_len[n] >= 8'(MIN_EYE_TAPS));

  // The first tap of a sweep starts every lane afresh, so the records need
  // no clearing
  always_ff @(posedge clk) begin
    logic [6:0] middle;
    logic [7:0] length;
    logic       best;

    middle = (judge_first || run_len[0] == 0) ? judge_tap : run_mid[0] + 7'(run_len[0][0]);
    length = judge_first ? 8'd1 : run_len[0] + 1'b1;
    best = judge_first || run_len[0] >= best_len[0];

    if (judging != 0) begin
      for (int n = 0; n < 3; n++) begin
        run_mid[n] <= run_mid[n + 1];
        run_len[n] <= run_len[n + 1];
        best_mid[n] <= best_mid[n + 1];
        best_len[n] <= best_len[n + 1];
      end
      run_mid[3] <= middle;
      run_len[3] <= judge_bad[0] ? 8'd0 : length;
      best_mid[3] <= best_mid[0];
      best_len[3] <= judge_first ? 8'd0 : best_len[0];
      if (!judge_bad[0] && best) begin
        best_mid[3] <= middle;
        best_len[3] <= length;
      end
    end
    judging <= judging << 1;
    judge_bad <= judge_bad >> 1;

    if (state == T_JUDGE) begin
      judging <= 4'b0001;
      judge_bad <= tap_bad;
      judge_tap <= tap;
      judge_first <= (tap == 0);
    end
  end

  // Way back. A lane moves on every other cycle while the tap counts down,
  // and stops when the tap meets the middle of its best run.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      delay_move[n] <= 1'b0;
      if (step) begin
        if (top) back_done[n] <= (best_mid[n] == 7'd127);
        else     delay_move[n] <= 1'b1;
      end
      if (state == T_BACK && !back_done[n] && !delay_move[n]) begin
        delay_move[n] <= 1'b1;
        back_done[n] <= (tap == best_mid[n]);
      end
      if (state == T_LOAD) back_done[n] <= 1'b0;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    case (state)
      T_LOAD: begin
        delay_loadn <= 1'b0;
        delay_direction <= 1'b0;
        tap <= '0;
        timer <= 8'(SETTLE_CYCLES);
        state <= T_SETTLE;
      end

      T_SETTLE: begin
        delay_loadn <= 1'b1;
        if (timer == 0) begin
          timer <= 8'(WATCH_CYCLES - 1);
          state <= T_WATCH;
        end else begin
          timer <= timer - 1'b1;
        end
      end

      T_WATCH: begin
        if (timer == 0) state <= T_JUDGE;
        else            timer <= timer - 1'b1;
      end

      T_JUDGE: begin
        top <= (tap == 7'd127);
        state <= T_STEP;
      end

      T_STEP: begin
        timer <= 8'(SETTLE_CYCLES);
        back_odd <= 1'b0;
        if (!top) begin
          state <= T_SETTLE;
        end else if (step) begin
          delay_direction <= 1'b1;
          if (eye_found == 4'hF) state <= T_BACK;
          else                   state <= T_LOAD;
        end
      end

      T_BACK: begin
        back_odd <= !back_odd;
        if (back_done == 4'hF) state <= T_DONE;
      end

      default: ;
    endcase

    // Up one tap a step during the sweep. At the top the tap turns to 126
    // and then counts down on every odd cycle of the way back, so a lane
    // stepping on the even cycles stops when the tap meets its middle.
    if (step || (state == T_BACK && back_odd))
      tap <= tap + ((top || state == T_BACK) ? 7'h7F : 7'h01);

    if (retrain) state <= T_LOAD;
  end

endmodule
