// Gray-pointer asynchronous FIFO with a commit point on the write side.
// Words reach the reader only after wr_commit, and a write-side reset or wr_rollback
// drops the words written since the last commit. Pointers and memory are never cleared,
// so committed words survive a reset of either side. The published write pointer steps
// by one per write clock toward the commit point, so its Gray code changes one bit at a time.
// The writer must check wr_free, because a write into a full FIFO is not blocked here.
module ctrl_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter bit EARLY_FREE = 1'b0    // form wr_free for both outcomes of a write, for a fast wr_clk
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  input  logic                wr_commit,     // also covers a word written in the same cycle
  input  logic                wr_rollback,
  output logic [DEPTH_LOG2:0] wr_free,

  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_ready,
  output logic                rd_valid,
  output logic [WIDTH-1:0]    rd_data,
  output logic [DEPTH_LOG2:0] rd_avail       // a cycle behind the pointers
);

  localparam int P = DEPTH_LOG2 + 1;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [P-1:0] to_gray(logic [P-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // every bit is its own reduction, so the decode is a tree rather than a ripple
  function automatic logic [P-1:0] from_gray(logic [P-1:0] g);
    logic [P-1:0] b;
    for (int i = 0; i < P; i++)
      b[i] = ^(g >> i);
    return b;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];
  logic [P-1:0] rd_ptr = '0;
  logic [P-1:0] rd_ptr_gray = '0;

  // write side
  logic [P-1:0] wr_ptr = '0;
  logic [P-1:0] wr_done = '0;
  logic [P-1:0] wr_pub = '0;
  logic [P-1:0] wr_pub_gray = '0;
  logic [P-1:0] rd_gray_sync;
  logic [P-1:0] rd_seen = '0;
  logic [P-1:0] free = '0;
  logic [P-1:0] free_keep;
  logic [P-1:0] free_back;
  logic         write;

  ctrl_sync #(.WIDTH(P)) u_rd_ptr_sync (.clk(wr_clk), .d(rd_ptr_gray), .q(rd_gray_sync));

  // Free space is registered from the decoded read pointer of the cycle before, so it is
  // exact for our own writes and at most two cycles pessimistic about the reader's.
  // With EARLY_FREE both outcomes of a write are formed from flops and the write enable
  // only selects. Otherwise it borrows into the last subtraction, which costs less.
  // DEPTH is added by flipping the top bit of rd_seen, so each count is one
  // subtraction, and DEPTH - 1 - wr_ptr + rd_seen is rd_limit + ~wr_ptr.
  logic [P-1:0] free_less;
  logic [P-1:0] rd_limit;

  assign write     = wr_en && !wr_rst;
  assign rd_limit  = {~rd_seen[P-1], rd_seen[P-2:0]};
  assign free_keep = rd_limit - wr_ptr;
  assign free_less = rd_limit + ~wr_ptr;
  assign free_back = rd_limit - wr_done;
  assign wr_free   = free;

  always_ff @(posedge wr_clk)
    if (write)
      mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk) begin
    rd_seen <= from_gray(rd_gray_sync);
    if (wr_rst || wr_rollback) begin
      wr_ptr <= wr_done;
      free   <= free_back;
    end else begin
      wr_ptr <= wr_ptr + P'(write);
      free   <= EARLY_FREE ? (write ? free_less : free_keep) : free_keep - P'(write);
      if (wr_commit)
        wr_done <= wr_ptr + P'(write);
    end

    if (wr_pub != wr_done)
      wr_pub <= wr_pub + 1'b1;
    wr_pub_gray <= to_gray(wr_pub);
  end

  // read side
  logic [P-1:0] wr_gray_sync;
  logic [P-1:0] wr_seen = '0;
  logic [P-1:0] rd_next;
  logic [P-1:0] rd_ptr_plus = P'(1);
  logic [WIDTH-1:0] rd_word;

  ctrl_sync #(.WIDTH(P)) u_wr_ptr_sync (.clk(rd_clk), .d(wr_pub_gray), .q(wr_gray_sync));

  // The incremented pointer and both outcomes of the empty test are kept ready, so a read
  // only selects them and no carry chain or compare sits in front of the block RAM address.
  // The empty test compares Gray codes, which are equal exactly when the counts are, so the
  // decode of the write pointer only feeds wr_seen.
  logic         filled = 1'b0;
  logic         pop;

  assign rd_valid = filled && !rd_rst;
  assign pop      = rd_valid && rd_ready;
  assign rd_next  = pop ? rd_ptr_plus : rd_ptr;

  always_ff @(posedge rd_clk) begin
    wr_seen <= from_gray(wr_gray_sync);
    filled  <= pop ? wr_gray_sync != to_gray(rd_ptr_plus) : wr_gray_sync != rd_ptr_gray;
  end

  // Read at the next pointer every cycle, so rd_data always holds the word at rd_ptr.
  // A word is in memory two write clocks before the pointer that counts it is published.
  always_ff @(posedge rd_clk) begin
    rd_ptr      <= rd_next;
    if (pop)
      rd_ptr_plus <= rd_ptr_plus + 1'b1;
    rd_ptr_gray <= to_gray(rd_next);
    rd_word     <= mem[rd_next[DEPTH_LOG2-1:0]];
    rd_avail    <= wr_seen - rd_ptr;
  end

  assign rd_data = rd_word;

endmodule
