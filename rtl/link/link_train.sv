// Delay training sequence, shared by the four lanes
//
// The four DELAYFs sweep all 128 taps upward together on live traffic. At
// each tap the lanes wait SETTLE_CYCLES for the delay to settle, watch the
// traffic for WATCH_CYCLES, and each lane keeps its own runs of good taps.
// At the top every lane steps back to the middle of its own longest run; if
// any lane found no run of MIN_EYE_TAPS, the sweep starts again for all.
module link_train #(
  parameter int WATCH_CYCLES = 128,
  parameter int SETTLE_CYCLES = 16
) (
  input  logic       clk,             // rx_sclk
  input  logic       retrain,         // level; holds the sequence at its start

  input  logic [3:0] eye_found,       // lane's best run is long enough
  input  logic [3:0] back_done,       // lane is back in the middle of its run

  output logic       clear,           // lanes forget their runs
  output logic       settle,
  output logic       watch,
  output logic       judge,           // one cycle, the end of a tap
  output logic       step,            // one cycle, up one tap or, at the top, turn back
  output logic       top,             // the sweep is at its last tap
  output logic       back,
  output logic [6:0] tap,
  output logic       delay_loadn,
  output logic       delay_direction,
  output logic       trained
);

  typedef enum logic [2:0] {T_LOAD, T_SETTLE, T_WATCH, T_JUDGE, T_STEP, T_BACK, T_DONE} train_t;

  train_t     state;
  logic [7:0] timer;
  logic       back_odd;

  assign clear = (state == T_LOAD);
  assign settle = (state == T_SETTLE);
  assign watch = (state == T_WATCH);
  assign judge = (state == T_JUDGE);
  assign step = (state == T_STEP);
  assign back = (state == T_BACK);
  assign trained = (state == T_DONE);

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
        if (top) begin
          delay_direction <= 1'b1;
          if (eye_found == 4'hF) state <= T_BACK;
          else                   state <= T_LOAD;
        end else begin
          state <= T_SETTLE;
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
    if (state == T_STEP || (state == T_BACK && back_odd))
      tap <= tap + ((top || state == T_BACK) ? 7'h7F : 7'h01);

    if (retrain) state <= T_LOAD;
  end

endmodule
