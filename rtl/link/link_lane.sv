// One receive lane: comma alignment, 8b/10b decode and the lane's part of
// delay training
//
// Four bits a cycle come from the IDDRX2F into a 17-bit window, and a
// symbol is cut from the window wherever the boundary pointer says. A comma
// search over the four new bit offsets moves the pointer whenever a K28.5
// turns up off the boundary. During training the lane marks each tap good
// when a watch window shows no code error and no misplaced comma, and at the
// end steps its DELAYF back to the middle of its longest good run.
module link_lane #(
  parameter int MIN_EYE_TAPS = 8
) (
  input  logic       clk,            // rx_sclk
  input  logic       rst,
  input  logic       retrain,        // level; drops the alignment

  input  logic [3:0] bits,           // bit 0 first on the wire

  // shared training sequence
  input  logic       train_clear,
  input  logic       train_settle,
  input  logic       train_watch,
  input  logic       train_judge,
  input  logic       train_step,
  input  logic       train_top,
  input  logic       train_back,
  input  logic [6:0] train_tap,
  output logic       eye_found,
  output logic       back_done,
  output logic       delay_move,

  output logic       aligned,
  output logic       misalign,       // one cycle, a comma off the symbol boundary
  output logic       sym_valid,
  output logic [7:0] sym_data,
  output logic       sym_k,
  output logic       sym_err
);

  localparam logic [9:0] COMMA_NEG = 10'b0101111100;   // K28.5 sent at RD-
  localparam logic [9:0] COMMA_POS = 10'b1010000011;   // K28.5 sent at RD+

  // Window and comma search. The bits go straight into a register, the
  // search looks at the newest window, and symbols are cut one cycle later
  // from the same window, once the search result is a register too.
  logic [3:0]  bits_q;
  logic [12:0] history;
  logic [16:0] search;
  logic [16:0] window;
  logic        comma_hit;
  logic [1:0]  comma_at;          // the comma starts at window bit 4 + comma_at
  logic        comma_rd;          // running disparity in front of it, from its form

  assign search = {bits_q, history};

  always_ff @(posedge clk) begin
    logic [3:0] neg;
    logic [3:0] pos;
    for (int s = 0; s < 4; s++) begin
      neg[s] = (search[4 + s +: 10] == COMMA_NEG);
      pos[s] = (search[4 + s +: 10] == COMMA_POS);
    end
    bits_q <= bits;
    history <= search[16:4];
    window <= search;
    comma_hit <= (neg | pos) != 0;
    comma_at <= {neg[2] | pos[2] | neg[3] | pos[3], neg[1] | pos[1] | neg[3] | pos[3]};
    comma_rd <= (pos != 0);
  end

  // Symbol boundary. The next symbol starts at window bit `boundary` (4 to
  // 13); it is cut when it lies whole in the window, at bits 4 to 7.
  logic [3:0] boundary;
  logic       realign;
  logic       cut;
  logic [1:0] cut_at;
  logic       code_valid;
  logic [9:0] code;
  logic       code_realign;
  logic       code_rd;

  assign realign = comma_hit && boundary != {2'b01, comma_at};
  assign cut = realign || boundary[3:2] == 2'b01;
  assign cut_at = realign ? comma_at : boundary[1:0];

  always_ff @(posedge clk) begin
    code <= window[4 + cut_at +: 10];
    code_valid <= cut && (aligned || comma_hit);
    code_realign <= comma_hit && (realign || !aligned);
    code_rd <= comma_rd;
    misalign <= realign && aligned;
    if (cut) boundary <= {2'b00, cut_at} + 4'd10;
    else     boundary <= boundary - 4'd4;

    if (rst) begin
      boundary <= 4'd4;
      code_valid <= 1'b0;
      misalign <= 1'b0;
    end
  end

  // Running disparity; a realigning comma sets it from its own form
  logic       disparity;
  logic       rd_in;
  logic       dec_valid;
  logic [9:0] dec_code;
  logic       dec_rd;

  assign rd_in = code_realign ? code_rd : disparity;

  always_ff @(posedge clk) begin
    logic [2:0] ones6;
    logic [2:0] ones4;
    ones6 = '0;
    ones4 = '0;
    for (int i = 0; i < 6; i++) ones6 += 3'(code[i]);
    for (int i = 6; i < 10; i++) ones4 += 3'(code[i]);

    if (code_valid) begin
      if (ones4 == 3'd3)      disparity <= 1'b1;
      else if (ones4 == 3'd1) disparity <= 1'b0;
      else if (ones6 == 3'd4) disparity <= 1'b1;
      else if (ones6 == 3'd2) disparity <= 1'b0;
      else                    disparity <= rd_in;
    end
    dec_valid <= code_valid && !rst;
    dec_code <= code;
    dec_rd <= rd_in;
  end

  // Decode
  logic [7:0] dec_data;
  logic       dec_k;
  logic       dec_err;

  dec8b10b u_dec (
    .code(dec_code), .rd_in(dec_rd),
    .data(dec_data), .k(dec_k), .code_err(dec_err), .rd_out()
  );

  always_ff @(posedge clk) begin
    sym_valid <= dec_valid && !rst;
    sym_data <= dec_data;
    sym_k <= dec_k;
    sym_err <= dec_err;
    if (rst || retrain) aligned <= 1'b0;
    else if (code_realign) aligned <= 1'b1;
  end

  // Eye search. The sequence is shared (link_train); each lane marks a tap
  // bad on a code error, a lost or misplaced comma, and keeps its runs of
  // good taps. On the way back from the top tap the sequence's tap counts
  // down one step every other cycle, so MOVE has a low phase between
  // pulses, and the lane stops when the tap meets the middle of its longest
  // run.
  logic       tap_bad;
  logic [6:0] run_start;
  logic [7:0] run_len;
  logic [6:0] best_start;
  logic [7:0] best_len;
  logic [6:0] middle;

  assign middle = best_start + 7'(best_len >> 1);
  assign eye_found = (best_len >= 8'(MIN_EYE_TAPS));

  always_ff @(posedge clk) begin
    delay_move <= 1'b0;

    if ((train_settle && misalign) || (train_watch && ((sym_valid && sym_err) || misalign || !aligned)))
      tap_bad <= 1'b1;

    if (train_judge) begin
      if (tap_bad) begin
        run_len <= '0;
      end else begin
        if (run_len == 0) run_start <= train_tap;
        run_len <= run_len + 1'b1;
        if (run_len >= best_len) begin
          best_len <= run_len + 1'b1;
          best_start <= (run_len == 0) ? train_tap : run_start;
        end
      end
    end

    if (train_step) begin
      tap_bad <= 1'b0;
      if (train_top) begin
        back_done <= (middle == 7'd127);
      end else begin
        delay_move <= 1'b1;
      end
    end

    if (train_back && !back_done && !delay_move) begin
      delay_move <= 1'b1;
      back_done <= (train_tap == middle);
    end

    if (train_clear) begin
      tap_bad <= 1'b0;
      run_len <= '0;
      best_len <= '0;
      back_done <= 1'b0;
    end
  end

endmodule
