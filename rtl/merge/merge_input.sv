// Round-robin collection of five-beat result messages from thirteen ports
module merge_input import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  beat_t       res_data  [N_ENGINES+1],
  input  logic        res_valid [N_ENGINES+1],
  input  logic        res_last  [N_ENGINES+1],
  output logic        res_ready [N_ENGINES+1],

  output beat_t       message [RESULT_BEATS],
  output logic        message_valid,
  input  logic        message_taken
);

  localparam int PORTS = N_ENGINES + 1;

  logic       granted;
  logic [3:0] grant;
  logic [2:0] beat;
  logic       found, next_found;
  logic [3:0] pick, next_pick;
  logic [PORTS-1:0] waiting, above, above_mask;

  // lowest waiting port above the last grant, else the lowest waiting port
  always_comb begin
    for (int port = 0; port < PORTS; port++) waiting[port] = res_valid[port];
    above      = waiting & above_mask;
    next_found = waiting != '0;
    next_pick  = '0;
    for (int port = PORTS - 1; port >= 0; port--)
      if (above != '0 ? above[port] : waiting[port]) next_pick = 4'(port);
  end

  // The choice is registered. A sender holds valid until its message is
  // taken, and a grant lasts five cycles, so the stale choice is never wrong.
  always_ff @(posedge clk) begin
    found <= !rst && next_found && !(granted || message_valid);
    pick  <= next_pick;
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++)
      res_ready[port] = !rst && enable && granted && !message_valid && grant == 4'(port);
  end

  // A message closes on its fifth beat, or earlier on res_last.
  always_ff @(posedge clk) begin
    if (rst) begin
      granted       <= 1'b0;
      message_valid <= 1'b0;
      beat          <= '0;
      above_mask    <= '0;
    end else begin
      if (message_taken) message_valid <= 1'b0;
      if (!granted && !message_valid && enable && found) begin
        granted    <= 1'b1;
        grant      <= pick;
        above_mask <= ~((PORTS'(2) << pick) - PORTS'(1));
        beat       <= '0;
      end
      if (granted && !message_valid && res_valid[grant]) begin
        message[beat] <= res_data[grant];
        beat          <= beat + 3'd1;
        if (beat == 3'(RESULT_BEATS - 1) || res_last[grant]) begin
          granted       <= 1'b0;
          message_valid <= 1'b1;
        end
      end
    end
  end

endmodule
