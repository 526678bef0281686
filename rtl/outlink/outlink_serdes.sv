// Output lanes: 8b/10b per lane, 10:4 gearbox, ODDRX2F lanes and the forwarded clock
module outlink_serdes #(
  // Quarter of the 300 MHz period in output delay taps (833 ps at an assumed 25 ps a tap)
  parameter int CLOCK_DELAY_TAPS = 33
) (
  input  logic        tx_eclk,
  input  logic        tx_sclk,
  input  logic        tx_rst,

  input  logic [31:0] sym_data,       // next symbol time, lane 0 in bits 7..0
  input  logic [3:0]  sym_k,
  input  logic        sym_ready,
  output logic        sym_take,       // symbol time taken this cycle

  output logic [3:0]  lvds_data,
  output logic        lvds_clk
);

  // Encoders, one symbol time ahead of the gearbox. A taken symbol time is
  // encoded into `code` while the gearbox loads the one encoded before it.
  localparam logic [9:0] IDLE_CODE = 10'b0101111100;   // K28.5 sent at RD-

  logic [9:0] code [4];
  logic [9:0] code_next [4];
  logic [3:0] disparity;
  logic [3:0] disparity_next;

  for (genvar n = 0; n < 4; n++) begin : g_enc
    enc8b10b u_enc (
      .data(sym_ready ? sym_data[8*n +: 8] : 8'hBC), .k(sym_ready ? sym_k[n] : 1'b1),
      .rd_in(disparity[n]), .code(code_next[n]), .rd_out(disparity_next[n])
    );
  end

  // Gearbox, the same phase on every lane; a code is loaded at bit 0 or 2
  logic [13:0] lane_buf [4];
  logic [3:0]  gear_count;
  logic        gear_load;
  logic [3:0]  nibble [4];

  // gear_load is gear_count < 4, kept as a register because sym_take
  // reaches most of the framer
  assign sym_take = gear_load && !tx_rst;

  always_ff @(posedge tx_sclk) begin
    for (int n = 0; n < 4; n++) begin
      logic [13:0] joined;
      joined = lane_buf[n];
      if (gear_load) begin
        joined = joined | (14'(code[n]) << {gear_count[1], 1'b0});
        code[n] <= code_next[n];
      end
      nibble[n] <= joined[3:0];
      lane_buf[n] <= joined >> 4;
    end
    if (gear_load) begin
      gear_count <= gear_count + 4'd6;
      gear_load <= 1'b0;
      disparity <= disparity_next;
    end else begin
      gear_count <= gear_count - 4'd4;
      gear_load <= gear_count < 4'd8;
    end
    if (tx_rst) begin
      gear_count <= '0;
      gear_load <= 1'b1;
      disparity <= '1;
      for (int n = 0; n < 4; n++) begin
        code[n] <= IDLE_CODE;
        lane_buf[n] <= '0;
      end
    end
  end

  // DDR lanes, bit 0 first
  for (genvar n = 0; n < 4; n++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
      .D0(nibble[n][0]), .D1(nibble[n][1]), .D2(nibble[n][2]), .D3(nibble[n][3]), .Q(lvds_data[n])
    );
  end

  // Forwarded clock, edge-aligned out of the ODDRX2F and moved to the eye centre by a fixed delay
  logic clock_aligned;

  ODDRX2F u_clock (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_aligned)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY_TAPS)) u_clock_delay (
    .A(clock_aligned), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(lvds_clk), .CFLAG()
  );

endmodule
