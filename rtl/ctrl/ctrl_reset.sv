// Reset sequencer: ctrl_rst from PLL lock, then level requests for every other domain
module ctrl_reset #(
  parameter int BOOT_HOLD = 64,       // ctrl_clk cycles between ctrl and the other domains
  parameter int PULSE_DELAY = 1024,
  parameter int PULSE_LENGTH = 1024
) (
  input  logic       ctrl_clk,
  input  logic       pll_locked,
  output logic       ctrl_rst,

  // domains: 0 fit, 1..4 rx 0..3, 5 tx, 6 eth
  input  logic [5:0] hold,            // level requests from RESET_HOLD
  input  logic [6:0] pulse_start,     // one-cycle strobes from RESET_PULSE
  output logic [6:0] pulse_busy,
  output logic [6:0] rst_req
);

  localparam int PULSE_TOTAL = PULSE_DELAY + PULSE_LENGTH;
  localparam int PW = $clog2(PULSE_TOTAL + 1);
  localparam int BW = $clog2(BOOT_HOLD + 1);

  logic locked;

  ctrl_sync u_lock_sync (.clk(ctrl_clk), .d(pll_locked), .q(locked));

  // ctrl domain
  logic [3:0] lock_count = '0;
  logic       ctrl_rst_r = 1'b1;

  always_ff @(posedge ctrl_clk) begin
    if (!locked) begin
      lock_count <= '0;
      ctrl_rst_r <= 1'b1;
    end else if (lock_count != 4'hF) begin
      lock_count <= lock_count + 1'b1;
    end else begin
      ctrl_rst_r <= 1'b0;
    end
  end

  assign ctrl_rst = ctrl_rst_r;

  // boot hold of the other domains
  logic [BW-1:0] boot_count = '0;
  logic          boot_hold = 1'b1;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst_r) begin
      boot_count <= '0;
      boot_hold  <= 1'b1;
    end else if (boot_count != BW'(BOOT_HOLD)) begin
      boot_count <= boot_count + 1'b1;
    end else begin
      boot_hold  <= 1'b0;
    end
  end

  // Timed pulses start late so that the reply to the write that asked for them, even
  // one queued behind a full-size frame, has left the Ethernet port first.
  logic [PW-1:0] pulse_count [7];
  logic [6:0]    pulse_on;

  always_ff @(posedge ctrl_clk) begin
    for (int d = 0; d < 7; d++) begin
      if (ctrl_rst_r) begin
        pulse_count[d] <= '0;
        pulse_on[d]    <= 1'b0;
      end else if (pulse_count[d] != 0) begin
        pulse_count[d] <= (pulse_count[d] == PW'(PULSE_TOTAL)) ? '0 : pulse_count[d] + 1'b1;
        pulse_on[d]    <= pulse_count[d] >= PW'(PULSE_DELAY) && pulse_count[d] != PW'(PULSE_TOTAL);
      end else if (pulse_start[d]) begin
        pulse_count[d] <= PW'(1);
      end
    end
  end

  always_comb
    for (int d = 0; d < 7; d++)
      pulse_busy[d] = pulse_count[d] != 0;

  // registered requests, so a crossing never sees a glitch
  logic [6:0] request = '1;

  always_ff @(posedge ctrl_clk) begin
    request[5:0] <= {6{boot_hold}} | hold | pulse_on[5:0];
    request[6]   <= boot_hold | pulse_on[6];
  end

  assign rst_req = request;

endmodule
