// Forwarded clock start-up and monitor, in fit_clk
//
// The divider is started with the order the device asks for: divider and
// gearboxes held in reset, edge clock stopped, reset released, edge clock
// running again. A heartbeat from rx_sclk is then watched, and no edge for
// 1 us raises clock_fault and starts the sequence again. The fault stays up
// until rx_sclk runs and the link domain has acknowledged it, so the link
// domain always sees it and drops its unfinished frame.
module link_clock_mon #(
  parameter int TIMEOUT_CYCLES = 90,   // 1 us of fit_clk
  parameter int STEP_CYCLES = 8
) (
  input  logic clk,                    // fit_clk

  input  logic heartbeat,              // toggles every fourth rx_sclk cycle
  input  logic fault_ack,              // clock_fault as seen in rx_sclk, brought back

  output logic clk_stop,
  output logic clk_div_rst,
  output logic clock_fault
);

  typedef enum logic [2:0] {S_HOLD, S_STOP, S_RELEASE, S_START, S_RUN} start_t;

  // The start sequence and the fault are not cleared by fit_rst, because a
  // fit_clk reset must not disturb a link that is running
  start_t     state = S_HOLD;
  logic [6:0] timer = '0;
  logic       fault = 1'b1;
  logic       beat_sync;
  logic       beat_last = 1'b0;
  logic       beat_edge;
  logic [1:0] beats_seen = '0;
  logic       ack_sync;
  logic       div_rst = 1'b1;
  logic       stop = 1'b0;

  sync_bit #(.WIDTH(2)) u_sync (.clk(clk), .d({heartbeat, fault_ack}), .q({beat_sync, ack_sync}));

  assign beat_edge = beat_sync != beat_last;

  always_ff @(posedge clk) begin
    beat_last <= beat_sync;
    timer <= timer + 1'b1;

    case (state)
      S_HOLD:    if (timer == 7'(STEP_CYCLES)) begin state <= S_STOP; timer <= '0; end
      S_STOP:    if (timer == 7'(STEP_CYCLES)) begin state <= S_RELEASE; timer <= '0; end
      S_RELEASE: if (timer == 7'(STEP_CYCLES)) begin state <= S_START; timer <= '0; end
      S_START:   if (timer == 7'(STEP_CYCLES)) begin state <= S_RUN; timer <= '0; beats_seen <= '0; end
      default: begin
        if (beat_edge) begin
          timer <= '0;
          if (beats_seen != 2'd3) beats_seen <= beats_seen + 1'b1;
        end else if (timer == 7'(TIMEOUT_CYCLES)) begin
          fault <= 1'b1;
          state <= S_HOLD;
          timer <= '0;
        end
        if (fault && ack_sync && beats_seen == 2'd3) fault <= 1'b0;
      end
    endcase

    // CLKDIVF.RST, IDDRX2F.RST and ECLKSYNCB.STOP act without a clock edge,
    // so each comes straight from a flop. A decode of the state after the
    // flops could pulse on S_START to S_RUN, where all three bits change.
    div_rst <= (state == S_HOLD) || (state == S_STOP);
    stop <= (state == S_STOP) || (state == S_RELEASE);
  end

  assign clk_div_rst = div_rst;
  assign clk_stop = stop;
  assign clock_fault = fault;

endmodule
