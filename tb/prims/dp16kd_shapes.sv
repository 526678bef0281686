// Memories in the shapes that Yosys maps onto DP16KD, one port width each

// Contents that differ in every field of every word, from the address
function automatic logic [35:0] fill_word(input int address);
  fill_word = {address[8:0] ^ 9'h0a5, address[8:0] ^ 9'h13c, address[8:0] ^ 9'h1f0, address[8:0] ^ 9'h04b} ^ 36'(address >> 9);
endfunction

// 36 bits, 512 words, simple dual port with four byte enables
module shape_sdp36 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [3:0]  byte_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);
  logic [35:0] mem [0:511];

  initial for (int i = 0; i < 512; i++) mem[i] = fill_word(i);

  always_ff @(posedge clk) begin
    if (write_enable)
      for (int b = 0; b < 4; b++)
        if (byte_enable[b]) mem[write_address][9 * b +: 9] <= write_data[9 * b +: 9];
    if (read_enable) read_data <= mem[read_address];
  end
endmodule

// 36 bits, 512 words, read register with an asynchronous reset
module shape_sdp36_reset (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);
  logic [35:0] mem [0:511];

  initial for (int i = 0; i < 512; i++) mem[i] = fill_word(i) ^ 36'h5a5a5a5a5;

  always_ff @(posedge clk)
    if (write_enable) mem[write_address] <= write_data;

  always_ff @(posedge clk or posedge reset)
    if (reset)            read_data <= '0;
    else if (read_enable) read_data <= mem[read_address];
endmodule

// 18 bits, 1,024 words, simple dual port with two byte enables
module shape_sdp18 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [1:0]  byte_enable,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [17:0] read_data
);
  logic [17:0] mem [0:1023];

  initial for (int i = 0; i < 1024; i++) mem[i] = 18'(fill_word(i));

  always_ff @(posedge clk) begin
    if (write_enable)
      for (int b = 0; b < 2; b++)
        if (byte_enable[b]) mem[write_address][9 * b +: 9] <= write_data[9 * b +: 9];
    if (read_enable) read_data <= mem[read_address];
  end
endmodule

// True dual port of the given width and depth, each port reading the old
// word while it writes, with byte enables when the width is 18. The ports
// have clocks of their own because Yosys maps no two write ports of one
// clock onto the block, which has no write priority between its ports.
module shape_tdp #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  localparam int BYTES = WIDTH == 18 ? 2 : 1,
  localparam int BYTE = WIDTH / BYTES,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             clk_a,
  input  logic             enable_a,
  input  logic             write_a,
  input  logic [BYTES-1:0] byte_enable_a,
  input  logic [ABITS-1:0] address_a,
  input  logic [WIDTH-1:0] write_data_a,
  output logic [WIDTH-1:0] read_data_a,
  input  logic             clk_b,
  input  logic             enable_b,
  input  logic             write_b,
  input  logic [BYTES-1:0] byte_enable_b,
  input  logic [ABITS-1:0] address_b,
  input  logic [WIDTH-1:0] write_data_b,
  output logic [WIDTH-1:0] read_data_b
);
  logic [WIDTH-1:0] mem [0:DEPTH-1];

  initial for (int i = 0; i < DEPTH; i++) mem[i] = WIDTH'(fill_word(i) >> (i % 7));

  always_ff @(posedge clk_a)
    if (enable_a) begin
      if (write_a)
        for (int b = 0; b < BYTES; b++)
          if (byte_enable_a[b]) mem[address_a][BYTE * b +: BYTE] <= write_data_a[BYTE * b +: BYTE];
      read_data_a <= mem[address_a];
    end

  always_ff @(posedge clk_b)
    if (enable_b) begin
      if (write_b)
        for (int b = 0; b < BYTES; b++)
          if (byte_enable_b[b]) mem[address_b][BYTE * b +: BYTE] <= write_data_b[BYTE * b +: BYTE];
      read_data_b <= mem[address_b];
    end
endmodule

module shape_tdp18 (
  input  logic        clk_a,
  input  logic        enable_a, write_a,
  input  logic [1:0]  byte_enable_a,
  input  logic [9:0]  address_a,
  input  logic [17:0] write_data_a,
  output logic [17:0] read_data_a,
  input  logic        clk_b,
  input  logic        enable_b, write_b,
  input  logic [1:0]  byte_enable_b,
  input  logic [9:0]  address_b,
  input  logic [17:0] write_data_b,
  output logic [17:0] read_data_b
);
  shape_tdp #(.WIDTH(18), .DEPTH(1024)) memory (.*);
endmodule

module shape_tdp9 (
  input  logic        clk_a,
  input  logic        enable_a, write_a,
  input  logic [10:0] address_a,
  input  logic [8:0]  write_data_a,
  output logic [8:0]  read_data_a,
  input  logic        clk_b,
  input  logic        enable_b, write_b,
  input  logic [10:0] address_b,
  input  logic [8:0]  write_data_b,
  output logic [8:0]  read_data_b
);
  shape_tdp #(.WIDTH(9), .DEPTH(2048)) memory (.*, .byte_enable_a(1'b1), .byte_enable_b(1'b1));
endmodule

module shape_tdp1 (
  input  logic        clk_a,
  input  logic        enable_a, write_a,
  input  logic [13:0] address_a,
  input  logic        write_data_a,
  output logic        read_data_a,
  input  logic        clk_b,
  input  logic        enable_b, write_b,
  input  logic [13:0] address_b,
  input  logic        write_data_b,
  output logic        read_data_b
);
  shape_tdp #(.WIDTH(1), .DEPTH(16384)) memory (.*, .byte_enable_a(1'b1), .byte_enable_b(1'b1));
endmodule

// 18 bits, 1,024 words, port A showing the written word and port B keeping
// its last read while it writes
module shape_tdp18_modes (
  input  logic        clk_a,
  input  logic        enable_a, write_a,
  input  logic [9:0]  address_a,
  input  logic [17:0] write_data_a,
  output logic [17:0] read_data_a,
  input  logic        clk_b,
  input  logic        enable_b, write_b,
  input  logic [9:0]  address_b,
  input  logic [17:0] write_data_b,
  output logic [17:0] read_data_b
);
  logic [17:0] mem [0:1023];

  initial for (int i = 0; i < 1024; i++) mem[i] = 18'(fill_word(i) >> 3);

  always_ff @(posedge clk_a)
    if (enable_a) begin
      if (write_a) begin
        mem[address_a] <= write_data_a;
        read_data_a <= write_data_a;
      end else begin
        read_data_a <= mem[address_a];
      end
    end

  always_ff @(posedge clk_b)
    if (enable_b) begin
      if (write_b) mem[address_b] <= write_data_b;
      else         read_data_b <= mem[address_b];
    end
endmodule
