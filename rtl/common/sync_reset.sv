// Reset request from any domain, asserted and released on this clock
module sync_reset (
  input  logic clk,
  input  logic req,
  output logic rst
);

  logic req_sync;

  sync_bit u_sync (.clk(clk), .d(req), .q(req_sync));

  // Power up in reset so the first edges see a defined state
  logic rst_q = 1'b1;

  always_ff @(posedge clk) rst_q <= req_sync;

  assign rst = rst_q;

endmodule
