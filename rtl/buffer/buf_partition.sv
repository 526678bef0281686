// One link's partition of the candidate buffer.
// Candidates are written word by word into the tail slot of a 512-slot
// circular queue and become visible, stamped with `now`, when their last
// word is written. End-of-event words skip the slots and wait for the merger
// in a queue of their own, held in one EBR, so that a merger that cannot
// take them does not hold up the candidates behind them. An expiry scanner
// walks the committed slots in order and marks each one expired once its age
// reaches the dispatch deadline. After a reset the port drops the rest of a
// candidate that the reset cut.
module buf_partition import trkfit_pkg::*; #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  tstamp_t     now,

  input  word_t       port_word,
  input  logic        port_valid,
  output logic        port_ready,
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
  output logic [2:0]  unqueued,
  output logic        overflow,
  output logic        stray,
  output logic        overrun
);

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_HEAD = 2'd1;
  localparam logic [1:0] TAG_SCAN = 2'd2;

  logic [9:0] count, filled;
  logic [8:0] tail;
  logic       in_cand;
  logic [4:0] words_left;
  logic [4:0] position;
  logic [1:0] seeds;
  logic       commit_pending;
  logic       eoe_room;

  // Link port stage. The link FIFO's RAM output is not registered, so the
  // word is taken into a register here, and the FIFO's read enable comes
  // from a register too. A second word can land in the skid register while
  // the first one waits, so no word is lost when link_ready falls.
  word_t link_word, skid_word;
  logic  link_valid, skid_valid, link_ready;

  assign port_ready = !skid_valid && !rst;

  // Realignment. The receiver's FIFO keeps its place through a fit_clk
  // reset, so the rest of a candidate cut by a reset is still to be read,
  // and its seed and hit words would pass for headers. These registers
  // follow the candidate at the port by the words taken there and are left
  // out of the reset, so that the words still due can be dropped after it.
  // They start at zero because the FIFO starts empty.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] port_left    = '0;
  logic [1:0] port_overrun = '0;
  /* verilator lint_on PROCASSINIT */
  logic       realign, port_take, drop;

  assign port_take = port_valid && port_ready;
  assign drop      = realign && port_left != 5'd0;

  always_ff @(posedge clk) begin
    if (port_take) begin
      if (port_left != 5'd0) begin
        port_left <= port_left - 5'd1;
      end else if (port_word[35:34] == KIND_CAND) begin
        port_left    <= 5'(hdr_seeds(port_word)) + 5'(hdr_hits(port_word));
        port_overrun <= hdr_hits(port_word) > 4'(MAX_HITS) ? 2'(hdr_hits(port_word) - 4'(MAX_HITS)) : 2'd0;
      end
    end

    if (rst)                    realign <= 1'b1;
    else if (port_left == 5'd0) realign <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!link_valid || link_ready) begin
      link_valid <= skid_valid || (port_valid && !drop);
      link_word  <= skid_valid ? skid_word : port_word;
      skid_valid <= 1'b0;
    end else if (port_valid && port_ready) begin
      skid_valid <= 1'b1;
      skid_word  <= port_word;
    end
  end

  // word decode
  logic is_header, is_eoe, slot_free, accept;
  logic take_header, take_body, take_eoe, last_word;

  assign is_header = link_word[35:34] == KIND_CAND;
  assign is_eoe    = link_word[35:34] == KIND_EOE;
  assign slot_free = filled < 10'(PART_SLOTS);

  always_comb begin
    link_ready = 1'b0;
    if (!rst) begin
      if (in_cand)        link_ready = 1'b1;
      else if (is_eoe)    link_ready = eoe_room;
      else if (is_header) link_ready = slot_free;
      else                link_ready = 1'b1;
    end
  end

  assign accept      = link_valid && link_ready;
  assign take_header = accept && !in_cand && is_header;
  assign take_body   = accept && in_cand;
  assign take_eoe    = accept && !in_cand && is_eoe;
  assign last_word   = (take_header && hdr_seeds(link_word) == 2'd0 && hdr_hits(link_word) == 4'd0)
                    || (take_body && words_left == 5'd1);

  // write side
  logic        write_enable;
  logic [11:0] write_addr;
  logic        write_odd;
  word_t       write_word;
  tstamp_t     commit_stamp;
  logic [8:0]  commit_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail           <= '0;
      in_cand        <= 1'b0;
      words_left     <= '0;
      position       <= '0;
      seeds          <= '0;
      write_enable   <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      write_enable   <= 1'b0;
      commit_pending <= last_word;

      if (take_header) begin
        write_enable <= 1'b1;
        write_addr   <= {tail, 3'd0};
        write_odd    <= 1'b0;
        write_word   <= link_word;
        seeds        <= hdr_seeds(link_word);
        words_left   <= 5'(hdr_seeds(link_word)) + 5'(hdr_hits(link_word));
        position     <= (hdr_seeds(link_word) == 2'd0) ? 5'd4 : 5'd1;
        in_cand      <= !last_word;
      end

      if (take_body) begin
        // Hit words past the sixteenth slot word are dropped.
        write_enable <= !position[4];
        write_addr   <= {tail, position[3:1]};
        write_odd    <= position[0];
        write_word   <= link_word;
        words_left   <= words_left - 5'd1;
        if (position < 5'd4 && position[1:0] == seeds) position <= 5'd4;
        else if (!position[4])                         position <= position + 5'd1;
        if (last_word) in_cand <= 1'b0;
      end

      if (last_word) begin
        commit_slot  <= tail;
        commit_stamp <= now;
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
      filled    <= '0;
      head_slot <= '0;
      head_ok   <= 1'b0;
      head_ok_q <= 1'b0;
      expired   <= '0;
      scan_ok   <= 1'b0;
      stamp_tag <= TAG_NONE;
    end else begin
      count <= count + 10'(commit_pending) - 10'(pop);

      // Slots committed or committing. This always equals count +
      // commit_pending, and keeping it in its own register lets the port
      // decode test one bit rather than an adder.
      filled <= filled + 10'(last_word) - 10'(pop);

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

  // End-of-event queue. The merger takes these words only between its
  // operations, and its core can wait on the walk and close engines for as
  // long as the farm holds the output link. The slot count does not see
  // queued words, so the queue raises the throttle itself above 8 words and
  // keeps the rest for what the source sends after that.
  localparam int EOE_ENTRIES      = 1024;
  localparam int EOE_THROTTLE_ON  = 8;
  localparam int EOE_THROTTLE_OFF = 4;

  localparam logic [1:0] ENTRY_EPOCH  = 2'b10;
  localparam logic [1:0] ENTRY_NUMBER = 2'b11;

  // A queued word, with its full arrival time
  typedef struct packed {
    logic [9:0]  count;
    logic [15:0] number;
    tstamp_t     stamp;
  } eoe_item_t;

  // Words wait in the head register, which the merger sees, in the spare
  // register behind it, and in the RAM behind both. A word entry in the RAM
  // keeps the candidate count and bits [6:0] of the arrival time. A number
  // entry goes in ahead of a word whose number is not that of the last word
  // in the RAM plus one, and an epoch entry with bits [19:7] ahead of a word
  // whose epoch differs from the last one written.
  logic [10:0] eoe_queued, eoe_used, eoe_used_next;
  logic        eoe_stored, eoe_full, eoe_idle;
  logic        eoe_waiting, eoe_direct, eoe_write;
  logic        eoe_put_number, eoe_put_epoch, eoe_put_word;
  logic        eoe_number_known, eoe_number_ok, eoe_epoch_known, eoe_stale;
  logic [15:0] eoe_write_number, eoe_read_number;
  logic [12:0] eoe_write_epoch, eoe_read_epoch, epoch_ahead;
  logic [9:0]  eoe_write_addr, eoe_read_addr;
  logic [17:0] eoe_write_data, eoe_ram_data, eoe_fetch;
  logic        eoe_pop, eoe_read, eoe_read_valid, eoe_fetch_valid, eoe_fetch_word, eoe_incoming;
  eoe_item_t   eoe_head, eoe_spare, eoe_arrival;
  logic        eoe_head_valid, eoe_spare_valid;

  // A word goes straight to the registers only while the RAM is empty and
  // no read is in flight, because a word read earlier could otherwise land
  // in the same cycle. Otherwise it goes into the RAM, after its number and
  // epoch entries if it needs them, and waits for each of them.
  assign eoe_full       = eoe_used[10];
  assign eoe_waiting    = link_valid && !in_cand && is_eoe && !rst;
  assign eoe_direct     = eoe_idle && !eoe_spare_valid;
  assign eoe_number_ok  = eoe_number_known && link_word[15:0] == eoe_write_number;
  assign eoe_room       = eoe_direct || (!eoe_full && eoe_number_ok && !eoe_stale);
  assign eoe_write      = eoe_waiting && !eoe_direct && !eoe_full;
  assign eoe_put_number = eoe_write && !eoe_number_ok;
  assign eoe_put_epoch  = eoe_write && eoe_number_ok && eoe_stale;
  assign eoe_put_word   = eoe_write && eoe_number_ok && !eoe_stale;

  // The word is taken in the cycle after an epoch entry, so the entry
  // carries the epoch of now + 1. eoe_stale is worked out a cycle ahead in
  // the same way and tests the epoch again in the cycle of the take.
  assign epoch_ahead = now[19:7] + 13'(&now[6:0]);

  always_comb begin
    if (!eoe_number_ok)  eoe_write_data = {ENTRY_NUMBER, link_word[15:0]};
    else if (eoe_stale)  eoe_write_data = {ENTRY_EPOCH, 3'd0, epoch_ahead};
    else                 eoe_write_data = {1'b0, link_word[27:18], now[6:0]};
  end

  buf_ram #(.WIDTH(18), .DEPTH(EOE_ENTRIES)) u_eoe_ram (
    .clk, .write_enable(eoe_write), .write_addr(eoe_write_addr), .write_data(eoe_write_data),
    .read_addr(eoe_read_addr), .read_data(eoe_ram_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      eoe_write_addr   <= '0;
      eoe_number_known <= 1'b0;
      eoe_epoch_known  <= 1'b0;
      eoe_stale        <= 1'b1;
    end else begin
      if (eoe_write) eoe_write_addr <= eoe_write_addr + 10'd1;

      if (eoe_put_number) begin
        eoe_write_number <= link_word[15:0];
        eoe_number_known <= 1'b1;
      end else if (eoe_put_word) begin
        eoe_write_number <= eoe_write_number + 16'd1;
      end

      if (eoe_put_epoch) begin
        eoe_write_epoch <= epoch_ahead;
        eoe_epoch_known <= 1'b1;
        eoe_stale       <= 1'b0;
      end else begin
        eoe_stale <= !(eoe_epoch_known && eoe_write_epoch == epoch_ahead);
      end
    end
  end

  // Read side. A read starts while the registers, the read stage and a word
  // in the fetch stage come to fewer than two after this cycle's pop, so
  // every word read has a register to go to. An entry in the read stage
  // counts as a word until the fetch stage shows its kind.
  assign eoe_pop        = eoe_head_valid && eoe_ready;
  assign eoe_fetch_word = eoe_fetch_valid && !eoe_fetch[17];
  assign eoe_read       = eoe_stored && 3'(eoe_head_valid) + 3'(eoe_spare_valid) + 3'(eoe_read_valid)
                                        + 3'(eoe_fetch_word) < 3'd2 + 3'(eoe_pop);

  assign eoe_incoming = eoe_fetch_word || (take_eoe && eoe_direct);
  assign eoe_arrival  = eoe_fetch_word
                      ? {eoe_fetch[16:7], eoe_read_number, eoe_read_epoch, eoe_fetch[6:0]}
                      : {link_word[27:18], link_word[15:0], now};

  assign eoe_used_next = eoe_used + 11'(eoe_write) - 11'(eoe_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      eoe_read_addr   <= '0;
      eoe_read_valid  <= 1'b0;
      eoe_fetch_valid <= 1'b0;
      eoe_used        <= '0;
      eoe_stored      <= 1'b0;
      eoe_idle        <= 1'b1;
      eoe_head_valid  <= 1'b0;
      eoe_spare_valid <= 1'b0;
      eoe_queued      <= '0;
    end else begin
      if (eoe_read) eoe_read_addr <= eoe_read_addr + 10'd1;
      eoe_read_valid  <= eoe_read;
      eoe_fetch_valid <= eoe_read_valid;

      eoe_used   <= eoe_used_next;
      eoe_stored <= eoe_used_next != 11'd0;
      eoe_idle   <= eoe_used_next == 11'd0 && !eoe_read && !eoe_read_valid;

      // head and spare, in arrival order
      if (eoe_pop) begin
        eoe_head        <= eoe_spare;
        eoe_head_valid  <= eoe_spare_valid;
        eoe_spare_valid <= 1'b0;
      end
      if (eoe_incoming) begin
        if (eoe_pop ? !eoe_spare_valid : !eoe_head_valid) begin
          eoe_head       <= eoe_arrival;
          eoe_head_valid <= 1'b1;
        end else begin
          eoe_spare       <= eoe_arrival;
          eoe_spare_valid <= 1'b1;
        end
      end

      eoe_queued <= eoe_queued + 11'(take_eoe) - 11'(eoe_pop);
    end
  end

  // The reader's number and epoch are always set by entries read after a
  // reset before a word uses them, so they need no reset.
  always_ff @(posedge clk) begin
    eoe_fetch <= eoe_ram_data;
    if (eoe_fetch_valid) begin
      if (eoe_fetch[17:16] == ENTRY_NUMBER)     eoe_read_number <= eoe_fetch[15:0];
      else if (eoe_fetch[17:16] == ENTRY_EPOCH) eoe_read_epoch  <= eoe_fetch[12:0];
      else                                      eoe_read_number <= eoe_read_number + 16'd1;
    end
  end

  assign eoe_word  = {KIND_EOE, 6'd0, eoe_head.count, 2'(LINK), eoe_head.number};
  assign eoe_time  = eoe_head.stamp;
  assign eoe_valid = eoe_head_valid && !rst;

  // Throttle on slots and on queued end-of-event words, each with
  // hysteresis. The port stalls for more than two cycles only at a full
  // partition or a full queue, each far above its mark, so such a stall is
  // always throttled. The buffer decides what an unlocked link gets.
  logic throttle, eoe_throttle;
  always_ff @(posedge clk) begin
    if (rst) begin
      throttle     <= 1'b0;
      eoe_throttle <= 1'b0;
    end else begin
      if (count > 10'(THROTTLE_ON)) throttle <= 1'b1;
      else if (count < 10'(THROTTLE_OFF)) throttle <= 1'b0;
      if (eoe_queued > 11'(EOE_THROTTLE_ON)) eoe_throttle <= 1'b1;
      else if (eoe_queued < 11'(EOE_THROTTLE_OFF)) eoe_throttle <= 1'b0;
    end
  end
  assign throttle_req = throttle || eoe_throttle;

  // one overflow per word held back
  logic held, held_q;
  assign held = !rst && link_valid && !in_cand && is_header && !slot_free;
  always_ff @(posedge clk) held_q <= held;
  assign overflow = held && !held_q;

  assign occupancy = count;

  // Port stage words at a reset. The skid register fills only behind a
  // waiting header or end-of-event word, so its word starts something new
  // unless the waiting header announces words of its own.
  logic rst_q, reset_start, leaving;
  logic skid_new, staged_header, skid_header, skid_stray, skid_stray_q;

  always_ff @(posedge clk) rst_q <= rst;

  assign reset_start   = rst && !rst_q;
  assign leaving       = link_valid && (link_ready || reset_start);
  assign skid_new      = skid_valid
                      && !(is_header && (hdr_seeds(link_word) != 2'd0 || hdr_hits(link_word) != 4'd0));
  assign staged_header = link_valid && !in_cand && is_header;
  assign skid_header   = skid_new && skid_word[35:34] == KIND_CAND;
  assign skid_stray    = skid_new && skid_word[35];

  // Dropped words, one pulse each on the next cycle. A word that a reset
  // throws out of the port stage is counted too, in the first two cycles
  // of the reset, and so is an overrun word dropped while realigning, so
  // every word taken at the port is counted once.
  always_ff @(posedge clk) begin
    skid_stray_q <= reset_start && skid_stray;
    stray        <= (leaving && !in_cand && link_word[35]) || skid_stray_q;
    overrun      <= (leaving && in_cand && position[4])
                 || (port_take && drop && port_left[4:2] == 3'd0 && port_left[1:0] <= port_overrun);
  end

  // Candidates whose header has passed the port and that are not yet in
  // count, for the reset count
  assign unqueued = 3'(commit_pending) + 3'(in_cand) + 3'(staged_header) + 3'(skid_header);

endmodule
