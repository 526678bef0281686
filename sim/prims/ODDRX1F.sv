// Behavioural model of the ECP5 ODDRX1F output DDR cell
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg d0_held, d1_held, d1_late;

  initial begin
    d0_held = 1'b0;
    d1_held = 1'b0;
    d1_late = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      d0_held <= 1'b0;
      d1_held <= 1'b0;
    end else begin
      d0_held <= D0;
      d1_held <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) d1_late <= 1'b0;
    else     d1_late <= d1_held;

  // D0 goes out in the high half of the cycle after it was taken, D1 in the low half
  assign Q = SCLK ? d0_held : d1_late;

endmodule
