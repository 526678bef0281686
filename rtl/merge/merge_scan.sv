// Event timing table, expiry marks and the scanner that asks for deadline, skew and lock checks
module merge_scan import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  tstamp_t     now,
  input  logic [3:0][3:0] unlock_count,

  input  logic        write,
  input  logic        write_clear,
  input  logic [8:0]  write_slot,
  input  logic [70:0] write_data,

  input  logic        mark_read,
  input  logic [8:0]  mark_slot,
  output logic        mark,

  output logic        request,
  output logic [8:0]  request_slot,
  input  logic        request_taken
);

  // entry: {open, excluded, announced, missing, unlock counts, has_eoe, first_eoe, has_oldest, oldest}
  logic [8:0]  scan_slot, read_slot, entry_slot;
  logic [70:0] table_q, entry;
  logic [70:0] unused_q;
  logic        read_valid, entry_valid;

  merge_ram #(.WIDTH(71), .DEPTH(EVENT_WINDOW)) u_table (
    .clk, .enable(1'b1),
    .addr_a(write_slot), .write_a(write), .data_a(write_data), .q_a(unused_q),
    .addr_b(scan_slot), .q_b(table_q)
  );

  // An expiry mark is sticky, so an event held past the 2^20 wrap of the
  // timestamps still reads as expired. Marks have one write port. The core
  // reads or clears a mark on it in its own cycles, and a mark that the
  // scanner cannot set then is set on a later sweep.
  logic       mark_write, mark_set, set_valid, mark_b, entry_mark;
  logic [8:0] mark_addr, set_slot;

  assign mark_addr = mark_read ? mark_slot : write ? write_slot : set_slot;
  assign mark_set  = !mark_read && !write && set_valid;

  merge_ram #(.WIDTH(1), .DEPTH(EVENT_WINDOW)) u_marks (
    .clk, .enable(1'b1),
    .addr_a(mark_addr), .write_a((write && write_clear) || mark_set), .data_a(!write), .q_a(mark),
    .addr_b(scan_slot), .q_b(mark_b)
  );

  logic       open, has_eoe, has_oldest;
  logic [3:0] excluded, announced, missing;
  logic [3:0][3:0] unlocks;
  tstamp_t    first_eoe, oldest;
  logic       expired, due, stale;
  logic       check_valid, check_due, check_expired, check_mark;
  logic [8:0] check_slot;
  logic       written_1, written_2, stale_before;
  logic [6:0] request_age;
  logic [8:0] written_slot_1, written_slot_2;

  assign {open, excluded, announced, missing, unlocks, has_eoe, first_eoe, has_oldest, oldest} = entry;

  // An entry read in the last four cycles may since have been rewritten by
  // the core. The three older writes are compared a stage ahead.
  assign stale = (write && write_slot == check_slot) || stale_before;

  // The core makes the decision itself, so a request is only a hint.
  always_comb begin
    expired = open && (entry_mark || (has_eoe && (now - first_eoe) >= tstamp_t'(EVENT_DEADLINE))
                                 || (has_oldest && (now - oldest) >= tstamp_t'(EVENT_DEADLINE)));
    due = expired;
    if (open && has_eoe && (now - first_eoe) >= tstamp_t'(SKEW_ALLOWANCE)
        && (~excluded & ~announced & ~missing) != '0) due = 1'b1;
    if (open && unlocks != unlock_count) due = 1'b1;
  end

  assign mark_write = !rst && check_valid && check_expired && !check_mark && !stale;

  // The table output is registered before the age compares. A due entry
  // that finds a request pending rewinds the scan to itself, unless the
  // core has left that request for 127 cycles. The scan then moves on, so
  // marks are still set while the core is held up.
  always_ff @(posedge clk) begin
    written_1      <= write;
    written_slot_1 <= write_slot;
    written_2      <= written_1;
    written_slot_2 <= written_slot_1;
    if (rst) begin
      scan_slot   <= '0;
      read_valid  <= 1'b0;
      entry_valid <= 1'b0;
      check_valid <= 1'b0;
      request     <= 1'b0;
      set_valid   <= 1'b0;
    end else begin
      if (request_taken) request <= 1'b0;
      if (request && !request_taken && request_age != '1) request_age <= request_age + 7'd1;
      set_valid   <= mark_write;
      set_slot    <= check_slot;
      read_valid  <= 1'b1;
      read_slot   <= scan_slot;
      scan_slot   <= scan_slot + 9'd1;
      entry_valid <= read_valid;
      entry       <= table_q;
      entry_mark  <= mark_b;
      entry_slot  <= read_slot;
      check_valid   <= entry_valid;
      check_due     <= due;
      check_expired <= expired;
      check_mark    <= entry_mark;
      check_slot    <= entry_slot;
      stale_before  <= (write && write_slot == entry_slot) || (written_1 && written_slot_1 == entry_slot)
                    || (written_2 && written_slot_2 == entry_slot);
      if (check_valid && check_due && !stale) begin
        if (!request || request_taken) begin
          request      <= 1'b1;
          request_slot <= check_slot;
          request_age  <= '0;
        end else if (request_age != '1) begin
          scan_slot   <= check_slot;
          read_valid  <= 1'b0;
          entry_valid <= 1'b0;
          check_valid <= 1'b0;
        end
      end
    end
  end

endmodule
