// Behavioural model of the ECP5 DP16KD 18-kbit true dual-port block RAM
//
// A port reads into its output latch, and with REGMODE "OUTREG" the latch
// moves on to the output register one clock later while OCE is high. The
// 36, 18, 9 and 1-bit widths are modelled. In 18-bit mode AD13..AD4 pick
// the word and AD1 and AD0 are the write byte enables, in 9-bit mode
// AD13..AD3 pick the half word, and in 1-bit mode AD13..AD0 pick the bit.
// Pin inversion is modelled on the clock and control pins only.

// The 36-bit mode is the PDPW16KD that Yosys maps onto this cell. Port A
// only writes, with DIB17..DIB0 as bits 35..18, ADA13..ADA5 as the word
// and ADA3..ADA0 as the byte enables, and port B only reads, with
// DOB17..DOB0 as bits 35..18. WEB is ignored and DOA is driven by port B
// in this mode.

// The cell library of Yosys declares no DP16KD, so the blackbox attribute
// lets read_slang take this file as the cell's declaration in synthesis.
// The cell's string parameters are untyped, and every compare with a
// literal of another length widens.
(* blackbox *)
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter DIA17MUX = "DIA17", parameter DIA16MUX = "DIA16", parameter DIA15MUX = "DIA15", parameter DIA14MUX = "DIA14", parameter DIA13MUX = "DIA13", parameter DIA12MUX = "DIA12",
  parameter DIA11MUX = "DIA11", parameter DIA10MUX = "DIA10", parameter DIA9MUX = "DIA9", parameter DIA8MUX = "DIA8", parameter DIA7MUX = "DIA7", parameter DIA6MUX = "DIA6",
  parameter DIA5MUX = "DIA5", parameter DIA4MUX = "DIA4", parameter DIA3MUX = "DIA3", parameter DIA2MUX = "DIA2", parameter DIA1MUX = "DIA1", parameter DIA0MUX = "DIA0",
  parameter ADA13MUX = "ADA13", parameter ADA12MUX = "ADA12", parameter ADA11MUX = "ADA11", parameter ADA10MUX = "ADA10", parameter ADA9MUX = "ADA9", parameter ADA8MUX = "ADA8",
  parameter ADA7MUX = "ADA7", parameter ADA6MUX = "ADA6", parameter ADA5MUX = "ADA5", parameter ADA4MUX = "ADA4", parameter ADA3MUX = "ADA3", parameter ADA2MUX = "ADA2",
  parameter ADA1MUX = "ADA1", parameter ADA0MUX = "ADA0", parameter CEAMUX = "CEA", parameter OCEAMUX = "OCEA", parameter CLKAMUX = "CLKA", parameter WEAMUX = "WEA",
  parameter RSTAMUX = "RSTA", parameter CSA2MUX = "CSA2", parameter CSA1MUX = "CSA1", parameter CSA0MUX = "CSA0", parameter DOA17MUX = "DOA17", parameter DOA16MUX = "DOA16",
  parameter DOA15MUX = "DOA15", parameter DOA14MUX = "DOA14", parameter DOA13MUX = "DOA13", parameter DOA12MUX = "DOA12", parameter DOA11MUX = "DOA11", parameter DOA10MUX = "DOA10",
  parameter DOA9MUX = "DOA9", parameter DOA8MUX = "DOA8", parameter DOA7MUX = "DOA7", parameter DOA6MUX = "DOA6", parameter DOA5MUX = "DOA5", parameter DOA4MUX = "DOA4",
  parameter DOA3MUX = "DOA3", parameter DOA2MUX = "DOA2", parameter DOA1MUX = "DOA1", parameter DOA0MUX = "DOA0",
  parameter DIB17MUX = "DIB17", parameter DIB16MUX = "DIB16", parameter DIB15MUX = "DIB15", parameter DIB14MUX = "DIB14", parameter DIB13MUX = "DIB13", parameter DIB12MUX = "DIB12",
  parameter DIB11MUX = "DIB11", parameter DIB10MUX = "DIB10", parameter DIB9MUX = "DIB9", parameter DIB8MUX = "DIB8", parameter DIB7MUX = "DIB7", parameter DIB6MUX = "DIB6",
  parameter DIB5MUX = "DIB5", parameter DIB4MUX = "DIB4", parameter DIB3MUX = "DIB3", parameter DIB2MUX = "DIB2", parameter DIB1MUX = "DIB1", parameter DIB0MUX = "DIB0",
  parameter ADB13MUX = "ADB13", parameter ADB12MUX = "ADB12", parameter ADB11MUX = "ADB11", parameter ADB10MUX = "ADB10", parameter ADB9MUX = "ADB9", parameter ADB8MUX = "ADB8",
  parameter ADB7MUX = "ADB7", parameter ADB6MUX = "ADB6", parameter ADB5MUX = "ADB5", parameter ADB4MUX = "ADB4", parameter ADB3MUX = "ADB3", parameter ADB2MUX = "ADB2",
  parameter ADB1MUX = "ADB1", parameter ADB0MUX = "ADB0", parameter CEBMUX = "CEB", parameter OCEBMUX = "OCEB", parameter CLKBMUX = "CLKB", parameter WEBMUX = "WEB",
  parameter RSTBMUX = "RSTB", parameter CSB2MUX = "CSB2", parameter CSB1MUX = "CSB1", parameter CSB0MUX = "CSB0", parameter DOB17MUX = "DOB17", parameter DOB16MUX = "DOB16",
  parameter DOB15MUX = "DOB15", parameter DOB14MUX = "DOB14", parameter DOB13MUX = "DOB13", parameter DOB12MUX = "DOB12", parameter DOB11MUX = "DOB11", parameter DOB10MUX = "DOB10",
  parameter DOB9MUX = "DOB9", parameter DOB8MUX = "DOB8", parameter DOB7MUX = "DOB7", parameter DOB6MUX = "DOB6", parameter DOB5MUX = "DOB5", parameter DOB4MUX = "DOB4",
  parameter DOB3MUX = "DOB3", parameter DOB2MUX = "DOB2", parameter DOB1MUX = "DOB1", parameter DOB0MUX = "DOB0",
  parameter WID = 0,
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Pin groups
  wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [2:0]  cs_a = {CSA2, CSA1, CSA0};
  wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  cs_b = {CSB2, CSB1, CSB0};

  wire clk_a = CLKA ^ (CLKAMUX == "INV");
  wire ce_a  = CEA  ^ (CEAMUX  == "INV");
  wire oce_a = OCEA ^ (OCEAMUX == "INV");
  wire we_a  = WEA  ^ (WEAMUX  == "INV");
  wire rst_a = RSTA ^ (RSTAMUX == "INV");
  wire clk_b = CLKB ^ (CLKBMUX == "INV");
  wire ce_b  = CEB  ^ (CEBMUX  == "INV");
  wire oce_b = OCEB ^ (OCEBMUX == "INV");
  wire we_b  = WEB  ^ (WEBMUX  == "INV");
  wire rst_b = RSTB ^ (RSTBMUX == "INV");

  function automatic [2:0] cs_value(input [39:0] code);
    cs_value = {code[23:16] == "1", code[15:8] == "1", code[7:0] == "1"};
  endfunction

  function automatic [2:0] cs_pins(input [2:0] pins, input [39:0] mux2, input [39:0] mux1, input [39:0] mux0);
    cs_pins = pins ^ {mux2 == "INV", mux1 == "INV", mux0 == "INV"};
  endfunction

  wire sel_a = cs_pins(cs_a, CSA2MUX, CSA1MUX, CSA0MUX) == cs_value(CSDECODE_A);
  wire sel_b = cs_pins(cs_b, CSB2MUX, CSB1MUX, CSB0MUX) == cs_value(CSDECODE_B);

  // Mode checks
  function automatic ok_control(input [39:0] mux, input [39:0] pin);
    ok_control = mux == pin || mux == "INV";
  endfunction

  initial begin
    if (!(DATA_WIDTH_A == 36 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 1) ||
        !(DATA_WIDTH_B == 36 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 9 || DATA_WIDTH_B == 1))
      $fatal(1, "%m: DP16KD widths other than 1, 9, 18 and 36 are not modelled");
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "%m: a 36-bit read on port B needs port A at 36 bits");
    if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG"))
      $fatal(1, "%m: unknown REGMODE");
    if (!(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE") ||
        !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE"))
      $fatal(1, "%m: unknown WRITEMODE");
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
      $fatal(1, "%m: unknown RESETMODE");
    if (!(ok_control(CLKAMUX, "CLKA") && ok_control(CEAMUX, "CEA") && ok_control(OCEAMUX, "OCEA") &&
          ok_control(WEAMUX, "WEA") && ok_control(RSTAMUX, "RSTA") && ok_control(CSA2MUX, "CSA2") &&
          ok_control(CSA1MUX, "CSA1") && ok_control(CSA0MUX, "CSA0") &&
          ok_control(CLKBMUX, "CLKB") && ok_control(CEBMUX, "CEB") && ok_control(OCEBMUX, "OCEB") &&
          ok_control(WEBMUX, "WEB") && ok_control(RSTBMUX, "RSTB") && ok_control(CSB2MUX, "CSB2") &&
          ok_control(CSB1MUX, "CSB1") && ok_control(CSB0MUX, "CSB0")))
      $fatal(1, "%m: control pin multiplexer not modelled");
    if ({
         DIA17MUX, DIA16MUX, DIA15MUX, DIA14MUX, DIA13MUX, DIA12MUX, DIA11MUX, DIA10MUX, DIA9MUX, DIA8MUX,
         DIA7MUX, DIA6MUX, DIA5MUX, DIA4MUX, DIA3MUX, DIA2MUX, DIA1MUX, DIA0MUX, ADA13MUX, ADA12MUX, ADA11MUX,
         ADA10MUX, ADA9MUX, ADA8MUX, ADA7MUX, ADA6MUX, ADA5MUX, ADA4MUX, ADA3MUX, ADA2MUX, ADA1MUX, ADA0MUX,
         DOA17MUX, DOA16MUX, DOA15MUX, DOA14MUX, DOA13MUX, DOA12MUX, DOA11MUX, DOA10MUX, DOA9MUX, DOA8MUX,
         DOA7MUX, DOA6MUX, DOA5MUX, DOA4MUX, DOA3MUX, DOA2MUX, DOA1MUX, DOA0MUX} !=
        {
         "DIA17", "DIA16", "DIA15", "DIA14", "DIA13", "DIA12", "DIA11", "DIA10", "DIA9", "DIA8", "DIA7",
         "DIA6", "DIA5", "DIA4", "DIA3", "DIA2", "DIA1", "DIA0", "ADA13", "ADA12", "ADA11", "ADA10", "ADA9",
         "ADA8", "ADA7", "ADA6", "ADA5", "ADA4", "ADA3", "ADA2", "ADA1", "ADA0", "DOA17", "DOA16", "DOA15",
         "DOA14", "DOA13", "DOA12", "DOA11", "DOA10", "DOA9", "DOA8", "DOA7", "DOA6", "DOA5", "DOA4", "DOA3",
         "DOA2", "DOA1", "DOA0"} ||
        {
         DIB17MUX, DIB16MUX, DIB15MUX, DIB14MUX, DIB13MUX, DIB12MUX, DIB11MUX, DIB10MUX, DIB9MUX, DIB8MUX,
         DIB7MUX, DIB6MUX, DIB5MUX, DIB4MUX, DIB3MUX, DIB2MUX, DIB1MUX, DIB0MUX, ADB13MUX, ADB12MUX, ADB11MUX,
         ADB10MUX, ADB9MUX, ADB8MUX, ADB7MUX, ADB6MUX, ADB5MUX, ADB4MUX, ADB3MUX, ADB2MUX, ADB1MUX, ADB0MUX,
         DOB17MUX, DOB16MUX, DOB15MUX, DOB14MUX, DOB13MUX, DOB12MUX, DOB11MUX, DOB10MUX, DOB9MUX, DOB8MUX,
         DOB7MUX, DOB6MUX, DOB5MUX, DOB4MUX, DOB3MUX, DOB2MUX, DOB1MUX, DOB0MUX} !=
        {
         "DIB17", "DIB16", "DIB15", "DIB14", "DIB13", "DIB12", "DIB11", "DIB10", "DIB9", "DIB8", "DIB7",
         "DIB6", "DIB5", "DIB4", "DIB3", "DIB2", "DIB1", "DIB0", "ADB13", "ADB12", "ADB11", "ADB10", "ADB9",
         "ADB8", "ADB7", "ADB6", "ADB5", "ADB4", "ADB3", "ADB2", "ADB1", "ADB0", "DOB17", "DOB16", "DOB15",
         "DOB14", "DOB13", "DOB12", "DOB11", "DOB10", "DOB9", "DOB8", "DOB7", "DOB6", "DOB5", "DOB4", "DOB3",
         "DOB2", "DOB1", "DOB0"})
      $fatal(1, "%m: data or address pin multiplexer not modelled");
  end

  // Array, 1,024 words of 18 bits. Each INITVAL holds 16 words, each in
  // 20 bits with the top two unused.
  /* verilator lint_off MULTIDRIVEN */
  reg [17:0] mem [0:1023];
  /* verilator lint_on MULTIDRIVEN */

  integer word;
  reg [20479:0] init_all;

  initial begin
    init_all = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };
    for (word = 0; word < 1024; word = word + 1) mem[word] = init_all[20 * word +: 18];
  end

  // Word as seen by a port of the given width. A 1-bit port skips the
  // parity bits 8 and 17, so AD3 picks the half and AD2..AD0 the bit in it.
  function automatic [17:0] view(input integer width, input [17:0] data, input [3:0] low);
    if (width == 18)     view = data;
    else if (width == 9) view = {9'b0, low[3] ? data[17:9] : data[8:0]};
    else                 view = {17'b0, data[9 * low[3] + low[2:0]]};
  endfunction

  // Word after a write by a port of the given width
  function automatic [17:0] merge(input integer width, input [17:0] data, input [17:0] din, input [13:0] addr);
    merge = data;
    if (width == 18) begin
      if (addr[0]) merge[8:0] = din[8:0];
      if (addr[1]) merge[17:9] = din[17:9];
    end else if (width == 1) begin
      merge[9 * addr[3] + addr[2:0]] = din[0];
    end else if (addr[3]) begin
      merge[17:9] = din[8:0];
    end else begin
      merge[8:0] = din[8:0];
    end
  endfunction

  // Write of the fields that a port of the given width owns, so that the
  // two ports can write different bytes or bits of one word in one cycle
  task automatic write(input integer width, input [9:0] row, input [17:0] din, input [13:0] addr);
    if (width == 18) begin
      if (addr[0]) mem[row][8:0] <= din[8:0];
      if (addr[1]) mem[row][17:9] <= din[17:9];
    end else if (width == 9) begin
      if (addr[3]) mem[row][17:9] <= din[8:0];
      else         mem[row][8:0] <= din[8:0];
    end else begin
      mem[row][9 * addr[3] + addr[2:0]] <= din[0];
    end
  endtask

  // Ports. Both ports write the one array, which the simulators accept
  // from two processes, and a write on one port meeting a read of the same
  // byte on the other gives whichever the simulator orders first.
  reg [17:0] latch_a = 18'b0, out_a = 18'b0;
  reg [35:0] latch_b = 36'b0, out_b = 36'b0;
  wire async_a = rst_a && RESETMODE == "ASYNC";
  wire async_b = rst_b && RESETMODE == "ASYNC";
  wire write_b = we_b && DATA_WIDTH_A != 36;

  always @(posedge clk_a or posedge async_a) begin : port_a
    reg [17:0] old;
    if (rst_a) begin
      latch_a <= 18'b0;
      out_a <= 18'b0;
    end else if (DATA_WIDTH_A == 36) begin
      if (ce_a && sel_a && we_a) begin
        write(18, {ad_a[13:5], 1'b0}, di_a, ad_a);
        write(18, {ad_a[13:5], 1'b1}, di_b, ad_a >> 2);
      end
    end else begin
      if (oce_a) out_a <= latch_a;
      if (ce_a && sel_a) begin
        old = mem[ad_a[13:4]];
        if (we_a) begin
          write(DATA_WIDTH_A, ad_a[13:4], di_a, ad_a);
          if (WRITEMODE_A == "WRITETHROUGH")
            latch_a <= view(DATA_WIDTH_A, merge(DATA_WIDTH_A, old, di_a, ad_a), ad_a[3:0]);
          else if (WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= view(DATA_WIDTH_A, old, ad_a[3:0]);
        end else begin
          latch_a <= view(DATA_WIDTH_A, old, ad_a[3:0]);
        end
      end
    end
  end

  always @(posedge clk_b or posedge async_b) begin : port_b
    reg [17:0] old;
    if (rst_b) begin
      latch_b <= 36'b0;
      out_b <= 36'b0;
    end else begin
      if (oce_b) out_b <= latch_b;
      if (ce_b && sel_b) begin
        old = mem[ad_b[13:4]];
        if (DATA_WIDTH_B == 36) begin
          latch_b <= {mem[{ad_b[13:5], 1'b1}], mem[{ad_b[13:5], 1'b0}]};
        end else if (write_b) begin
          write(DATA_WIDTH_B, ad_b[13:4], di_b, ad_b);
          if (WRITEMODE_B == "WRITETHROUGH")
            latch_b <= view(DATA_WIDTH_B, merge(DATA_WIDTH_B, old, di_b, ad_b), ad_b[3:0]);
          else if (WRITEMODE_B == "READBEFOREWRITE")
            latch_b <= view(DATA_WIDTH_B, old, ad_b[3:0]);
        end else begin
          latch_b <= view(DATA_WIDTH_B, old, ad_b[3:0]);
        end
      end
    end
  end

  wire [17:0] read_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [35:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? read_b[17:0] : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? read_b[35:18] : read_b[17:0];

endmodule
/* verilator lint_on WIDTHEXPAND */
