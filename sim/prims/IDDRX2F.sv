// Behavioural model of the ECP5 IDDRX2F 1:4 input gearbox for simulation
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  reg [3:0] samples = 4'b0;
  reg [3:0] word = 4'b0;

  initial {Q3, Q2, Q1, Q0} = 4'b0;

  // SCLK is read only on the falling edge clock, where it is stable; low
  // there means the next rising edge clock also raises SCLK
  always @(ECLK) begin
    samples <= {D, samples[3:1]};
    if (!ECLK && !SCLK) word <= {D, samples[3:1]};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else     {Q3, Q2, Q1, Q0} <= word;
  end

  always @(posedge ALIGNWD) $error("IDDRX2F model: ALIGNWD is not modelled");

endmodule
