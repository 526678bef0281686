// Behavioural model of the ECP5 ECLKSYNCB edge clock gate for simulation
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stop_q = 1'b0;

  always @(negedge ECLKI) stop_q <= STOP;

  assign ECLKO = ECLKI & ~stop_q;

endmodule
