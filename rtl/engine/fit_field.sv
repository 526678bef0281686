// One field of every context, in distributed RAM
module fit_field #(
  parameter int W = 18
) (
  input  logic         clk,
  input  logic         we,
  input  logic [2:0]   waddr,
  input  logic [W-1:0] wdata,
  input  logic [2:0]   raddr,
  output logic [W-1:0] rdata
);

  logic [W-1:0] mem [0:7];

  always_ff @(posedge clk)
    if (we)
      mem[waddr] <= wdata;

  assign rdata = mem[raddr];

endmodule
