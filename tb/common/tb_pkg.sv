// Testbench support: result tally, 8b/10b, CRC-32, link framing
`timescale 1ns/1fs
package tb_pkg;

`ifdef VERILATOR
  import "DPI-C" function void tb_set_exit(input int code);
`endif

  // Result tally
  int n_passed = 0;
  int n_failed = 0;
  int verbose  = 0;

  function automatic void pass(string what);
    n_passed++;
    if (verbose > 0) $display("[%0t] pass: %s", $realtime, what);
  endfunction

  function automatic void fail(string what);
    n_failed++;
    $display("[%0t] FAIL: %s", $realtime, what);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) pass(what);
    else    fail(what);
  endfunction

  // A test with no passed check has checked nothing, so it fails too.
  task automatic finish_test();
    if (n_passed == 0 && n_failed == 0) begin
      $display("no check ran");
      n_failed = 1;
    end
    $display("%0d passed, %0d failed", n_passed, n_failed);
`ifdef VERILATOR
    tb_set_exit(n_failed == 0 ? 0 : 1);
    $finish;
`else
    if (n_failed == 0) $finish;
    else $fatal(1);
`endif
  endtask

  // 8b/10b code convention: code[0] is bit a, the first bit on the wire.
  // The tables below are written abcdei and fghj with a at the left.
  function automatic logic [5:0] enc6_minus(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;  5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;  5'd9:  return 6'b100101;
      5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;
      5'd14: return 6'b011100;  5'd15: return 6'b010111;
      5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;
      5'd20: return 6'b001011;  5'd21: return 6'b101010;
      5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;
      5'd26: return 6'b010110;  5'd27: return 6'b110110;
      5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] enc4_minus(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;
      3'd2: return 4'b0101;  3'd3: return 4'b1100;
      3'd4: return 4'b1101;  3'd5: return 4'b1010;
      3'd6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] v, input int n);
    int c = 0;
    for (int i = 0; i < n; i++) c += int'(v[i]);
    return c;
  endfunction

  function automatic logic [9:0] reverse10(input logic [9:0] v);
    logic [9:0] r;
    for (int i = 0; i < 10; i++) r[i] = v[9 - i];
    return r;
  endfunction

  // Encode one byte. rd is the running disparity, 1 for positive, and is
  // updated. Returns 10'h3ff for a K code outside the twelve legal ones.
  function automatic logic [9:0] enc8b10b(input logic [7:0] d, input bit k, inout bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    x = d[4:0];
    y = d[7:5];

    if (k) begin
      if (!(x == 5'd28 || (y == 3'd7 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30))))
        return 10'h3ff;
      six = (x == 5'd28) ? 6'b001111 : enc6_minus(x);
      if (y == 3'd7)                                            four = 4'b1000;
      else if (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6) four = enc4_minus(y);
      else                                                      four = ~enc4_minus(y);
      if (rd) begin
        six = ~six;
        four = ~four;
      end
      if (ones({six, four}, 10) != 5) rd = !rd;
      return reverse10({six, four});
    end

    // 5b/6b, balanced codes other than D.07 ignore the disparity
    six = enc6_minus(x);
    if (rd && (ones({4'b0, six}, 6) != 3 || x == 5'd7)) six = ~six;
    if (ones({4'b0, six}, 6) != 3) rd = !rd;

    // 3b/4b with the alternate D.x.A7
    if (y == 3'd7) begin
      if ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14)))
        four = 4'b0111;
      else
        four = 4'b1110;
    end else begin
      four = enc4_minus(y);
    end
    if (rd && (ones({6'b0, four}, 4) != 2 || y == 3'd3)) four = ~four;
    if (ones({6'b0, four}, 4) != 2) rd = !rd;
    return reverse10({six, four});
  endfunction

  // Control symbols
  localparam logic [7:0] SYM_I = 8'hBC;   // K28.5
  localparam logic [7:0] SYM_A = 8'h7C;   // K28.3
  localparam logic [7:0] SYM_S = 8'hFB;   // K27.7
  localparam logic [7:0] SYM_T = 8'hFD;   // K29.7

  // A symbol time: {k per lane [35:32], bytes [31:0]}, lane 0 in bits 7..0
  typedef logic [35:0] symtime_t;
  function automatic symtime_t ctrl_symtime(input logic [7:0] s);
    return {4'hf, s, s, s, s};
  endfunction
  function automatic symtime_t data_symtime(input logic [31:0] d);
    return {4'h0, d};
  endfunction

  // CRC-32 of IEEE 802.3, reflected; start at 32'hffffffff, invert at the end
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] b);
    crc = crc ^ {24'h0, b};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction
  function automatic logic [31:0] crc32_symtime(input logic [31:0] crc, input logic [31:0] d);
    for (int l = 0; l < 4; l++) crc = crc32_byte(crc, d[8*l +: 8]);
    return crc;
  endfunction

  // Word count and symbol times of a frame's payload
  function automatic int payload_symtimes(input int n_words);
    return (36 * n_words + 31) / 32;
  endfunction

endpackage
