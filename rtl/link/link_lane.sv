// One receive lane: comma alignment, 8b/10b decode and the lane's part of
// delay training
//
// Four bits a cycle come from the IDDRX2F into a 17-bit window, and a
// symbol is cut from the window wherever the boundary pointer says. A comma
// search over the four new bit offsets moves the pointer whenever a K28.5
// turns up off the boundary. During training the lane marks a tap bad when
// its watch window shows a code error or a misplaced comma, and the
// training sequence keeps the runs of good taps.
module link_lane (
  input  logic       clk,            // rx_sclk
  input  logic       rst,
  input  logic       retrain,        // level; drops the alignment

  input  logic [3:0] bits,           // bit 0 first on the wire

  // shared training sequence
  input  logic       train_settle,
  input  logic       train_watch,
  input  logic       train_forget,   // next tap, or a new sweep
  input  logic       train_back,
  output logic       tap_bad,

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

  // Running disparity. The decoder's running disparity out is taken one
  // cycle after the symbol, which is in time, because cuts are at least two
  // cycles apart unless the second one realigns, and a realigning comma sets
  // the disparity from its own form.
  logic       disparity;
  logic       rd_in;
  logic       dec_valid;
  logic [9:0] dec_code;
  logic       dec_rd;

  assign rd_in = code_realign ? code_rd : disparity;

  always_ff @(posedge clk) begin
    dec_valid <= code_valid && !rst;
    dec_code <= code;
    dec_rd <= rd_in;
  end

  // Decode
  logic [7:0] dec_data;
  logic       dec_k;
  logic       dec_err;
  logic       dec_rd_out;

  dec8b10b u_dec (
    .code(dec_code), .rd_in(dec_rd),
    .data(dec_data), .k(dec_k), .code_err(dec_err), .rd_out(dec_rd_out)
  );

  always_ff @(posedge clk) if (dec_valid) disparity <= dec_rd_out;

  always_ff @(posedge clk) begin
    sym_valid <= dec_valid && !rst;
    sym_data <= dec_data;
    sym_k <= dec_k;
    sym_err <= dec_err;
  end

  // The way back moves the delay by up to 127 taps, close to two bit times,
  // and can slip the lane by a bit. The alignment is therefore dropped
  // there and found again at the first comma on the final tap.
  always_ff @(posedge clk) begin
    if (rst || retrain || train_back) aligned <= 1'b0;
    else if (code_realign) aligned <= 1'b1;
  end

  // Bad tap, held until the sequence moves on
  always_ff @(posedge clk) begin
    if ((train_settle && misalign) || (train_watch && ((sym_valid && sym_err) || misalign || !aligned)))
      tap_bad <= 1'b1;
    if (train_forget)
      tap_bad <= 1'b0;
  end

endmodule
