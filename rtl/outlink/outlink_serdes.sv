// Output lanes: 8b/10b per lane, 10:4 gearbox, ODDRX2F lanes and the forwarded clock
module outlink_serdes #(
  // Quarter of the 300 MHz period in output delay taps (833 ps at an assumed 25 ps a tap)
  parameter int CLOCK_DELAY_TAPS = 33
) (
  input  logic        tx_eclk,
  input  logic        tx_sclk,
  input  logic        tx_rst,
  input  logic        tx_rst_ahead,   // tx_rst of the next cycle

  input  logic [31:0] sym_data,       // next symbol time, lane 0 in bits 7..0
  input  logic [3:0]  sym_k,
  input  logic        sym_ready,
  output logic        sym_take,       // symbol time taken this cycle

  output logic [3:0]  lvds_data,
  output logic        lvds_clk
);

  // Encoders, one symbol time ahead of the gearbox. Each lane looks its
  // code up in a ROM port ({k, data, disparity} in, {disparity, code} out),
  // two lanes to a block. A taken symbol time is latched into the ROM while
  // the gearbox loads the code looked up before it, which the ROM's output
  // register holds until the next take. Loads are two cycles apart at the
  // least, so that register is always up to date. After a reset the gearbox
  // loads an idle at negative disparity, as if it had been looked up. The
  // ROMs take their enable from a copy of gear_load, which keeps the route
  // to the block RAM row off the framer's take.
  localparam logic [9:0] IDLE_CODE = 10'b0101111100;   // K28.5 sent at RD-

  // One INITVAL row, sixteen words of 20 bits with the low 18 used
  function automatic logic [319:0] rom_row(int row);
    logic [319:0] bits;
    logic [9:0]   index;
    bits = '0;
    for (int i = 0; i < 16; i++) begin
      index = 10'(16 * row + i);
      bits[20*i +: 11] = enc8b10b::encode(index[8:1], index[9], index[0]);
    end
    return bits;
  endfunction

  logic [17:0] rom_q [4];
  logic [9:0]  rom_in [4];
  logic [9:0]  code [4];
  logic [3:0]  disparity;
  logic        fresh;
  logic        gear_load;
  (* keep *) logic rom_load;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      code[n] = fresh ? IDLE_CODE : rom_q[n][9:0];
      disparity[n] = fresh || rom_q[n][10];
      rom_in[n] = sym_ready ? {sym_k[n], sym_data[8*n +: 8], disparity[n]} : {1'b1, 8'hBC, disparity[n]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_rom
    logic [13:0] port_a;
    logic [13:0] port_b;
    logic [17:0] q_a;
    logic [17:0] q_b;

    assign port_a = {rom_in[2*b], 4'b0000};
    assign port_b = {rom_in[2*b + 1], 4'b0000};
    assign rom_q[2*b] = q_a;
    assign rom_q[2*b + 1] = q_b;

    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED"),
      .INITVAL_00(rom_row(0)), .INITVAL_01(rom_row(1)), .INITVAL_02(rom_row(2)), .INITVAL_03(rom_row(3)),
      .INITVAL_04(rom_row(4)), .INITVAL_05(rom_row(5)), .INITVAL_06(rom_row(6)), .INITVAL_07(rom_row(7)),
      .INITVAL_08(rom_row(8)), .INITVAL_09(rom_row(9)), .INITVAL_0A(rom_row(10)), .INITVAL_0B(rom_row(11)),
      .INITVAL_0C(rom_row(12)), .INITVAL_0D(rom_row(13)), .INITVAL_0E(rom_row(14)), .INITVAL_0F(rom_row(15)),
      .INITVAL_10(rom_row(16)), .INITVAL_11(rom_row(17)), .INITVAL_12(rom_row(18)), .INITVAL_13(rom_row(19)),
      .INITVAL_14(rom_row(20)), .INITVAL_15(rom_row(21)), .INITVAL_16(rom_row(22)), .INITVAL_17(rom_row(23)),
      .INITVAL_18(rom_row(24)), .INITVAL_19(rom_row(25)), .INITVAL_1A(rom_row(26)), .INITVAL_1B(rom_row(27)),
      .INITVAL_1C(rom_row(28)), .INITVAL_1D(rom_row(29)), .INITVAL_1E(rom_row(30)), .INITVAL_1F(rom_row(31)),
      .INITVAL_20(rom_row(32)), .INITVAL_21(rom_row(33)), .INITVAL_22(rom_row(34)), .INITVAL_23(rom_row(35)),
      .INITVAL_24(rom_row(36)), .INITVAL_25(rom_row(37)), .INITVAL_26(rom_row(38)), .INITVAL_27(rom_row(39)),
      .INITVAL_28(rom_row(40)), .INITVAL_29(rom_row(41)), .INITVAL_2A(rom_row(42)), .INITVAL_2B(rom_row(43)),
      .INITVAL_2C(rom_row(44)), .INITVAL_2D(rom_row(45)), .INITVAL_2E(rom_row(46)), .INITVAL_2F(rom_row(47)),
      .INITVAL_30(rom_row(48)), .INITVAL_31(rom_row(49)), .INITVAL_32(rom_row(50)), .INITVAL_33(rom_row(51)),
      .INITVAL_34(rom_row(52)), .INITVAL_35(rom_row(53)), .INITVAL_36(rom_row(54)), .INITVAL_37(rom_row(55)),
      .INITVAL_38(rom_row(56)), .INITVAL_39(rom_row(57)), .INITVAL_3A(rom_row(58)), .INITVAL_3B(rom_row(59)),
      .INITVAL_3C(rom_row(60)), .INITVAL_3D(rom_row(61)), .INITVAL_3E(rom_row(62)), .INITVAL_3F(rom_row(63))
    ) u_rom (
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
      .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
      .ADA13(port_a[13]), .ADA12(port_a[12]), .ADA11(port_a[11]), .ADA10(port_a[10]), .ADA9(port_a[9]), .ADA8(port_a[8]), .ADA7(port_a[7]),
      .ADA6(port_a[6]), .ADA5(port_a[5]), .ADA4(port_a[4]), .ADA3(port_a[3]), .ADA2(port_a[2]), .ADA1(port_a[1]), .ADA0(port_a[0]),
      .CEA(rom_load), .OCEA(1'b1), .CLKA(tx_sclk), .WEA(1'b0), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(q_a[17]), .DOA16(q_a[16]), .DOA15(q_a[15]), .DOA14(q_a[14]), .DOA13(q_a[13]), .DOA12(q_a[12]),
      .DOA11(q_a[11]), .DOA10(q_a[10]), .DOA9(q_a[9]), .DOA8(q_a[8]), .DOA7(q_a[7]), .DOA6(q_a[6]),
      .DOA5(q_a[5]), .DOA4(q_a[4]), .DOA3(q_a[3]), .DOA2(q_a[2]), .DOA1(q_a[1]), .DOA0(q_a[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
      .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(port_b[13]), .ADB12(port_b[12]), .ADB11(port_b[11]), .ADB10(port_b[10]), .ADB9(port_b[9]), .ADB8(port_b[8]), .ADB7(port_b[7]),
      .ADB6(port_b[6]), .ADB5(port_b[5]), .ADB4(port_b[4]), .ADB3(port_b[3]), .ADB2(port_b[2]), .ADB1(port_b[1]), .ADB0(port_b[0]),
      .CEB(rom_load), .OCEB(1'b1), .CLKB(tx_sclk), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(q_b[17]), .DOB16(q_b[16]), .DOB15(q_b[15]), .DOB14(q_b[14]), .DOB13(q_b[13]), .DOB12(q_b[12]),
      .DOB11(q_b[11]), .DOB10(q_b[10]), .DOB9(q_b[9]), .DOB8(q_b[8]), .DOB7(q_b[7]), .DOB6(q_b[6]),
      .DOB5(q_b[5]), .DOB4(q_b[4]), .DOB3(q_b[3]), .DOB2(q_b[2]), .DOB1(q_b[1]), .DOB0(q_b[0])
    );
  end

  // Gearbox, the same phase on every lane; a code is loaded at bit 0 or 2
  logic [13:0] lane_buf [4];
  logic [3:0]  gear_count;
  logic [3:0]  nibble [4];

  // gear_load is gear_count < 4, kept as a register because sym_take
  // reaches most of the framer. sym_take is gear_load && !tx_rst, kept as a
  // register of its own from the reset one cycle ahead, so that the reset's
  // long route ends at a flop and not in front of the framer's logic.
  logic take_slot = 1'b0;

  assign sym_take = take_slot;

  always_ff @(posedge tx_sclk)
    take_slot <= !tx_rst_ahead && (tx_rst || (!gear_load && gear_count < 4'd8));

  always_ff @(posedge tx_sclk) begin
    for (int n = 0; n < 4; n++) begin
      logic [13:0] joined;
      joined = lane_buf[n];
      if (gear_load) joined = joined | (14'(code[n]) << {gear_count[1], 1'b0});
      nibble[n] <= joined[3:0];
      lane_buf[n] <= joined >> 4;
    end
    if (gear_load) begin
      gear_count <= gear_count + 4'd6;
      gear_load <= 1'b0;
      rom_load <= 1'b0;
      fresh <= 1'b0;
    end else begin
      gear_count <= gear_count - 4'd4;
      gear_load <= gear_count < 4'd8;
      rom_load <= gear_count < 4'd8;
    end
    if (tx_rst) begin
      gear_count <= '0;
      gear_load <= 1'b1;
      rom_load <= 1'b1;
      fresh <= 1'b1;
      for (int n = 0; n < 4; n++) lane_buf[n] <= '0;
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
