// CRC-32 of IEEE 802.3, reflected, as used by the flash tables and the MAC
package ctrl_crc_pkg;

  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

endpackage
