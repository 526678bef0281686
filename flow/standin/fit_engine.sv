// Stand-in fit engine for timing runs of the rest of the image
//
// The twelve real engines do not fit the device, so the rest of the image is
// placed and routed with this module in their place. It has the engine's
// ports and folds every input into a registered result, so that synthesis
// keeps the dispatch bus, the table port and the settings crossing from
// ctrl_clk. It computes nothing and is never part of a bitstream.
module fit_engine import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  output logic        free,
  input  beat_t       disp_data,
  input  tstamp_t     disp_tstamp,
  input  logic        disp_first,
  input  logic        disp_valid,

  output logic        tbl_rd_en,
  output logic [10:0] tbl_rd_addr,
  input  logic        tbl_rd_wait,
  input  logic [35:0] tbl_rd_data,
  input  logic        tbl_rd_valid,

  input  logic [15:0] chi2_cut,
  input  logic [15:0] pivot_floor,

  output beat_t       res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  output logic [2:0]  contexts_busy
);

  beat_t      folded;
  logic [2:0] beat_count;
  logic       pending;

  always_ff @(posedge clk) begin
    if (disp_valid)
      folded <= folded ^ disp_data ^ beat_t'({disp_tstamp, disp_first});
    if (tbl_rd_valid)
      folded[71:36] <= folded[71:36] ^ tbl_rd_data;
    folded[31:0] <= folded[31:0] ^ {chi2_cut, pivot_floor};

    if (disp_valid && disp_first) begin
      tbl_rd_en   <= 1'b1;
      tbl_rd_addr <= disp_data[10:0];
    end else if (!tbl_rd_wait) begin
      tbl_rd_en <= 1'b0;
    end

    if (disp_valid && disp_first)
      pending <= 1'b1;
    if (pending && res_ready) begin
      beat_count <= beat_count + 3'd1;
      if (beat_count == 3'd4) begin
        beat_count <= '0;
        pending    <= 1'b0;
      end
    end

    if (rst) begin
      folded      <= '0;
      tbl_rd_en   <= 1'b0;
      tbl_rd_addr <= '0;
      beat_count  <= '0;
      pending     <= 1'b0;
    end
  end

  assign free          = !pending;
  assign res_data      = folded;
  assign res_valid     = pending;
  assign res_last      = pending && beat_count == 3'd4;
  assign contexts_busy = {2'b00, pending};

endmodule
