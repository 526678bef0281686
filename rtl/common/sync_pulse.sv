// Event crossing with a toggle handshake; events that arrive while one is
// in flight are merged into it, so one output pulse stands for one or more
module sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_event,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic req = 1'b0;
  logic pending = 1'b0;
  logic ack_sync;

  // Source side
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      pending <= 1'b0;
    end else if (req == ack_sync) begin
      if (pending || src_event) begin
        req <= ~req;
        pending <= 1'b0;
      end
    end else if (src_event) begin
      pending <= 1'b1;
    end
  end

  // Destination side
  logic req_sync;
  logic ack = 1'b0;

  sync_bit u_req (.clk(dst_clk), .d(req), .q(req_sync));

  always_ff @(posedge dst_clk) begin
    ack <= req_sync;
    dst_pulse <= !dst_rst && (req_sync != ack);
  end

  sync_bit u_ack (.clk(src_clk), .d(ack), .q(ack_sync));

endmodule
