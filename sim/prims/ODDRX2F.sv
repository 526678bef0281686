// Behavioural model of the ECP5 ODDRX2F 4:1 output gearbox for simulation
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q
);

  reg [3:0] word = 4'b0;
  reg [3:0] shadow = 4'b0;
  reg       late_half = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) word <= 4'b0;
    else     word <= {D3, D2, D1, D0};
  end

  // SCLK is read only on the falling edge clock, where it is stable, and
  // the word moves to the shadow there, half an edge clock after SCLK rose
  always @(ECLK) begin
    if (ECLK) begin
      Q <= late_half ? shadow[3] : shadow[1];
    end else if (SCLK) begin
      Q <= word[0];
      shadow <= word;
      late_half <= 1'b0;
    end else begin
      Q <= shadow[2];
      late_half <= 1'b1;
    end
  end

endmodule
