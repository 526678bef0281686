// Output link: record FIFO, frames, CRC, 8b/10b, DDR lanes and forwarded clock
//
// Records from the merger enter a 1,024-word commit FIFO in fit_clk, and each
// record becomes visible to tx_sclk at its last word. Beside each word a sideband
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

  // The tx_sclk side runs on a registered copy of tx_rst, one cycle later,
  // so that the serializer can register its take from the reset ahead.
  logic link_rst = 1'b1;

  always_ff @(posedge tx_sclk) link_rst <= tx_rst;

  // Record boundaries on the write side
  logic        take;
  logic [1:0]  word_index;
  logic [16:0] word_deadline;
  logic        record_last;
  logic [1:0]  record_length;
  logic        wr_full;
  logic [10:0] wr_free;
  logic [9:0]  wr_addr;

  assign rec_ready = !wr_full;
  assign take = rec_valid && rec_ready;
  // Deadlines in steps of eight fit_clk cycles. The ceiling runs from the
  // candidate's last word at the pins, up to 5 us before its commit, so a
  // record sent 395 us after commit is late. The compare sees a now about 4
  // cycles old and the word reaches the pins about 5 cycles after it, so the
  // step count keeps 22 cycles in hand below 35,550.
  localparam logic [16:0] LATE_STEPS = 17'd4441;

  // Only the first word's deadline is ever compared, so the other words of a
  // record carry whatever rec_tstamp gives beside them
  assign word_deadline = rec_tstamp[19:3] + LATE_STEPS;

  // Kind REC_TRACK is four words and every other record two; rec_end closes one early
  always_comb begin
    logic [1:0] last_index;
    last_index = (word_index == 0) ? ((rec_word[35:34] == REC_TRACK) ? 2'd3 : 2'd1) : record_length;
    record_last = rec_end || (word_index == last_index);
  end

  always_ff @(posedge fit_clk) begin
    if (take) begin
      if (word_index == 0) record_length <= (rec_word[35:34] == REC_TRACK) ? 2'd3 : 2'd1;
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

  // Commit at every record end, not at the group's end, because one event's
  // group can be longer than the FIFO and would then never be committed
  async_fifo_commit #(.WIDTH(WORD_W), .DEPTH_LOG2(10), .OUT_REG(1'b1)) u_fifo (
    .wr_clk(fit_clk), .wr_rst(fit_rst), .wr_en(take), .wr_data(rec_word),
    .wr_full(wr_full), .wr_free(wr_free), .wr_commit(take && record_last), .wr_rollback(1'b0),
    .wr_addr(wr_addr),
    .rd_clk(tx_sclk), .rd_rst(link_rst), .rd_en(fifo_read), .rd_data(fifo_data), .rd_valid(fifo_valid),
    .rd_commit(fifo_commit), .rd_rollback(1'b0), .rd_avail(fifo_avail), .rd_base(fifo_base)
  );

  // Written with the same address as the FIFO word, and read only where the
  // FIFO's committed pointer already covers, so the crossing is the FIFO's
  // own. The RAM's output register holds side_q, for the same reason as in
  // the FIFO.
  logic [17:0] side_din;
  logic [13:0] side_wr_port;
  logic [13:0] side_rd_port;
  logic [17:0] unused_side_a;

  assign side_din = {record_last, word_deadline};
  assign side_wr_port = {wr_addr, 4'b0011};
  assign side_rd_port = {side_addr, 4'b0000};

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
  ) u_side_ram (
    .DIA17(side_din[17]), .DIA16(side_din[16]), .DIA15(side_din[15]), .DIA14(side_din[14]), .DIA13(side_din[13]), .DIA12(side_din[12]),
    .DIA11(side_din[11]), .DIA10(side_din[10]), .DIA9(side_din[9]), .DIA8(side_din[8]), .DIA7(side_din[7]), .DIA6(side_din[6]),
    .DIA5(side_din[5]), .DIA4(side_din[4]), .DIA3(side_din[3]), .DIA2(side_din[2]), .DIA1(side_din[1]), .DIA0(side_din[0]),
    .ADA13(side_wr_port[13]), .ADA12(side_wr_port[12]), .ADA11(side_wr_port[11]), .ADA10(side_wr_port[10]), .ADA9(side_wr_port[9]), .ADA8(side_wr_port[8]), .ADA7(side_wr_port[7]),
    .ADA6(side_wr_port[6]), .ADA5(side_wr_port[5]), .ADA4(side_wr_port[4]), .ADA3(side_wr_port[3]), .ADA2(side_wr_port[2]), .ADA1(side_wr_port[1]), .ADA0(side_wr_port[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(fit_clk), .WEA(take), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(unused_side_a[17]), .DOA16(unused_side_a[16]), .DOA15(unused_side_a[15]), .DOA14(unused_side_a[14]), .DOA13(unused_side_a[13]), .DOA12(unused_side_a[12]),
    .DOA11(unused_side_a[11]), .DOA10(unused_side_a[10]), .DOA9(unused_side_a[9]), .DOA8(unused_side_a[8]), .DOA7(unused_side_a[7]), .DOA6(unused_side_a[6]),
    .DOA5(unused_side_a[5]), .DOA4(unused_side_a[4]), .DOA3(unused_side_a[3]), .DOA2(unused_side_a[2]), .DOA1(unused_side_a[1]), .DOA0(unused_side_a[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
    .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(side_rd_port[13]), .ADB12(side_rd_port[12]), .ADB11(side_rd_port[11]), .ADB10(side_rd_port[10]), .ADB9(side_rd_port[9]), .ADB8(side_rd_port[8]), .ADB7(side_rd_port[7]),
    .ADB6(side_rd_port[6]), .ADB5(side_rd_port[5]), .ADB4(side_rd_port[4]), .ADB3(side_rd_port[3]), .ADB2(side_rd_port[2]), .ADB1(side_rd_port[1]), .ADB0(side_rd_port[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(tx_sclk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(side_q[17]), .DOB16(side_q[16]), .DOB15(side_q[15]), .DOB14(side_q[14]), .DOB13(side_q[13]), .DOB12(side_q[12]),
    .DOB11(side_q[11]), .DOB10(side_q[10]), .DOB9(side_q[9]), .DOB8(side_q[8]), .DOB7(side_q[7]), .DOB6(side_q[6]),
    .DOB5(side_q[5]), .DOB4(side_q[4]), .DOB3(side_q[3]), .DOB2(side_q[2]), .DOB1(side_q[1]), .DOB0(side_q[0])
  );

  always_ff @(posedge fit_clk) fifo_used <= 11'd1024 - wr_free;

  // Crossings into tx_sclk
  logic        throttle;
  logic [16:0] now_tx;

  sync_bit u_throttle (.clk(tx_sclk), .d(farm_throttle_pin), .q(throttle));

  // Timestamps are compared in steps of eight fit_clk cycles. The Gray code
  // is decoded over two registers, groups of four bits first, because the
  // 17-bit XOR chain in one cycle missed tx_sclk on the image.
  logic [16:0] now_gray = '0;
  logic [16:0] now_gray_tx;
  logic [16:0] now_groups;

  always_ff @(posedge fit_clk) now_gray <= now[19:3] ^ (now[19:3] >> 1);

  sync_bit #(.WIDTH(17)) u_now (.clk(tx_sclk), .d(now_gray), .q(now_gray_tx));

  always_ff @(posedge tx_sclk) begin
    logic [16:0] count;
    for (int i = 0; i < 17; i++) now_groups[i] <= ^((now_gray_tx >> i) & 17'hF);
    count = now_groups;
    for (int i = 12; i >= 0; i--) count[i] = count[i] ^ count[i + 4];
    now_tx <= count;
  end

  // Framer and lanes
  logic [31:0] sym_data;
  logic [3:0]  sym_k;
  logic        sym_ready;
  logic        sym_take;
  logic        frame_sent;
  logic        late_record;

  outlink_framer u_framer (
    .clk(tx_sclk), .rst(link_rst),
    .throttle(throttle), .now_coarse(now_tx),
    .fifo_data(fifo_data), .fifo_valid(fifo_valid), .fifo_read(fifo_read), .fifo_commit(fifo_commit),
    .fifo_avail(fifo_avail), .fifo_base(fifo_base),
    .side_addr(side_addr), .side_q(side_q),
    .sym_data(sym_data), .sym_k(sym_k), .sym_ready(sym_ready), .sym_take(sym_take),
    .frame_sent(frame_sent), .late_record(late_record)
  );

  outlink_serdes u_serdes (
    .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_rst(link_rst), .tx_rst_ahead(tx_rst),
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

  sync_pulse u_frame (.src_clk(tx_sclk), .src_rst(link_rst), .src_event(frame_sent),
                      .dst_clk(fit_clk), .dst_rst(fit_rst), .dst_pulse(frame_pulse));

endmodule
