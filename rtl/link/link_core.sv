// Link receiver logic behind the I/O cells: lanes, deskew, frames, FIFO and status
module link_core import trkfit_pkg::*; #(
  parameter int LINK = 0,
  parameter int CODE_ERROR_LIMIT = 16,
  parameter int CODE_ERROR_WINDOW = 600,
  parameter int FRAME_TIMEOUT = 750
) (
  input  logic        rx_sclk,
  input  logic [15:0] rx_bits,
  input  logic        rx_rst_req,
  output logic        clk_stop,
  output logic        clk_div_rst,
  output logic [3:0]  delay_loadn,
  output logic [3:0]  delay_move,
  output logic [3:0]  delay_direction,
  output logic        throttle_pin,

  input  logic        fit_clk,
  input  logic        fit_rst,
  output word_t       word_data,
  output logic        word_valid,
  input  logic        word_ready,
  input  logic        throttle_req,
  input  logic        tables_valid,

  output logic        locked,
  output logic        lost_pulse,
  output logic        crc_error_pulse,
  output logic [15:0] frames_lost_inc,
  output logic        frames_lost_pulse,
  output logic        code_error_pulse,
  output logic        frame_pulse,
  output logic        overflow_pulse
);

  // Link domain reset, clock monitor and its fault
  logic       rx_rst;
  logic       clock_fault;
  logic       fault_rx;
  logic [2:0] beat_count = '0;

  sync_reset u_rx_rst (.clk(rx_sclk), .req(rx_rst_req), .rst(rx_rst));

  always_ff @(posedge rx_sclk) beat_count <= beat_count + 1'b1;

  link_clock_mon u_clock_mon (
    .clk(fit_clk), .heartbeat(beat_count[2]), .fault_ack(fault_rx),
    .clk_stop(clk_stop), .clk_div_rst(clk_div_rst), .clock_fault(clock_fault)
  );

  sync_bit u_fault (.clk(rx_sclk), .d(clock_fault), .q(fault_rx));

  // Lanes and their shared training sequence
  logic       retrain;
  logic       trained;
  logic [3:0] aligned;
  logic [3:0] misalign;
  logic [3:0] lane_valid;
  logic [7:0] lane_data [4];
  logic [3:0] lane_k;
  logic [3:0] lane_err;
  logic [3:0] tap_bad;
  logic       train_settle, train_watch, train_forget, train_back;
  logic       train_loadn;
  logic       train_direction;

  link_train u_train (
    .clk(rx_sclk), .retrain(retrain), .tap_bad(tap_bad),
    .settle(train_settle), .watch(train_watch), .forget(train_forget), .back(train_back),
    .delay_move(delay_move), .delay_loadn(train_loadn), .delay_direction(train_direction), .trained(trained)
  );

  assign delay_loadn = {4{train_loadn}};
  assign delay_direction = {4{train_direction}};

  for (genvar n = 0; n < 4; n++) begin : g_lane
    link_lane u_lane (
      .clk(rx_sclk), .rst(rx_rst), .retrain(retrain),
      .bits(rx_bits[4*n +: 4]),
      .train_settle(train_settle), .train_watch(train_watch), .train_forget(train_forget),
      .train_back(train_back),
      .tap_bad(tap_bad[n]),
      .aligned(aligned[n]), .misalign(misalign[n]),
      .sym_valid(lane_valid[n]), .sym_data(lane_data[n]), .sym_k(lane_k[n]), .sym_err(lane_err[n])
    );
  end

  // Deskew
  logic        lanes_ready;
  logic        in_step;
  logic        st_valid;
  logic [31:0] st_data;
  logic [3:0]  st_k;
  logic [3:0]  st_err;
  logic [3:0]  st_start, st_term, st_idle, st_align;

  logic        deskew_rst;

  assign lanes_ready = trained && (aligned == 4'hF);

  always_ff @(posedge rx_sclk) deskew_rst <= rx_rst || !lanes_ready || retrain;

  link_deskew u_deskew (
    .clk(rx_sclk), .rst(deskew_rst),
    .lane_valid(lane_valid), .lane_data(lane_data), .lane_k(lane_k), .lane_err(lane_err),
    .in_step(in_step), .slip(),
    .st_valid(st_valid), .st_data(st_data), .st_k(st_k), .st_err(st_err),
    .st_start(st_start), .st_term(st_term), .st_idle(st_idle), .st_align(st_align)
  );

  // Frames
  logic        rx_locked;
  logic        wr_en;
  word_t       wr_data;
  logic        wr_commit;
  logic        wr_rollback;
  logic [9:0]  wr_free;
  logic        frame_good;
  logic        frame_bad;
  logic        frame_dropped;
  logic        frame_start;
  logic [15:0] seq_gap;
  logic        seq_gap_valid;

  always_ff @(posedge rx_sclk) rx_locked <= in_step && lanes_ready && !rx_rst;

  link_frame #(.LINK(LINK)) u_frame (
    .clk(rx_sclk), .rst(rx_rst), .enable(rx_locked),
    .st_valid(st_valid), .st_data(st_data), .st_k(st_k), .st_err(st_err),
    .st_start(st_start), .st_term(st_term), .st_idle(st_idle), .st_align(st_align),
    .wr_en(wr_en), .wr_data(wr_data), .wr_commit(wr_commit), .wr_rollback(wr_rollback),
    .wr_free(wr_free),
    .frame_good(frame_good), .frame_bad(frame_bad), .frame_dropped(frame_dropped),
    .frame_start(frame_start), .seq_gap(seq_gap), .seq_gap_valid(seq_gap_valid)
  );

  // Lock loss
  logic [2:0]  lane_errors;
  logic        any_code_error;
  logic [9:0]  error_window;
  logic [4:0]  error_count;
  logic [9:0]  frame_timer;
  logic        lock_lost;

  always_comb begin
    lane_errors = '0;
    for (int n = 0; n < 4; n++) lane_errors += 3'(lane_valid[n] && lane_err[n]);
  end

  assign any_code_error = (lane_errors != 0);

  // A lane slip only drops the deskew, which finds step again at the next
  // /A/, so it does not start training again
  assign lock_lost = rx_locked && (
      (5'(error_count) >= 5'(CODE_ERROR_LIMIT)) || (misalign != 0) ||
      (frame_timer == 10'(FRAME_TIMEOUT)));

  always_ff @(posedge rx_sclk) begin
    if (!rx_locked || error_window == 10'(CODE_ERROR_WINDOW - 1)) begin
      error_window <= '0;
      error_count <= '0;
    end else begin
      error_window <= error_window + 1'b1;
      if (error_count < 5'(CODE_ERROR_LIMIT)) error_count <= error_count + 5'(lane_errors);
    end

    if (!rx_locked || frame_start) frame_timer <= '0;
    else if (frame_timer != 10'(FRAME_TIMEOUT)) frame_timer <= frame_timer + 1'b1;

    retrain <= rx_rst || fault_rx || lock_lost;
  end

  // FIFO toward fit_clk
  async_fifo_commit #(.WIDTH(WORD_W), .DEPTH_LOG2(9), .RD_EVERY(1'b1)) u_fifo (
    .wr_clk(rx_sclk), .wr_rst(rx_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(), .wr_free(wr_free), .wr_commit(wr_commit), .wr_rollback(wr_rollback), .wr_addr(),
    .rd_clk(fit_clk), .rd_rst(fit_rst), .rd_en(word_ready), .rd_data(word_data),
    .rd_valid(word_valid), .rd_commit(1'b1), .rd_rollback(1'b0), .rd_avail(), .rd_base()
  );

  // Status toward fit_clk
  logic        locked_sync;
  logic [15:0] lost_total;
  logic        lost_ready;

  sync_bit u_locked (.clk(fit_clk), .d(rx_locked), .q(locked_sync));

  always_ff @(posedge fit_clk) begin
    locked <= !fit_rst && locked_sync && !clock_fault;
    lost_pulse <= !fit_rst && locked && !(locked_sync && !clock_fault);
  end

  sync_pulse u_good (.src_clk(rx_sclk), .src_rst(rx_rst), .src_event(frame_good),
                     .dst_clk(fit_clk), .dst_rst(fit_rst), .dst_pulse(frame_pulse));
  sync_pulse u_bad (.src_clk(rx_sclk), .src_rst(rx_rst), .src_event(frame_bad),
                    .dst_clk(fit_clk), .dst_rst(fit_rst), .dst_pulse(crc_error_pulse));
  sync_pulse u_code (.src_clk(rx_sclk), .src_rst(rx_rst), .src_event(any_code_error),
                     .dst_clk(fit_clk), .dst_rst(fit_rst), .dst_pulse(code_error_pulse));
  sync_pulse u_drop (.src_clk(rx_sclk), .src_rst(rx_rst), .src_event(frame_dropped),
                     .dst_clk(fit_clk), .dst_rst(fit_rst), .dst_pulse(overflow_pulse));

  // Lost frames are summed here while a value is in flight
  logic        lost_any;
  logic [15:0] gap_add;

  always_ff @(posedge rx_sclk) begin
    logic handed;
    handed = lost_ready && lost_any;
    gap_add <= seq_gap_valid ? seq_gap : 16'd0;
    lost_total <= (handed ? 16'd0 : lost_total) + gap_add;
    lost_any <= (lost_any && !handed) || gap_add != 0;
    if (rx_rst) begin
      gap_add <= '0;
      lost_total <= '0;
      lost_any <= 1'b0;
    end
  end

  sync_word #(.WIDTH(16)) u_lost (
    .src_clk(rx_sclk), .src_valid(lost_any), .src_ready(lost_ready), .src_data(lost_total),
    .dst_clk(fit_clk), .dst_rst(fit_rst), .dst_valid(frames_lost_pulse), .dst_data(frames_lost_inc)
  );

  // Throttle pin. The register starts high at configuration, so a source
  // is held from power-up and not only from fit_clk's first edge.
  logic throttle_hold = 1'b1;

  always_ff @(posedge fit_clk) begin
    if (fit_rst) throttle_hold <= 1'b1;
    else         throttle_hold <= !tables_valid || throttle_req;
  end

  assign throttle_pin = throttle_hold;

endmodule
