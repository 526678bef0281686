// Yosys techmap of the netlist's logic, flip-flop and distributed-RAM cells into plain Verilog

// Each module has the function of the cell model of Yosys with its name
// (ecp5/common_sim.vh, ecp5/ccu2c_sim.vh), written as one expression or
// register, so that the netlist reaches Verilator without a module instance
// a cell. A flip-flop starts at its set or reset value, as the model's
// initial block and the device's global set and reset give it. Only the
// parameter values in tb/top/gate_cells_test.v are proved.

module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;
  assign Z = INIT[{D, C, B, A}];
endmodule

module LUT2 (input A, B, output Z);
  parameter [3:0] INIT = 4'h0;
  assign Z = INIT[{B, A}];
endmodule

module PFUMX (input ALUT, BLUT, C0, output Z);
  assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (input D0, D1, SD, output Z);
  assign Z = SD ? D1 : D0;
endmodule

module INV (input A, output Z);
  assign Z = ~A;
endmodule

module VLO (output Z);
  assign Z = 1'b0;
endmodule

module VHI (output Z);
  assign Z = 1'b1;
endmodule

module CCU2C (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  wire lut4_0 = INIT0[{D0, C0, B0, A0}];
  wire lut2_0 = INJECT1_0 == "YES" ? 1'b0 : INIT0[{B0, A0}];
  wire carry_0 = INJECT1_0 == "YES" ? 1'b0 : CIN;
  wire cout_0 = (~lut4_0 & lut2_0) | (lut4_0 & CIN);
  assign S0 = lut4_0 ^ carry_0;

  wire lut4_1 = INIT1[{D1, C1, B1, A1}];
  wire lut2_1 = INJECT1_1 == "YES" ? 1'b0 : INIT1[{B1, A1}];
  wire carry_1 = INJECT1_1 == "YES" ? 1'b0 : cout_0;
  assign S1 = lut4_1 ^ carry_1;
  assign COUT = (~lut4_1 & lut2_1) | (lut4_1 & cout_0);
endmodule

module TRELLIS_FF (input CLK, LSR, CE, DI, M, output reg Q);
  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire set_reset = LSRMUX == "INV" ? ~LSR : LSR;
  wire clock = CLKMUX == "INV" ? ~CLK : CLK;
  wire value = LSRMODE == "PRLD" ? M : REGSET == "SET";

  initial Q = REGSET == "SET";

  generate
    if (SRMODE == "ASYNC") begin
      always @(posedge clock, posedge set_reset)
        if (set_reset) Q <= value;
        else if (enable) Q <= DI;
    end else begin
      always @(posedge clock)
        if (set_reset) Q <= value;
        else if (enable) Q <= DI;
    end
  endgenerate
endmodule

module TRELLIS_DPR16X4 (input [3:0] DI, input [3:0] WAD, input WRE, WCK, input [3:0] RAD, output [3:0] DO);
  parameter WCKMUX = "WCK";
  parameter WREMUX = "WRE";
  parameter [63:0] INITVAL = 64'h0000000000000000;

  reg [3:0] mem [0:15];
  initial begin
    mem[0] = INITVAL[3:0];     mem[1] = INITVAL[7:4];     mem[2] = INITVAL[11:8];    mem[3] = INITVAL[15:12];
    mem[4] = INITVAL[19:16];   mem[5] = INITVAL[23:20];   mem[6] = INITVAL[27:24];   mem[7] = INITVAL[31:28];
    mem[8] = INITVAL[35:32];   mem[9] = INITVAL[39:36];   mem[10] = INITVAL[43:40];  mem[11] = INITVAL[47:44];
    mem[12] = INITVAL[51:48];  mem[13] = INITVAL[55:52];  mem[14] = INITVAL[59:56];  mem[15] = INITVAL[63:60];
  end

  wire clock = WCKMUX == "INV" ? ~WCK : WCK;
  wire write = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? ~WRE : WRE;

  always @(posedge clock)
    if (write) mem[WAD] <= DI;

  assign DO = mem[RAD];
endmodule

(* techmap_celltype = "$_TBUF_" *)
module tristate_buffer (input A, E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
