// SPI NOR flash model, mode 0, 24-bit addresses
//
// Serves READ (03h), FAST_READ (0Bh), RDSR (05h), RDID (9Fh, all zero) and release
// from power-down (ABh), and takes WREN, PP, SE and BE so that writes by
// the design can be checked against the protected golden range. Any other
// command, or a program or erase inside the protected range, is counted as
// an error for the testbench to report.
`timescale 1ns/1fs
module tb_spi_flash #(
  parameter int SIZE_LOG2 = 24
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam int SIZE = 1 << SIZE_LOG2;

  logic [7:0] mem [SIZE];
  int unsigned protect_end = 0;      // bytes [0, protect_end) must never be written

  // Counters for the testbench
  int reads = 0;
  int bytes_read = 0;
  int bad_commands = 0;
  int protect_errors = 0;
  int programs = 0;
  int erases = 0;
  logic [7:0] last_command = '0;

  initial begin
    string path;
    for (int i = 0; i < SIZE; i++) mem[i] = 8'hff;
    if ($value$plusargs("flash=%s", path)) $readmemh(path, mem);
  end

  // Command shifter
  logic [7:0]  shift_in = '0;
  int          bit_count = 0;
  logic [7:0]  command = '0;
  logic [23:0] address = '0;
  logic [7:0]  out_byte = '0;
  int          out_bit = 0;
  bit          write_enabled = 0;
  bit          driving = 0;
  logic [7:0]  page [$];

  assign miso = driving ? out_byte[7 - out_bit] : 1'bz;

  function automatic bit is_protected(input int unsigned a);
    return a < protect_end;
  endfunction

  always @(negedge cs_n) begin
    bit_count = 0;
    driving = 0;
    out_bit = 0;
    page.delete();
  end

  always @(posedge cs_n) begin
    driving = 0;
    if (command == 8'h02 && bit_count >= 40) begin
      if (!write_enabled) bad_commands++;
      else if (is_protected(int'(address))) protect_errors++;
      else begin
        for (int i = 0; i < page.size(); i++)
          mem[{address[23:8], 8'(address[7:0] + 8'(i))}] &= page[i];
        programs++;
      end
      write_enabled = 0;
    end
    if ((command == 8'h20 || command == 8'hD8) && bit_count == 32) begin
      int unsigned base, len;
      len = (command == 8'h20) ? 4096 : 65536;
      base = int'(address) & ~(len - 1);
      if (!write_enabled) bad_commands++;
      else if (is_protected(base)) protect_errors++;
      else begin
        for (int unsigned i = 0; i < len; i++) mem[base + i] = 8'hff;
        erases++;
      end
      write_enabled = 0;
    end
  end

  always @(posedge sck) begin
    if (!cs_n) begin
      shift_in = {shift_in[6:0], mosi};
      bit_count++;
      if (bit_count == 8) begin
        command = shift_in;
        last_command = shift_in;
        case (shift_in)
          8'h03, 8'h0B, 8'h02, 8'h20, 8'hD8: ;
          8'h06: write_enabled = 1;
          8'h04: write_enabled = 0;
          8'h05, 8'h9F, 8'hAB: ;
          default: bad_commands++;
        endcase
        if (shift_in == 8'h03 || shift_in == 8'h0B) reads++;
      end else if (bit_count > 8 && bit_count <= 32) begin
        address = {address[22:0], mosi};
      end else if (command == 8'h02 && bit_count > 32 && bit_count % 8 == 0) begin
        page.push_back(shift_in);
        if (page.size() > 256) void'(page.pop_front());
      end
    end
  end

  // Data out, changed on the falling edge
  int data_start;
  always @(negedge sck) begin
    if (!cs_n) begin
      data_start = (command == 8'h03) ? 32 : (command == 8'h0B) ? 40 :
                   (command == 8'h05 || command == 8'h9F) ? 8 : (command == 8'hAB) ? 32 : -1;
      if (data_start >= 0 && bit_count >= data_start) begin
        if ((bit_count - data_start) % 8 == 0) begin
          case (command)
            8'h03, 8'h0B: begin
              out_byte = mem[address[SIZE_LOG2-1:0]];
              address = address + 24'd1;
              bytes_read++;
            end
            8'h05: out_byte = {6'b0, write_enabled, 1'b0};
            8'h9F: out_byte = 8'h00;
            default: out_byte = 8'h17;
          endcase
          out_bit = 0;
        end else begin
          out_bit++;
        end
        driving = 1;
      end
    end
  end

endmodule
