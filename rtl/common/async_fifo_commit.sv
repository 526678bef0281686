// Asynchronous FIFO with commit and rollback on both sides
module async_fifo_commit #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst,        // synchronous to wr_clk
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,       // room for fewer than one word
  output logic [DEPTH_LOG2:0] wr_free,    // free words, from the read side's committed pointer
  input  logic             wr_commit,     // words written so far become visible
  input  logic             wr_rollback,   // words since the last commit are discarded

  input  logic             rd_clk,
  input  logic             rd_rst,        // synchronous to rd_clk; rolls back to the read commit point
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,      // rd_data holds the next word
  input  logic             rd_commit,     // words read so far are released
  input  logic             rd_rollback    // read pointer returns to the last read commit
);
endmodule
