// Every cell kind that gate_cells_map.v maps, with the parameter values the netlist uses, for its proof
module cells_test(input clk, lsr, ce, cin, we, input [3:0] a, b, d, wa, ra, output [44:0] y);
`ifdef WITH_RAM
  TRELLIS_DPR16X4 #(.INITVAL(64'h0123456789abcdef)) r0 (.DI(d), .WAD(wa), .WRE(we), .WCK(clk), .RAD(ra), .DO(y[44:41]));
`else
  assign y[44:41] = 4'h0;
`endif
  LUT4 #(.INIT(16'h8000)) l0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Z(y[0]));
  LUT4 #(.INIT(16'h6996)) l1 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Z(y[1]));
  LUT4 #(.INIT(16'hca53)) l2 (.A(a[3]), .B(a[0]), .C(b[1]), .D(a[2]), .Z(y[2]));
  LUT4 #(.INIT(16'h0001)) l3 (.A(b[0]), .B(a[1]), .C(b[2]), .D(a[3]), .Z(y[3]));
  LUT2 #(.INIT(4'h9)) l4 (.A(a[0]), .B(b[0]), .Z(y[4]));
  PFUMX m0 (.ALUT(a[0]), .BLUT(b[0]), .C0(a[1]), .Z(y[5]));
  L6MUX21 m1 (.D0(a[0]), .D1(b[0]), .SD(b[1]), .Z(y[6]));
  INV i0 (.A(a[2]), .Z(y[7]));
  CCU2C #(.INIT0(16'h9666), .INIT1(16'h6aaa), .INJECT1_0("NO"), .INJECT1_1("NO")) c0 (.CIN(cin),
    .A0(a[0]), .B0(b[0]), .C0(a[1]), .D0(b[1]), .A1(a[2]), .B1(b[2]), .C1(a[3]), .D1(b[3]), .S0(y[8]), .S1(y[9]), .COUT(y[10]));
  CCU2C #(.INIT0(16'h5a3c), .INIT1(16'h96c3), .INJECT1_0("YES"), .INJECT1_1("NO")) c1 (.CIN(cin),
    .A0(a[0]), .B0(b[0]), .C0(a[1]), .D0(b[1]), .A1(a[2]), .B1(b[2]), .C1(a[3]), .D1(b[3]), .S0(y[11]), .S1(y[12]), .COUT(y[13]));
  CCU2C #(.INIT0(16'h1e87), .INIT1(16'h7c21), .INJECT1_0("NO"), .INJECT1_1("YES")) c2 (.CIN(cin),
    .A0(a[0]), .B0(b[0]), .C0(a[1]), .D0(b[1]), .A1(a[2]), .B1(b[2]), .C1(a[3]), .D1(b[3]), .S0(y[14]), .S1(y[15]), .COUT(y[16]));
  genvar k;
  for (k = 0; k < 24; k = k + 1) begin : g_ff
    localparam CEM = k % 3 == 0 ? "1" : k % 3 == 1 ? "CE" : "INV";
    localparam SRM = (k / 3) % 2 == 0 ? "LSR_OVER_CE" : "ASYNC";
    localparam SET = (k / 6) % 2 == 0 ? "RESET" : "SET";
    localparam CKM = (k / 12) % 2 == 0 ? "CLK" : "INV";
    TRELLIS_FF #(.CEMUX(CEM), .SRMODE(SRM), .REGSET(SET), .CLKMUX(CKM)) f (.CLK(clk), .LSR(lsr), .CE(ce), .DI(a[k % 4] ^ b[k / 8]), .Q(y[17 + k]));
  end
endmodule
