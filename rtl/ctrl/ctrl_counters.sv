// Event counters of the fit_clk pulse bus, read from ctrl_clk.
// The 32-bit totals sit in two small RAMs, 32 counters and 16 more, that a scanner visits
// one counter of each per cycle, adding the six-bit pre-count gathered since the last visit.
// Beside them sit one total of frames lost by sequence number per link and the buffer's
// count of candidates discarded by the last fit_clk reset. A ctrl_clk read asks for one
// value over a four-phase handshake.
module ctrl_counters #(
  parameter int LINKS = 4
) (
  input  logic        fit_clk,
  input  logic [47:0] stat_pulse,
  input  logic [15:0] frames_lost_inc [LINKS],
  input  logic [LINKS-1:0] frames_lost_valid,
  input  logic [11:0] reset_discards,
  input  logic        clear_start,
  output logic        clear_busy,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        read_start,
  input  logic [5:0]  read_index,       // counters 0 to 31, extras from 32, counters 32 on from 48
  output logic        read_ready,
  output logic        read_done,
  output logic [31:0] read_value
);

  // fit side scan
  logic [31:0] totals [32];
  logic [31:0][5:0] pre = '0;
  logic [4:0]  scan = '0;
  logic [4:0]  scan_index = '0;
  logic [5:0]  pre_taken = '0;
  logic [31:0] total_read;
  logic [31:0] total_next;
  logic [5:0]  clear_left = '0;

  always_ff @(posedge fit_clk) begin
    scan       <= scan + 1'b1;
    scan_index <= scan;
    pre_taken  <= pre[scan];
    total_read <= totals[scan];
    for (int i = 0; i < 32; i++)
      pre[i] <= (5'(i) == scan) ? 6'(stat_pulse[i]) : pre[i] + 6'(stat_pulse[i]);
  end

  assign total_next = (clear_left != 0) ? '0 : total_read + 32'(pre_taken);

  always_ff @(posedge fit_clk)
    totals[scan_index] <= total_next;

  // Counters 32 to 47 are visited every 16 cycles, on the low four bits of the same scan.
  logic [31:0] totals_high [16];
  logic [15:0][5:0] pre_high = '0;
  logic [5:0]  pre_high_taken = '0;
  logic [31:0] total_high_read;
  logic [31:0] total_high_next;

  always_ff @(posedge fit_clk) begin
    pre_high_taken  <= pre_high[scan[3:0]];
    total_high_read <= totals_high[scan[3:0]];
    for (int i = 0; i < 16; i++)
      pre_high[i] <= (4'(i) == scan[3:0]) ? 6'(stat_pulse[32 + i])
                                            : pre_high[i] + 6'(stat_pulse[32 + i]);
  end

  assign total_high_next = (clear_left != 0) ? '0 : total_high_read + 32'(pre_high_taken);

  always_ff @(posedge fit_clk)
    totals_high[scan_index[3:0]] <= total_high_next;

  always_ff @(posedge fit_clk) begin
    if (clear_start)
      clear_left <= 6'd32;
    else if (clear_left != 0)
      clear_left <= clear_left - 1'b1;
  end

  assign clear_busy = clear_left != 0;

  // frames lost by sequence number, added whole and zeroed by the boot clear
  logic [31:0] lost_total [LINKS];

  always_ff @(posedge fit_clk)
    for (int n = 0; n < LINKS; n++)
      if (clear_start)
        lost_total[n] <= '0;
      else if (frames_lost_valid[n])
        lost_total[n] <= lost_total[n] + 32'(frames_lost_inc[n]);

  // fit side of the read handshake
  logic        request = 1'b0;
  logic        request_seen;
  logic [5:0]  hold_index;
  logic        ack = 1'b0;
  logic [31:0] snapshot = '0;

  logic [31:0] extra_value;

  always_comb begin
    extra_value = 32'(reset_discards);
    for (int n = 0; n < LINKS; n++)
      if (hold_index[4:0] == 5'(n))
        extra_value = lost_total[n];
  end

  ctrl_sync u_request_sync (.clk(fit_clk), .d(request), .q(request_seen));

  always_ff @(posedge fit_clk) begin
    if (!request_seen) begin
      ack <= 1'b0;
    end else if (!ack && hold_index[5:4] == 2'b11) begin
      if (scan_index[3:0] == hold_index[3:0]) begin
        snapshot <= total_high_next;
        ack      <= 1'b1;
      end
    end else if (!ack && hold_index[5]) begin
      snapshot <= extra_value;
      ack      <= 1'b1;
    end else if (!ack && scan_index == hold_index[4:0]) begin
      snapshot <= total_next;
      ack      <= 1'b1;
    end
  end

  // ctrl side of the read handshake
  typedef enum logic [1:0] {IDLE, ARM, WAIT_ACK, WAIT_DROP} side_t;

  side_t state = IDLE;
  logic  ack_seen;

  ctrl_sync u_ack_sync (.clk(ctrl_clk), .d(ack), .q(ack_seen));

  assign read_ready = state == IDLE && !ack_seen;

  always_ff @(posedge ctrl_clk) begin
    read_done <= 1'b0;
    if (ctrl_rst) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (read_start && read_ready) begin
            hold_index <= read_index;
            state      <= ARM;
          end
        ARM: begin
          request <= 1'b1;
          state   <= WAIT_ACK;
        end
        WAIT_ACK:
          if (ack_seen) begin
            read_value <= snapshot;
            read_done  <= 1'b1;
            request    <= 1'b0;
            state      <= WAIT_DROP;
          end
        WAIT_DROP:
          if (!ack_seen)
            state <= IDLE;
      endcase
    end
  end

endmodule
