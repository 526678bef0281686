// Output link: record FIFO, frames, CRC, 8b/10b, DDR lanes and forwarded clock
//
// Records from the merger enter a 1,024-word commit FIFO in fit_clk, and a
// group becomes visible to tx_sclk at rec_end. Beside each word a sideband
// RAM keeps a record-end bit and the record's deadline, which the
// framer uses to cut frames on record boundaries and to flag records that
// leave after the latency ceiling. A tx_sclk reset rolls the read side back
// to the last frame sent whole.
module out_link import trkfit_pkg::*; (
  input  logic        fit_clk,
  input  logic        fit_rst,
  input  word_t       rec_word,
  input  logic        rec_valid,
  input  logic        rec_end,
  output logic        rec_ready,
  input  tstamp_t     rec_tstamp,        // commit timestamp of the record, with its first word
  input  tstamp_t     now,               // free-running fit_clk timestamp

  input  logic        tx_eclk,           // 300 MHz from PLL 2
  input  logic        tx_sclk,           // 150 MHz from PLL 2, phase-aligned
  input  logic        tx_rst,            // synchronous to tx_sclk
  output logic [3:0]  lvds_data,         // to the output buffers
  output logic        lvds_clk,
  input  logic        farm_throttle_pin, // LVCMOS25 from the farm

  output logic        frame_pulse,       // fit_clk
  output logic        late_pulse,        // fit_clk, one for each record flagged late
  output logic [10:0] fifo_used
);

  // Record boundaries on the write side
  logic        take;
  logic [1:0]  word_index;
  logic [16:0] record_deadline;
  logic [16:0] word_deadline;
  logic        record_last;
  logic [1:0]  record_length;
  logic        wr_full;
  logic [10:0] wr_free;
  logic [9:0]  wr_addr;

  assign rec_ready = !wr_full;
  assign take = rec_valid && rec_ready;
  // Deadlines in steps of eight fit_clk cycles, commit time plus 400 us
  localparam logic [16:0] LATE_STEPS = 17'(36000 / 8);

  assign word_deadline = (word_index == 0) ? rec_tstamp[19:3] + LATE_STEPS : record_deadline;

  // Kind REC_TRACK is four words and every other record two; rec_end closes one early
  always_comb begin
    logic [1:0] last_index;
    last_index = (word_index == 0) ? ((rec_word[35:34] == REC_TRACK) ? 2'd3 : 2'd1) : record_length;
    record_last = rec_end || (word_index == last_index);
  end

  always_ff @(posedge fit_clk) begin
    if (take) begin
      if (word_index == 0) begin
        record_deadline <= word_deadline;
        record_length <= (rec_word[35:34] == REC_TRACK) ? 2'd3 : 2'd1;
      end
      word_index <= record_last ? 2'd0 : word_index + 1'b1;
    end
    if (fit_rst) word_index <= '0;
  end

  // Record FIFO and its sideband
  word_t       fifo_data;
  logic        fifo_valid;
  logic        fifo_read;
  logic        fifo_commit;
  logic [10:0] fifo_avail;
  logic [9:0]  fifo_base;
  logic [9:0]  side_addr;
  logic [17:0] side_q;
  logic [17:0] side_mem [1024];

  async_fifo_commit #(.WIDTH(WORD_W), .DEPTH_LOG2(10), .OUT_REG(1'b1)) u_fifo (
    .wr_clk(fit_clk), .wr_rst(fit_rst), .wr_en(take), .wr_data(rec_word),
    .wr_full(wr_full), .wr_free(wr_free), .wr_commit(take && rec_end), .wr_rollback(1'b0),
    .wr_addr(wr_addr),
    .rd_clk(tx_sclk), .rd_rst(tx_rst), .rd_en(fifo_read), .rd_data(fifo_data), .rd_valid(fifo_valid),
    .rd_commit(fifo_commit), .rd_rollback(1'b0), .rd_avail(fifo_avail), .rd_base(fifo_base)
  );

  // Written with the same address as the FIFO word, and read only where the
  // FIFO's committed pointer already covers, so the crossing is the FIFO's own
  always_ff @(posedge fit_clk) begin
    if (take) side_mem[wr_addr] <= {record_last, word_deadline};
  end

  always_ff @(posedge tx_sclk) side_q <= side_mem[side_addr];

  always_ff @(posedge fit_clk) fifo_used <= 11'd1024 - wr_free;

  // Crossings into tx_sclk
  logic        throttle;
  logic [16:0] now_tx;

  sync_bit u_throttle (.clk(tx_sclk), .d(farm_throttle_pin), .q(throttle));

  // Timestamps are compared in steps of eight fit_clk cycles
  sync_gray #(.WIDTH(17)) u_now (
    .src_clk(fit_clk), .src_count(now[19:3]), .dst_clk(tx_sclk), .dst_count(now_tx)
  );

  // Framer and lanes
  logic [31:0] sym_data;
  logic [3:0]  sym_k;
  logic        sym_ready;
  logic        sym_take;
  logic        frame_sent;
  logic        late_record;

  outlink_framer u_framer (
    .clk(tx_sclk), .rst(tx_rst),
    .throttle(throttle), .now_coarse(now_tx),
    .fifo_data(fifo_data), .fifo_valid(fifo_valid), .fifo_read(fifo_read), .fifo_commit(fifo_commit),
    .fifo_avail(fifo_avail), .fifo_base(fifo_base),
    .side_addr(side_addr), .side_q(side_q),
    .sym_data(sym_data), .sym_k(sym_k), .sym_ready(sym_ready), .sym_take(sym_take),
    .frame_sent(frame_sent), .late_record(late_record)
  );

  outlink_serdes u_serdes (
    .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_rst(tx_rst),
    .sym_data(sym_data), .sym_k(sym_k), .sym_ready(sym_ready), .sym_take(sym_take),
    .lvds_data(lvds_data), .lvds_clk(lvds_clk)
  );

  // Status toward fit_clk; late records go as a Gray count so none is merged
  logic [7:0] late_count = '0;
  logic [7:0] late_seen;
  logic [7:0] late_told = '0;

  always_ff @(posedge tx_sclk) if (late_record) late_count <= late_count + 1'b1;

  sync_gray #(.WIDTH(8)) u_late (
    .src_clk(tx_sclk), .src_count(late_count), .dst_clk(fit_clk), .dst_count(late_seen)
  );

  always_ff @(posedge fit_clk) begin
    late_pulse <= 1'b0;
    if (fit_rst) begin
      late_told <= late_seen;
    end else if (late_told != late_seen) begin
      late_told <= late_told + 1'b1;
      late_pulse <= 1'b1;
    end
  end

  sync_pulse u_frame (.src_clk(tx_sclk), .src_rst(tx_rst), .src_event(frame_sent),
                      .dst_clk(fit_clk), .dst_rst(fit_rst), .dst_pulse(frame_pulse));

endmodule
