// CRC-32 (IEEE 802.3, reflected) stepped over one 32-bit symbol time that has
// already been XORed into the register, byte 0 in bits 7..0 first
module crc32_d32 (
  input  logic [31:0] sum,        // CRC register XOR symbol time
  output logic [31:0] crc_out
);

  // Column j is the 32-step result for input bit j alone
  function automatic logic [1023:0] columns();
    logic [1023:0] all;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] c;
      c = 32'h1 << j;
      for (int i = 0; i < 32; i++) c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 32'h0);
      all[32*j +: 32] = c;
    end
    return all;
  endfunction

  localparam logic [1023:0] COLUMNS = columns();

  // Written as the matrix, abc9 maps each output into five- and six-input
  // LUTs for depth, well above what its XORs need. We give it a network of
  // four-input XORs instead, some of them shared between outputs. The tables
  // come from scripts/crc32_xor_net.py. Node n is term 32 + n, terms 0 to 31
  // are the bits of sum, and operand FF is none. Each node word lists its four
  // operands, the first in the top byte, and node 0 and output 0 come first.
  localparam int NODES = 98;

  localparam logic [32*NODES-1:0] NODE_TABLE = {
    32'h00_02_05_16, 32'h02_10_14_17, 32'h07_0A_1A_1B, 32'h00_0C_0D_1C, 32'h11_18_1D_1E, 32'h03_07_08_15,
    32'h01_06_0B_19, 32'h04_0E_1E_1F, 32'h03_12_18_19, 32'h09_0A_17_1A, 32'h01_05_0E_17, 32'h03_06_0F_13,
    32'h00_0D_12_16, 32'h04_06_07_21, 32'h01_04_17_18, 32'h05_09_1B_25, 32'h07_13_1D_26, 32'h02_08_14_1E,
    32'h05_0B_0C_18, 32'h03_0F_15_24, 32'h0C_0F_12_20, 32'h04_07_0D_20, 32'h08_13_14_1F, 32'h00_05_10_11,
    32'h02_0C_1F_22, 32'h00_01_03_08, 32'h16_1A_2D_39, 32'h02_11_2E_2F, 32'h04_06_08_09, 32'h0A_1C_20_28,
    32'h3C_3D_FF_FF, 32'h03_04_05_29, 32'h30_3F_FF_FF, 32'h04_06_22_31, 32'h32_41_FF_FF, 32'h06_0B_19_1F,
    32'h23_2F_43_FF, 32'h03_09_0A_0E, 32'h1D_21_23_45, 32'h01_04_0A_0B, 32'h0D_0E_33_47, 32'h0B_10_19_27,
    32'h34_49_FF_FF, 32'h0C_0F_11_35, 32'h36_4B_FF_FF, 32'h09_0E_12_15, 32'h1A_35_4D_FF, 32'h08_0A_16_1B,
    32'h2A_2B_4F_FF, 32'h09_0B_0F_18, 32'h1C_2D_51_FF, 32'h0A_0C_18_19, 32'h1D_25_37_53, 32'h04_08_09_11,
    32'h1A_1E_26_2C, 32'h55_56_FF_FF, 32'h09_12_13_2A, 32'h38_58_FF_FF, 32'h0B_0D_0F_10, 32'h13_16_1C_22,
    32'h2E_5A_5B_FF, 32'h08_0E_11_19, 32'h1B_1C_1D_21, 32'h32_5D_5E_FF, 32'h06_09_12_19, 32'h1A_23_33_60,
    32'h01_10_13_19, 32'h1D_22_27_2C, 32'h62_63_FF_FF, 32'h07_0B_16_1B, 32'h1C_27_2B_37, 32'h65_66_FF_FF,
    32'h03_11_1A_1C, 32'h1D_1F_34_68, 32'h07_0D_12_13, 32'h16_1A_1B_1D, 32'h31_6A_6B_FF, 32'h00_03_09_0E,
    32'h15_17_1B_1C, 32'h1E_36_6D_6E, 32'h02_06_0F_10, 32'h18_1C_1D_1F, 32'h25_29_70_71, 32'h02_14_1B_24,
    32'h26_29_73_FF, 32'h0B_15_1C_1E, 32'h28_38_75_FF, 32'h1B_1F_21_23, 32'h30_77_FF_FF, 32'h04_06_0E_10,
    32'h15_16_17_23, 32'h24_79_7A_FF, 32'h07_0F_19_1F, 32'h24_2A_2C_7C, 32'h07_0F_13_14, 32'h16_27_28_7E,
    32'h01_07_15_19, 32'h1F_20_2B_80
  };

  localparam logic [255:0] OUTPUT_TABLE = {
    8'h3A, 8'h3B, 8'h3E, 8'h40, 8'h42, 8'h44, 8'h46, 8'h48,
    8'h4A, 8'h4C, 8'h4E, 8'h50, 8'h52, 8'h54, 8'h57, 8'h59,
    8'h5C, 8'h5F, 8'h61, 8'h64, 8'h67, 8'h69, 8'h6C, 8'h6F,
    8'h72, 8'h74, 8'h76, 8'h78, 8'h7B, 8'h7D, 8'h7F, 8'h81
  };

  function automatic logic [7:0] operand_of(int node, int slot);
    return NODE_TABLE[32*(NODES-1-node) + 31 - 8*slot -: 8];
  endfunction

  function automatic logic [7:0] output_of(int bit_index);
    return OUTPUT_TABLE[8*(31-bit_index) +: 8];
  endfunction

  // The network on each input bit alone must give its column
  function automatic bit network_ok();
    for (int j = 0; j < 32; j++) begin
      logic [NODES+31:0] value;
      value = '0;
      value[j] = 1'b1;
      for (int n = 0; n < NODES; n++)
        for (int s = 0; s < 4; s++)
          if (operand_of(n, s) != 8'hFF) value[32+n] = value[32+n] ^ value[operand_of(n, s)];
      for (int k = 0; k < 32; k++)
        if (value[output_of(k)] != COLUMNS[32*j + k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  if (!network_ok()) begin : g_bad_table
    $fatal(1, "crc32_d32: the node table does not give the CRC-32 step");
  end

  logic [NODES+31:0] term /*verilator split_var*/;

  assign term[31:0] = sum;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic [3:0] operand;

    for (genvar s = 0; s < 4; s++) begin : g_operand
      localparam logic [7:0] INDEX = operand_of(n, s);

      if (INDEX == 8'hFF) begin : g_none
        assign operand[s] = 1'b0;
      end else begin : g_term
        assign operand[s] = term[INDEX];
      end
    end

    assign term[32+n] = ^operand;
  end

  for (genvar k = 0; k < 32; k++) begin : g_out
    localparam logic [7:0] INDEX = output_of(k);

    assign crc_out[k] = term[INDEX];
  end

endmodule
