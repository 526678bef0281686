// Two-flop synchronizer of a reset request level into one clock domain
module top_reset_sync (
  input  logic clk,
  input  logic request,
  output logic rst
);

  // Both flops start asserted, so the domain comes out of configuration in
  // reset and leaves it on its own clock once the request falls.
  (* async_reg = "true" *) logic [1:0] stage = 2'b11;

  always_ff @(posedge clk)
    stage <= {stage[0], request};

  assign rst = stage[1];

endmodule
