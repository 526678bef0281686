// Counter crossing in Gray code; the source value must change by at most
// one between source clock edges
module sync_gray #(
  parameter int WIDTH = 10
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_count,

  input  logic             dst_clk,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] gray_src = '0;
  logic [WIDTH-1:0] gray_dst;

  always_ff @(posedge src_clk) gray_src <= src_count ^ (src_count >> 1);

  sync_bit #(.WIDTH(WIDTH)) u_sync (.clk(dst_clk), .d(gray_src), .q(gray_dst));

  // The binary value is registered so that the XOR chain stays out of the
  // paths that use it
  always_ff @(posedge dst_clk) begin
    logic [WIDTH-1:0] count;
    count[WIDTH-1] = gray_dst[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) count[i] = count[i+1] ^ gray_dst[i];
    dst_count <= count;
  end

endmodule
