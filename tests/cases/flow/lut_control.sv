// Divider reset decoded by a LUT after the state flops, which the crossing check must refuse
module lut_control (
  input  logic       ref_clk,
  input  logic [0:0] link_clk,
  output logic [0:0] link_throttle
);

  logic [1:0] state = '0;
  logic       stop = 1'b0;
  logic       eclk;
  logic       sclk;
  logic       toggle = 1'b0;

  always_ff @(posedge ref_clk) begin
    state <= state + 1'b1;
    stop <= (state == 2'd1);
  end

  ECLKSYNCB u_eclksync (.ECLKI(link_clk[0]), .STOP(stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(state == 2'd0 || state == 2'd3), .ALIGNWD(1'b0), .CDIVX(sclk));

  always_ff @(posedge sclk) toggle <= !toggle;

  assign link_throttle[0] = toggle;

endmodule
