// Behavioural model of the ECP5 CLKDIVF clock divider for simulation
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg div = 1'b0;

  initial begin
    if (DIV != "2.0") $error("CLKDIVF model: only DIV 2.0 is modelled, got %s", DIV);
  end

  // Blocking on purpose: the divided edge must land in the same time step
  // as the edge clock, ahead of the data that the edge clock moves
  always @(posedge CLKI or posedge RST) begin
    if (RST) div = 1'b0;
    else     div = ~div;
  end

  always @(posedge ALIGNWD) $error("CLKDIVF model: ALIGNWD is not modelled");

  assign CDIVX = div;

endmodule
