// Link pins to fabric: edge clock, divider, and a DELAYF and IDDRX2F per lane
module link_capture #(
  parameter logic [15:0] CLKDIV_SITE = "L0"
) (
  input  logic        lvds_clk,
  input  logic [3:0]  lvds_data,

  input  logic        clk_stop,       // ECLKSYNCB STOP
  input  logic        clk_div_rst,    // CLKDIVF and IDDRX2F reset

  input  logic [3:0]  delay_loadn,
  input  logic [3:0]  delay_move,
  input  logic [3:0]  delay_direction,

  output logic        rx_sclk,
  output logic [15:0] rx_bits         // lane n in [4n+3:4n], bit 4n first on the wire
);

  logic eclk_in;
  logic eclk;

  // nextpnr takes the divider from the edge clock index and hands out the
  // first free index of a bank, whatever BEL is asked for. A bridge on the
  // left makes it promote edge clock 1, which feeds CLKDIV_L1.
  if (CLKDIV_SITE == "L1") begin : g_bridge
    ECLKBRIDGECS u_bridge (.CLK0(lvds_clk), .CLK1(lvds_clk), .SEL(1'b0), .ECSOUT(eclk_in));
  end else begin : g_direct
    assign eclk_in = lvds_clk;
  end

  ECLKSYNCB u_eclksync (.ECLKI(eclk_in), .STOP(clk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(clk_div_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(lvds_data[n]), .LOADN(delay_loadn[n]), .MOVE(delay_move[n]),
      .DIRECTION(delay_direction[n]), .Z(delayed), .CFLAG()
    );

    IDDRX2F u_iddr (
      .D(delayed), .SCLK(rx_sclk), .ECLK(eclk), .RST(clk_div_rst), .ALIGNWD(1'b0),
      .Q0(rx_bits[4*n]), .Q1(rx_bits[4*n+1]), .Q2(rx_bits[4*n+2]), .Q3(rx_bits[4*n+3])
    );
  end

endmodule
