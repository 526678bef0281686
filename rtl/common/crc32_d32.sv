// CRC-32 (IEEE 802.3, reflected) over one 32-bit symbol time, byte 0 in bits 7..0 first
module crc32_d32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  always_comb begin
    logic [31:0] c;
    c = crc_in;
    for (int i = 0; i < 32; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    crc_out = c;
  end

endmodule
