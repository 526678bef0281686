// Frequency of every monitored clock in kHz, measured against ctrl_clk
module ctrl_clock_mon #(
  parameter int N = 8,
  parameter int GATE = 400_000       // ctrl_clk cycles, 8 ms at 50 MHz
) (
  input  logic          ctrl_clk,
  input  logic          ctrl_rst,
  input  logic [N-1:0]  mon_clk,
  output logic [19:0]   khz [N]
);

  // A four-bit divider in each clock toggles its top bit every eight cycles, so over an
  // 8 ms gate the number of edges seen in ctrl_clk is the frequency in kHz. Each level
  // lasts at least 30 ns up to 266 MHz, long enough for the synchronizer to see it.
  logic [N-1:0] toggle;

  for (genvar c = 0; c < N; c++) begin : g_div
    logic [3:0] div = '0;
    always_ff @(posedge mon_clk[c])
      div <= div + 1'b1;
    assign toggle[c] = div[3];
  end

  logic [N-1:0] seen;
  logic [N-1:0] seen_last;
  logic [18:0]  gate_count;
  logic [19:0]  edges [N];

  ctrl_sync #(.WIDTH(N)) u_toggle_sync (.clk(ctrl_clk), .d(toggle), .q(seen));

  always_ff @(posedge ctrl_clk) begin
    seen_last <= seen;
    if (ctrl_rst) begin
      gate_count <= '0;
      for (int c = 0; c < N; c++) begin
        edges[c] <= '0;
        khz[c]   <= '0;
      end
    end else if (gate_count == 19'(GATE - 1)) begin
      gate_count <= '0;
      for (int c = 0; c < N; c++) begin
        khz[c]   <= edges[c] + 20'(seen[c] ^ seen_last[c]);
        edges[c] <= '0;
      end
    end else begin
      gate_count <= gate_count + 1'b1;
      for (int c = 0; c < N; c++)
        edges[c] <= edges[c] + 20'(seen[c] ^ seen_last[c]);
    end
  end

endmodule
