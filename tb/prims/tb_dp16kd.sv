// Random traffic into each memory shape and into its netlist on the DP16KD model, every read compared

// Simple dual port: one write port, one read port, one clock
module sdp_traffic #(
  parameter string SHAPE = "sdp36",
  parameter int WIDTH = 36,
  parameter int ABITS = 9,
  parameter int BYTES = 4
) (
  input logic clk,
  input int   cycles
);
  logic             reset = 1'b0;
  logic             write_enable = 1'b0, read_enable = 1'b0;
  logic [BYTES-1:0] byte_enable = '0;
  logic [ABITS-1:0] write_address = '0, read_address = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] rtl_data, gate_data;
  int passed = 0, failed = 0, reads = 0, writes = 0;
  bit done = 0;

  if (SHAPE == "sdp36") begin : pair
    shape_sdp36 rtl (.clk, .write_enable, .byte_enable, .write_address, .write_data,
                     .read_enable, .read_address, .read_data(rtl_data));
    shape_sdp36_gate gate (.clk, .write_enable, .byte_enable, .write_address, .write_data,
                           .read_enable, .read_address, .read_data(gate_data));
  end else if (SHAPE == "sdp36_reset") begin : pair
    shape_sdp36_reset rtl (.clk, .reset, .write_enable, .write_address, .write_data,
                           .read_enable, .read_address, .read_data(rtl_data));
    shape_sdp36_reset_gate gate (.clk, .reset, .write_enable, .write_address, .write_data,
                                 .read_enable, .read_address, .read_data(gate_data));
  end else begin : pair
    shape_sdp18 rtl (.clk, .write_enable, .byte_enable, .write_address, .write_data,
                     .read_enable, .read_address, .read_data(rtl_data));
    shape_sdp18_gate gate (.clk, .write_enable, .byte_enable, .write_address, .write_data,
                           .read_enable, .read_address, .read_data(gate_data));
  end

  // Half the addresses fall in the first four words, so that writes and
  // reads meet on neighbouring words
  function automatic logic [ABITS-1:0] pick_address();
    return $urandom_range(1) ? ABITS'($urandom_range(3)) : ABITS'($urandom);
  endfunction

  initial begin
    bit compare = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare
      if (compare) begin
        if (rtl_data === gate_data) passed++;
        else begin
          failed++;
          if (failed <= 5)
            $display("FAIL: %s cycle %0d: read %h from the RTL, %h from the netlist", SHAPE, cycle, rtl_data, gate_data);
        end
      end
      if (read_enable) reads++;
      if (write_enable && byte_enable != 0) writes++;
      compare = compare || read_enable || reset;

      // Next cycle. A read of the word being written is left out, because
      // the block does not define it.
      reset = SHAPE == "sdp36_reset" && $urandom_range(63) == 0;
      write_enable = $urandom_range(1);
      byte_enable = SHAPE == "sdp36_reset" ? '1 : BYTES'($urandom);
      write_address = pick_address();
      write_data = WIDTH'({$urandom, $urandom});
      read_enable = $urandom_range(3) != 0;
      read_address = pick_address();
      if (write_enable && read_address == write_address) read_address = read_address ^ 1'b1;
    end
    done = 1;
  end
endmodule

