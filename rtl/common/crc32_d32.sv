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

  always_comb begin
    crc_out = '0;
    for (int j = 0; j < 32; j++)
      for (int k = 0; k < 32; k++)
        if (COLUMNS[32*j + k]) crc_out[k] = crc_out[k] ^ sum[j];
  end

endmodule
