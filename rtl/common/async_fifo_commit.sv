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
  parameter bit OUT_REG = 1'b0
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

  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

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

  assign wr_free = PW'(DEPTH - (wr_ptr - rd_seen));
  assign wr_full = wr_rst || wr_stop;
  assign wr_take = wr_en && !wr_full;
  assign wr_addr = wr_ptr[DEPTH_LOG2-1:0];
  assign wr_after = wr_take ? wr_ptr + 1'b1 : wr_ptr;

  always_ff @(posedge wr_clk) begin
    if (wr_take) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    wr_stop <= full_now || (one_left && wr_take);

    if (wr_rst || wr_rollback) begin
      wr_ptr <= wr_cmt;
      wr_ptr_plus <= wr_cmt + 1'b1;
    end else begin
      wr_ptr <= wr_after;
      wr_ptr_plus <= wr_take ? wr_ptr + PW'(2) : wr_ptr_plus;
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
  assign rd_base  = rd_cmt[DEPTH_LOG2-1:0];

  // Output stages. With OUT_REG the RAM's own output latch is followed by a
  // fabric register, because the latch's clock-to-out alone takes most of a
  // 200 MHz cycle. A word is then fetched only into an empty latch, so the
  // fetch never waits on the reader, and the FIFO delivers a word at most
  // every other cycle.
  logic advance;

  if (OUT_REG) begin : g_out_reg
    logic [WIDTH-1:0] rd_raw;
    logic             raw_full;

    assign fetch   = (rd_fetch != wr_seen) && !raw_full;
    assign advance = raw_full && (!out_full || rd_take);

    always_ff @(posedge rd_clk) begin
      if (fetch && !rd_rst && !rd_rollback) rd_raw <= mem[rd_fetch[DEPTH_LOG2-1:0]];
      if (advance) rd_data <= rd_raw;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_rst || rd_rollback) raw_full <= 1'b0;
      else                       raw_full <= fetch || (raw_full && !advance);
    end
  end else begin : g_out_direct
    assign fetch   = (rd_fetch != wr_seen) && (!out_full || rd_take);
    assign advance = fetch;

    always_ff @(posedge rd_clk) begin
      if (fetch && !rd_rst && !rd_rollback) rd_data <= mem[rd_fetch[DEPTH_LOG2-1:0]];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_rollback) begin
      rd_ptr   <= rd_cmt;
      rd_fetch <= rd_cmt;
      out_full <= 1'b0;
    end else begin
      if (rd_take) rd_ptr <= rd_ptr + 1'b1;
      if (fetch) rd_fetch <= rd_fetch + 1'b1;
      if (advance)      out_full <= 1'b1;
      else if (rd_take) out_full <= 1'b0;
      if (rd_commit) rd_cmt <= rd_ptr + PW'(rd_take);
    end

    if (rd_pub != rd_cmt) rd_pub <= rd_pub + 1'b1;
  end

endmodule