// True dual port: two read-write ports, clocked together
module tdp_traffic #(
  parameter string SHAPE = "tdp18",
  parameter int WIDTH = 18,
  parameter int ABITS = 10,
  parameter int BYTES = 2
) (
  input logic clk,
  input int   cycles
);
  logic             enable_a = 1'b0, write_a = 1'b0, enable_b = 1'b0, write_b = 1'b0;
  logic [BYTES-1:0] byte_enable_a = '0, byte_enable_b = '0;
  logic [ABITS-1:0] address_a = '0, address_b = '0;
  logic [WIDTH-1:0] write_data_a = '0, write_data_b = '0;
  logic [WIDTH-1:0] rtl_a, gate_a, rtl_b, gate_b;
  int passed = 0, failed = 0, reads = 0, writes = 0;
  bit done = 0;

  if (SHAPE == "tdp18") begin : pair
    shape_tdp18 rtl (.clk_a(clk), .enable_a, .write_a, .byte_enable_a, .address_a, .write_data_a, .read_data_a(rtl_a),
                     .clk_b(clk), .enable_b, .write_b, .byte_enable_b, .address_b, .write_data_b, .read_data_b(rtl_b));
    shape_tdp18_gate gate (.clk_a(clk), .enable_a, .write_a, .byte_enable_a, .address_a, .write_data_a, .read_data_a(gate_a),
                           .clk_b(clk), .enable_b, .write_b, .byte_enable_b, .address_b, .write_data_b, .read_data_b(gate_b));
  end else if (SHAPE == "tdp9") begin : pair
    shape_tdp9 rtl (.clk_a(clk), .enable_a, .write_a, .address_a, .write_data_a, .read_data_a(rtl_a),
                    .clk_b(clk), .enable_b, .write_b, .address_b, .write_data_b, .read_data_b(rtl_b));
    shape_tdp9_gate gate (.clk_a(clk), .enable_a, .write_a, .address_a, .write_data_a, .read_data_a(gate_a),
                          .clk_b(clk), .enable_b, .write_b, .address_b, .write_data_b, .read_data_b(gate_b));
  end else if (SHAPE == "tdp1") begin : pair
    shape_tdp1 rtl (.clk_a(clk), .enable_a, .write_a, .address_a, .write_data_a, .read_data_a(rtl_a),
                    .clk_b(clk), .enable_b, .write_b, .address_b, .write_data_b, .read_data_b(rtl_b));
    shape_tdp1_gate gate (.clk_a(clk), .enable_a, .write_a, .address_a, .write_data_a, .read_data_a(gate_a),
                          .clk_b(clk), .enable_b, .write_b, .address_b, .write_data_b, .read_data_b(gate_b));
  end else begin : pair
    shape_tdp18_modes rtl (.clk_a(clk), .enable_a, .write_a, .address_a, .write_data_a, .read_data_a(rtl_a),
                           .clk_b(clk), .enable_b, .write_b, .address_b, .write_data_b, .read_data_b(rtl_b));
    shape_tdp18_modes_gate gate (.clk_a(clk), .enable_a, .write_a, .address_a, .write_data_a, .read_data_a(gate_a),
                                 .clk_b(clk), .enable_b, .write_b, .address_b, .write_data_b, .read_data_b(gate_b));
  end

  // Half the addresses fall in the first four 18-bit words of the block,
  // so that the ports often write different fields of one word
  function automatic logic [ABITS-1:0] pick_address();
    int row_bits = ABITS - 10;
    return $urandom_range(1) ? ABITS'($urandom_range((4 << row_bits) - 1)) : ABITS'($urandom);
  endfunction

  task automatic compare(string port, int cycle, logic [WIDTH-1:0] rtl_data, logic [WIDTH-1:0] gate_data);
    if (rtl_data === gate_data) passed++;
    else begin
      failed++;
      if (failed <= 5)
        $display("FAIL: %s port %s cycle %0d: read %h from the RTL, %h from the netlist", SHAPE, port, cycle, rtl_data, gate_data);
    end
  endtask

  initial begin
    bit compare_a = 0, compare_b = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare
      if (compare_a) compare("A", cycle, rtl_a, gate_a);
      if (compare_b) compare("B", cycle, rtl_b, gate_b);
      reads += int'(enable_a && !write_a) + int'(enable_b && !write_b);
      writes += int'(enable_a && write_a) + int'(enable_b && write_b);
      compare_a = compare_a || (enable_a && !write_a);
      compare_b = compare_b || (enable_b && !write_b);

      // Next cycle. Port B stays idle when it would meet a write on the
      // same address, because the block does not define the outcome.
      enable_a = $urandom_range(3) != 0;
      write_a = $urandom_range(1);
      byte_enable_a = BYTES'($urandom);
      address_a = pick_address();
      write_data_a = WIDTH'($urandom);
      enable_b = $urandom_range(3) != 0;
      write_b = $urandom_range(1);
      byte_enable_b = BYTES'($urandom);
      address_b = pick_address();
      write_data_b = WIDTH'($urandom);
      if (enable_a && address_a == address_b && (write_a || write_b)) enable_b = 1'b0;
    end
    done = 1;
  end
endmodule

module tb_dp16kd;
  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycles = 20000;
  int seed = 1;

  sdp_traffic #(.SHAPE("sdp36"), .WIDTH(36), .ABITS(9), .BYTES(4)) sdp36 (.clk, .cycles);
  sdp_traffic #(.SHAPE("sdp36_reset"), .WIDTH(36), .ABITS(9), .BYTES(1)) sdp36_reset (.clk, .cycles);
  sdp_traffic #(.SHAPE("sdp18"), .WIDTH(18), .ABITS(10), .BYTES(2)) sdp18 (.clk, .cycles);
  tdp_traffic #(.SHAPE("tdp18"), .WIDTH(18), .ABITS(10), .BYTES(2)) tdp18 (.clk, .cycles);
  tdp_traffic #(.SHAPE("tdp9"), .WIDTH(9), .ABITS(11), .BYTES(1)) tdp9 (.clk, .cycles);
  tdp_traffic #(.SHAPE("tdp1"), .WIDTH(1), .ABITS(14), .BYTES(1)) tdp1 (.clk, .cycles);
  tdp_traffic #(.SHAPE("tdp18_modes"), .WIDTH(18), .ABITS(10), .BYTES(1)) tdp18_modes (.clk, .cycles);

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // Summary
  initial begin
    int passed, failed;
    wait (sdp36.done && sdp36_reset.done && sdp18.done && tdp18.done && tdp9.done && tdp1.done && tdp18_modes.done);
    $display("sdp36        %0d reads, %0d writes, %0d mismatches", sdp36.reads, sdp36.writes, sdp36.failed);
    $display("sdp36_reset  %0d reads, %0d writes, %0d mismatches", sdp36_reset.reads, sdp36_reset.writes, sdp36_reset.failed);
    $display("sdp18        %0d reads, %0d writes, %0d mismatches", sdp18.reads, sdp18.writes, sdp18.failed);
    $display("tdp18        %0d reads, %0d writes, %0d mismatches", tdp18.reads, tdp18.writes, tdp18.failed);
    $display("tdp9         %0d reads, %0d writes, %0d mismatches", tdp9.reads, tdp9.writes, tdp9.failed);
    $display("tdp1         %0d reads, %0d writes, %0d mismatches", tdp1.reads, tdp1.writes, tdp1.failed);
    $display("tdp18_modes  %0d reads, %0d writes, %0d mismatches", tdp18_modes.reads, tdp18_modes.writes, tdp18_modes.failed);
    passed = sdp36.passed + sdp36_reset.passed + sdp18.passed + tdp18.passed + tdp9.passed + tdp1.passed + tdp18_modes.passed;
    failed = sdp36.failed + sdp36_reset.failed + sdp18.failed + tdp18.failed + tdp9.failed + tdp1.failed + tdp18_modes.failed;
    tb_pkg::n_passed = passed;
    tb_pkg::n_failed = failed;
    tb_pkg::finish_test();
  end
endmodule
