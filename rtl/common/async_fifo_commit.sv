// Asynchronous FIFO with commit and rollback on both sides
//
// Each side keeps a working pointer and a commit pointer. Only the commit
// pointers cross, and each crosses through a published copy that steps by
// one word a cycle toward it, so its Gray code changes by one bit between
// samples. Pointers hold their value through either side's reset (a reset
// rolls the working pointer back to the commit pointer) and start from
// their power-up value, so committed words survive a reset of either side.
module async_fifo_commit #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUT_REG = 1'b0,
  parameter bit RD_EVERY = 1'b0       // rd_commit always high and rd_rollback always low
) (
  input  logic             wr_clk,
  input  logic             wr_rst,        // synchronous to wr_clk
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,       // room for fewer than one word
  output logic [DEPTH_LOG2:0] wr_free,    // free words, from the read side's committed pointer
  input  logic             wr_commit,     // words written so far become visible
  input  logic             wr_rollback,   // words since the last commit are discarded
  output logic [DEPTH_LOG2-1:0] wr_addr,  // address the next write goes to

  input  logic             rd_clk,
  input  logic             rd_rst,        // synchronous to rd_clk; rolls back to the read commit point
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,      // rd_data holds the next word
  input  logic             rd_commit,     // words read so far are released
  input  logic             rd_rollback,   // read pointer returns to the last read commit
  output logic [DEPTH_LOG2:0] rd_avail,   // committed words not yet read
  output logic [DEPTH_LOG2-1:0] rd_base   // address of the first word after the read commit
);

  localparam int PW = DEPTH_LOG2 + 1;
  localparam logic [PW-1:0] DEPTH = PW'(1) << DEPTH_LOG2;

  // Published commit pointers
  logic [PW-1:0] wr_pub = '0;
  logic [PW-1:0] rd_pub = '0;

  // Write side
  logic [PW-1:0] wr_ptr = '0;
  logic [PW-1:0] wr_ptr_plus = PW'(1);
  logic [PW-1:0] wr_cmt = '0;
  logic [PW-1:0] wr_after;
  logic [PW-1:0] rd_seen;
  logic          wr_take;

  // The full flag is a register that may stay up one cycle longer than
  // needed, so the write enable never waits on the free-count subtraction.
  // It is set from equality compares against the reader's pointer, with
  // wr_ptr + 1 kept in a register beside wr_ptr.
  logic          wr_stop = 1'b0;
  logic          full_now;
  logic          one_left;

  assign full_now = (wr_ptr ^ rd_seen) == DEPTH;
  assign one_left = (wr_ptr_plus ^ rd_seen) == DEPTH;

  // DEPTH - (wr_ptr - rd_seen) in one subtraction, with DEPTH added by
  // flipping the top bit of rd_seen
  logic [PW-1:0] rd_limit;

  assign rd_limit = {~rd_seen[PW-1], rd_seen[PW-2:0]};
  assign wr_free  = rd_limit - wr_ptr;
  assign wr_full  = wr_rst || wr_stop;
  assign wr_take  = wr_en && !wr_full;
  assign wr_addr  = wr_ptr[DEPTH_LOG2-1:0];
  assign wr_after = wr_take ? wr_ptr_plus : wr_ptr;

  always_ff @(posedge wr_clk) begin
    wr_stop <= full_now || (one_left && wr_take);

    if (wr_rst || wr_rollback) begin
      wr_ptr <= wr_cmt;
      wr_ptr_plus <= wr_cmt + 1'b1;
    end else begin
      wr_ptr <= wr_after;
      if (wr_take) wr_ptr_plus <= wr_ptr_plus + 1'b1;
      if (wr_commit) wr_cmt <= wr_after;
    end

    if (wr_pub != wr_cmt) wr_pub <= wr_pub + 1'b1;
  end

  sync_gray #(.WIDTH(PW)) u_rd_to_wr (
    .src_clk(rd_clk), .src_count(rd_pub),
    .dst_clk(wr_clk), .dst_count(rd_seen)
  );

  // Read side
  logic [PW-1:0] rd_ptr = '0;    // next word to hand out
  logic [PW-1:0] rd_fetch = '0;  // next word to fetch into rd_data
  logic [PW-1:0] rd_cmt = '0;
  logic [PW-1:0] rd_back;        // where a read-side reset returns to
  logic [PW-1:0] wr_seen;
  logic          rd_take;
  logic          fetch;
  logic          out_full = 1'b0;

  sync_gray #(.WIDTH(PW)) u_wr_to_rd (
    .src_clk(wr_clk), .src_count(wr_pub),
    .dst_clk(rd_clk), .dst_count(wr_seen)
  );

  assign rd_valid = out_full && !rd_rst;
  assign rd_take  = rd_en && rd_valid;
  assign rd_avail = wr_seen - rd_ptr;
  assign rd_back  = RD_EVERY ? rd_ptr : rd_cmt;
  assign rd_base  = rd_back[DEPTH_LOG2-1:0];

  // Output stages. With OUT_REG the RAM's own latch is followed by the
  // RAM's output register and then a fabric register, because the latch's
  // clock-to-out alone takes most of a 200 MHz cycle and the RAM sits far
  // from the reader's logic. Yosys never sets the output register on an
  // inferred memory, so the blocks are placed here by hand, in 1,024 x 18
  // mode. Each RAM stage takes a word only when it is empty, so neither RAM
  // enable waits on the reader, and the FIFO delivers a word at most every
  // other cycle.
  logic advance;

  if (OUT_REG) begin : g_out_reg
    localparam int BLOCKS = (WIDTH + 17) / 18;

    logic [18*BLOCKS-1:0] wr_wide;
    logic [18*BLOCKS-1:0] rd_wide;
    logic [13:0]          wr_port;
    logic [13:0]          rd_port;
    logic                 raw_full;
    logic                 mid_full;
    logic                 move;
    logic                 fetch_ram;
    logic                 more = 1'b0;

    if (DEPTH_LOG2 > 10) begin : g_too_deep
      $fatal(1, "async_fifo_commit: OUT_REG needs DEPTH_LOG2 of 10 or less");
    end

    // Word address on AD13..AD4, and both write byte enables on AD1..AD0
    assign wr_wide = (18*BLOCKS)'(wr_data);
    assign wr_port = {10'(wr_ptr[DEPTH_LOG2-1:0]), 4'b0011};
    assign rd_port = {10'(rd_fetch[DEPTH_LOG2-1:0]), 4'b0000};
    assign fetch     = more && !raw_full;
    assign fetch_ram = fetch && !rd_rst && !rd_rollback;
    assign move      = raw_full && !mid_full;
    assign advance   = mid_full && (!out_full || rd_take);

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic [17:0] din;
      logic [17:0] dout;
      logic [17:0] unused_port_a;

      assign din = wr_wide[18*b +: 18];
      assign rd_wide[18*b +: 18] = dout;

      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
      ) u_ram (
        .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]), .DIA12(din[12]),
        .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]), .DIA7(din[7]), .DIA6(din[6]),
        .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]), .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
        .ADA13(wr_port[13]), .ADA12(wr_port[12]), .ADA11(wr_port[11]), .ADA10(wr_port[10]), .ADA9(wr_port[9]), .ADA8(wr_port[8]), .ADA7(wr_port[7]),
        .ADA6(wr_port[6]), .ADA5(wr_port[5]), .ADA4(wr_port[4]), .ADA3(wr_port[3]), .ADA2(wr_port[2]), .ADA1(wr_port[1]), .ADA0(wr_port[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(wr_clk), .WEA(wr_take), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(unused_port_a[17]), .DOA16(unused_port_a[16]), .DOA15(unused_port_a[15]), .DOA14(unused_port_a[14]), .DOA13(unused_port_a[13]), .DOA12(unused_port_a[12]),
        .DOA11(unused_port_a[11]), .DOA10(unused_port_a[10]), .DOA9(unused_port_a[9]), .DOA8(unused_port_a[8]), .DOA7(unused_port_a[7]), .DOA6(unused_port_a[6]),
        .DOA5(unused_port_a[5]), .DOA4(unused_port_a[4]), .DOA3(unused_port_a[3]), .DOA2(unused_port_a[2]), .DOA1(unused_port_a[1]), .DOA0(unused_port_a[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
        .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(rd_port[13]), .ADB12(rd_port[12]), .ADB11(rd_port[11]), .ADB10(rd_port[10]), .ADB9(rd_port[9]), .ADB8(rd_port[8]), .ADB7(rd_port[7]),
        .ADB6(rd_port[6]), .ADB5(rd_port[5]), .ADB4(rd_port[4]), .ADB3(rd_port[3]), .ADB2(rd_port[2]), .ADB1(rd_port[1]), .ADB0(rd_port[0]),
        .CEB(fetch_ram), .OCEB(move), .CLKB(rd_clk), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]), .DOB13(dout[13]), .DOB12(dout[12]),
        .DOB11(dout[11]), .DOB10(dout[10]), .DOB9(dout[9]), .DOB8(dout[8]), .DOB7(dout[7]), .DOB6(dout[6]),
        .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]), .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
      );
    end

    always_ff @(posedge rd_clk) begin
      if (advance) rd_data <= rd_wide[WIDTH-1:0];

      // more says that the word at rd_fetch is committed. It is taken
      // against this cycle's wr_seen, which can only be behind the next one.
      if (rd_rst || rd_rollback) more <= rd_back != wr_seen;
      else if (fetch)            more <= rd_fetch + 1'b1 != wr_seen;
      else                       more <= rd_fetch != wr_seen;

      if (rd_rst || rd_rollback) begin
        raw_full <= 1'b0;
        mid_full <= 1'b0;
      end else begin
        raw_full <= fetch || (raw_full && !move);
        mid_full <= move || (mid_full && !advance);
      end
    end
  end else begin : g_out_direct
    logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

    always_ff @(posedge wr_clk) begin
      if (wr_take) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    assign fetch   = (rd_fetch != wr_seen) && (!out_full || rd_take);
    assign advance = fetch;

    always_ff @(posedge rd_clk) begin
      if (fetch && !rd_rst && !rd_rollback) rd_data <= mem[rd_fetch[DEPTH_LOG2-1:0]];
    end
  end

  // With RD_EVERY the commit pointer always equals rd_ptr, and the published
  // copy, which trails it by one cycle, is a plain register of it
  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_rollback) begin
      rd_ptr   <= rd_back;
      rd_fetch <= rd_back;
      out_full <= 1'b0;
    end else begin
      if (rd_take) rd_ptr <= rd_ptr + 1'b1;
      if (fetch) rd_fetch <= rd_fetch + 1'b1;
      if (advance)      out_full <= 1'b1;
      else if (rd_take) out_full <= 1'b0;
      if (rd_commit && !RD_EVERY) rd_cmt <= rd_ptr + PW'(rd_take);
    end

    if (RD_EVERY)             rd_pub <= rd_ptr;
    else if (rd_pub != rd_cmt) rd_pub <= rd_pub + 1'b1;
  end

endmodule
