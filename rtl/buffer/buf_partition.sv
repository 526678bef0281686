// One link's partition of the candidate buffer.
// Each word is decoded at the link port and acted on from a register stage a
// cycle later. A candidate is written word by word into the tail slot of a
// 512-slot circular queue and committed with its arrival time when its last
// word is written, and end-of-event words go to a holding register toward
// the merger. link_ready is a register set a cycle ahead for whatever word comes
// next, and an expiry scanner marks committed slots that reach the dispatch
// deadline.
module buf_partition import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  tstamp_t     now,

  input  word_t       link_word,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic        link_locked,
  output logic        throttle_req,

  output word_t       eoe_word,
  output tstamp_t     eoe_time,
  output logic        eoe_valid,
  input  logic        eoe_ready,

  output logic        head_ready,
  output logic        head_expired,
  output tstamp_t     head_age,
  output tstamp_t     head_stamp,
  output logic [8:0]  head_slot,
  input  logic        pop,

  input  logic [11:0] read_addr,
  output beat_t       read_data,

  output logic [9:0]  occupancy,
  output logic [9:0]  claimed,      // slots whose header has crossed the port, popped ones excepted
  output logic        overflow
);

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_HEAD = 2'd1;
  localparam logic [1:0] TAG_SCAN = 2'd2;

  // port decode
  logic       port_ready;
  logic       in_cand;
  logic [4:0] words_left;
  logic       is_header, is_eoe, alone, accept, waiting;
  logic       take_header, take_body, take_eoe, last_word, cand_next;

  assign link_ready = port_ready && !rst;

  assign is_header = link_word[35:34] == KIND_CAND;
  assign is_eoe    = link_word[35:34] == KIND_EOE;
  assign alone     = hdr_seeds(link_word) == 2'd0 && hdr_hits(link_word) == 4'd0;
  assign accept    = link_valid && link_ready;
  assign waiting   = link_valid && !link_ready && !rst;

  assign take_header = accept && !in_cand && is_header;
  assign take_body   = accept && in_cand;
  assign take_eoe    = accept && !in_cand && is_eoe;
  assign last_word   = (take_header && alone) || (take_body && words_left == 5'd1);
  assign cand_next   = take_header ? !alone : take_body ? words_left != 5'd1 : in_cand;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_cand    <= 1'b0;
      words_left <= '0;
      claimed    <= '0;
    end else begin
      in_cand <= cand_next;
      if (take_header) words_left <= 5'(hdr_seeds(link_word)) + 5'(hdr_hits(link_word));
      if (take_body)   words_left <= words_left - 5'd1;
      claimed <= claimed + 10'(take_header) - 10'(pop);
    end
  end

  // ready for the next word
  logic       eoe_hold;
  logic       eoe_pop;
  logic       stage_eoe;
  logic       slots_full_next, eoe_full_next, ready_next;

  // Between candidates the next word is not known when link_ready is set,
  // so it must fit whether it is a header or an end-of-event word. A word
  // still waiting from this cycle is known, and only its own need counts.
  assign slots_full_next = !pop && (claimed == 10'(PART_SLOTS)
                                    || (claimed == 10'(PART_SLOTS - 1) && take_header));
  assign eoe_full_next   = 2'(eoe_hold) - 2'(eoe_pop) + 2'(stage_eoe) + 2'(take_eoe) >= 2'd2;

  always_comb begin
    if (cand_next)                 ready_next = 1'b1;
    else if (waiting && is_header) ready_next = !slots_full_next;
    else if (waiting && is_eoe)    ready_next = !eoe_full_next;
    else if (waiting)              ready_next = 1'b1;
    else                           ready_next = !slots_full_next && !eoe_full_next;
  end

  always_ff @(posedge clk) port_ready <= rst || ready_next;

  // register stage
  word_t   stage_word;
  tstamp_t stage_time;
  logic    stage_header, stage_body, stage_last, stage_wait;

  // An end-of-event word waits in the stage while the holding register is
  // full. link_ready is low whenever that can happen, so nothing is lost.
  assign stage_wait = stage_eoe && eoe_hold && !eoe_pop;

  always_ff @(posedge clk) begin
    if (!stage_wait) begin
      stage_word <= link_word;
      stage_time <= now;
    end
    if (rst) begin
      stage_header <= 1'b0;
      stage_body   <= 1'b0;
      stage_eoe    <= 1'b0;
      stage_last   <= 1'b0;
    end else begin
      stage_header <= take_header;
      stage_body   <= take_body;
      stage_eoe    <= take_eoe || stage_wait;
      stage_last   <= last_word;
    end
  end

  // write side
  logic [9:0]  count;
  logic [8:0]  tail;
  logic [4:0]  position;
  logic [1:0]  seeds;
  logic        commit_pending;
  logic        write_enable;
  logic [11:0] write_addr;
  logic        write_odd;
  word_t       write_word;
  tstamp_t     commit_stamp;
  logic [8:0]  commit_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail           <= '0;
      position       <= '0;
      seeds          <= '0;
      write_enable   <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      write_enable   <= 1'b0;
      commit_pending <= stage_last;

      if (stage_header) begin
        write_enable <= 1'b1;
        write_addr   <= {tail, 3'd0};
        write_odd    <= 1'b0;
        write_word   <= stage_word;
        seeds        <= hdr_seeds(stage_word);
        position     <= (hdr_seeds(stage_word) == 2'd0) ? 5'd4 : 5'd1;
      end

      if (stage_body) begin
        // Hit words past the sixteenth slot word are dropped.
        write_enable <= !position[4];
        write_addr   <= {tail, position[3:1]};
        write_odd    <= position[0];
        write_word   <= stage_word;
        if (position < 5'd4 && position[1:0] == seeds) position <= 5'd4;
        else if (!position[4])                         position <= position + 5'd1;
      end

      if (stage_last) begin
        commit_slot  <= tail;
        commit_stamp <= stage_time;
        tail         <= tail + 9'd1;
      end
    end
  end

  // slot columns, even words high
  logic [35:0] column_high, column_low;

  buf_ram #(.WIDTH(36), .DEPTH(4096)) u_high (
    .clk, .write_enable(write_enable && !write_odd), .write_addr, .write_data(write_word),
    .read_addr, .read_data(column_high)
  );
  buf_ram #(.WIDTH(36), .DEPTH(4096)) u_low (
    .clk, .write_enable(write_enable && write_odd), .write_addr, .write_data(write_word),
    .read_addr, .read_data(column_low)
  );
  // Register the slot before the partition mux, so EBR clock-to-out and
  // the mux do not share a cycle.
  always_ff @(posedge clk) read_data <= {column_high, column_low};

  // commit stamps
  logic [1:0] stamp_tag;
  logic [8:0] stamp_read_addr;
  tstamp_t    stamp_data;
  logic [9:0] expired;
  logic       scan_ok;
  tstamp_t    scan_stamp;
  logic       head_ok, head_ok_q;
  tstamp_t    head_ts;

  buf_ram #(.WIDTH(TSTAMP_W), .DEPTH(PART_SLOTS)) u_stamp (
    .clk, .write_enable(commit_pending), .write_addr(commit_slot), .write_data(commit_stamp),
    .read_addr(stamp_read_addr), .read_data(stamp_data)
  );

  logic want_head, want_scan, advance;

  assign want_head = count != 10'd0 && !head_ok && stamp_tag != TAG_HEAD;
  assign want_scan = expired < count && !scan_ok && stamp_tag != TAG_SCAN;
  assign stamp_read_addr = want_head ? head_slot : head_slot + expired[8:0];

  // Expiry is sticky: once a slot has been seen at the deadline its age is
  // never computed again, so a wait longer than the 2^20-cycle wrap still
  // counts as expired.
  assign advance = scan_ok && (now - scan_stamp) >= tstamp_t'(DISPATCH_DEADLINE);

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= '0;
      head_slot <= '0;
      head_ok   <= 1'b0;
      head_ok_q <= 1'b0;
      expired   <= '0;
      scan_ok   <= 1'b0;
      stamp_tag <= TAG_NONE;
    end else begin
      count <= count + 10'(commit_pending) - 10'(pop);

      if (pop) stamp_tag <= TAG_NONE;
      else if (want_head) stamp_tag <= TAG_HEAD;
      else if (want_scan) stamp_tag <= TAG_SCAN;
      else stamp_tag <= TAG_NONE;

      if (stamp_tag == TAG_HEAD) begin
        head_ts <= stamp_data;
        head_ok <= 1'b1;
      end
      if (stamp_tag == TAG_SCAN && !(pop && expired == 10'd0)) begin
        scan_stamp <= stamp_data;
        scan_ok    <= 1'b1;
      end

      if (pop) begin
        head_slot <= head_slot + 9'd1;
        head_ok   <= 1'b0;
        if (expired != 10'd0) expired <= expired - 10'd1 + 10'(advance);
        else                  scan_ok <= 1'b0;
        if (advance) scan_ok <= 1'b0;
      end else if (advance) begin
        expired <= expired + 10'd1;
        scan_ok <= 1'b0;
      end

      head_ok_q <= head_ok && !pop;
    end
  end

  always_ff @(posedge clk) head_age <= now - head_ts;

  assign head_stamp   = head_ts;
  assign head_ready   = head_ok && head_ok_q && expired == 10'd0
                     && head_age < tstamp_t'(DISPATCH_DEADLINE);
  assign head_expired = head_ok && expired != 10'd0;

  // end-of-event holding register
  assign eoe_valid = eoe_hold && !rst;
  assign eoe_pop   = eoe_valid && eoe_ready;

  always_ff @(posedge clk) begin
    if (rst) eoe_hold <= 1'b0;
    else if (stage_eoe && !stage_wait) eoe_hold <= 1'b1;
    else if (eoe_pop) eoe_hold <= 1'b0;

    if (stage_eoe && !stage_wait) begin
      eoe_word <= stage_word;
      eoe_time <= stage_time;
    end
  end

  // throttle with hysteresis
  logic throttle;
  always_ff @(posedge clk) begin
    if (rst) throttle <= 1'b0;
    else if (count > 10'(THROTTLE_ON)) throttle <= 1'b1;
    else if (count < 10'(THROTTLE_OFF)) throttle <= 1'b0;
  end
  assign throttle_req = throttle && link_locked;

  // one overflow per header held back
  logic refused, refused_q;
  assign refused = waiting && is_header && claimed == 10'(PART_SLOTS);
  always_ff @(posedge clk) begin
    refused_q <= refused;
    overflow  <= refused && !refused_q;
  end

  assign occupancy = count;

endmodule
