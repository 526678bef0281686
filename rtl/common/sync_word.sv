// Multi-bit value crossing with a toggle handshake; the source holds the
// value until the destination has taken it
module sync_word #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic req = 1'b0;
  logic ack_sync;
  logic [WIDTH-1:0] held = '0;

  assign src_ready = (req == ack_sync);

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held <= src_data;
      req  <= ~req;
    end
  end

  logic req_sync;
  logic ack = 1'b0;

  sync_bit u_req (.clk(dst_clk), .d(req), .q(req_sync));

  // The held value is stable for two destination cycles before req_sync moves
  always_ff @(posedge dst_clk) begin
    ack <= req_sync;
    dst_valid <= !dst_rst && (req_sync != ack);
    if (req_sync != ack) dst_data <= held;
  end

  sync_bit u_ack (.clk(src_clk), .d(ack), .q(ack_sync));

endmodule
