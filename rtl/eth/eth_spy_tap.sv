// Spy tap in fit_clk: every Nth candidate or result record into its own spy FIFO
module eth_spy_tap import trkfit_pkg::*; #(
  parameter bit RESULTS = 1'b0      // result records, else link words
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] prescale,       // 0 switches the tap off
  input  word_t      word,
  input  logic       take,           // word moves on the tapped bus

  output logic       fifo_write,
  output word_t      fifo_data,
  output logic       fifo_commit,
  input  logic [9:0] fifo_free,

  output logic       drop_pulse,
  output logic       flagged_pulse,
  output logic       track_pulse
);

  // the tapped bus is registered first, so nothing here loads its ready path
  logic       taken;
  word_t      seen;
  logic [4:0] length;
  logic       wanted;
  logic [4:0] word_length;
  logic       word_wanted;

  always_ff @(posedge clk) begin
    taken  <= take && !rst;
    seen   <= word;
    length <= word_length;
    wanted <= word_wanted;
  end

  logic [4:0] left;
  logic       keep;
  logic [7:0] skipped;
  logic       first;
  logic       chosen;
  logic       room;

  always_comb begin
    if (RESULTS) begin
      case (word[35:34])
        REC_TRACK:   word_length = 5'd4;
        REC_FLAGGED: word_length = 5'd2;
        REC_TRAILER: word_length = 5'd2;
        default:     word_length = 5'd1;
      endcase
      word_wanted = word[35:34] == REC_TRACK || word[35:34] == REC_FLAGGED;
    end else begin
      word_length = word[35:34] == KIND_CAND ? 5'd1 + 5'(hdr_seeds(word)) + 5'(hdr_hits(word)) : 5'd1;
      word_wanted = word[35:34] == KIND_CAND;
    end
  end

  // The tapped word goes into the FIFO from its register, and the write and
  // commit are decided in the same cycle. An item is taken only while the free
  // count exceeds its length, which leaves one word spare.
  assign first  = left == 0;
  assign chosen = wanted && prescale != 0 && skipped >= prescale - 1'b1;
  assign room   = fifo_free > 10'(length);

  always_ff @(posedge clk) begin
    if (rst) begin
      left    <= '0;
      keep    <= 1'b0;
      skipped <= '0;
    end else if (taken) begin
      if (first) begin
        left <= length - 1'b1;
        keep <= chosen && room;
        if (wanted && prescale != 0)
          skipped <= chosen ? 8'd0 : skipped + 1'b1;
      end else begin
        left <= left - 1'b1;
      end
    end
  end

  assign fifo_write  = taken && (first ? chosen && room : keep);
  assign fifo_data   = seen;
  assign fifo_commit = taken && (first ? chosen && room && length == 5'd1 : keep && left == 5'd1);

  assign drop_pulse    = taken && first && chosen && !room;
  assign flagged_pulse = RESULTS && taken && first && seen[35:34] == REC_FLAGGED;
  assign track_pulse   = RESULTS && taken && first && seen[35:34] == REC_TRACK;

endmodule
