// Event timing table and the scanner that asks for deadline, skew and lock checks
module merge_scan import trkfit_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  tstamp_t     now,
  input  logic [3:0][3:0] unlock_count,

  input  logic        write,
  input  logic [8:0]  write_slot,
  input  logic [70:0] write_data,

  output logic        request,
  output logic [8:0]  request_slot,
  input  logic        request_taken
);

  // entry: {open, excluded, announced, missing, unlock counts, has_eoe, first_eoe, has_oldest, oldest}
  logic [8:0]  scan_slot, read_slot, entry_slot;
  logic [70:0] table_q, entry;
  logic [70:0] unused_q;
  logic        read_valid;
  logic        entry_valid;

  merge_ram #(.WIDTH(71), .DEPTH(EVENT_WINDOW)) u_table (
    .clk,
    .addr_a(write_slot), .write_a(write), .data_a(write_data), .q_a(unused_q),
    .addr_b(scan_slot), .q_b(table_q)
  );

  logic       open, has_eoe, has_oldest;
  logic [3:0] excluded, announced, missing;
  logic [3:0][3:0] unlocks;
  tstamp_t    first_eoe, oldest;
  logic       due;

  assign {open, excluded, announced, missing, unlocks, has_eoe, first_eoe, has_oldest, oldest} = entry;

  // An entry is a candidate once a deadline or the skew allowance has run
  // out, or a link it waits for has lost lock. The core decides for itself.
  always_comb begin
    due = 1'b0;
    if (open) begin
      if (has_eoe && (now - first_eoe) >= tstamp_t'(EVENT_DEADLINE)) due = 1'b1;
      if (has_oldest && (now - oldest) >= tstamp_t'(EVENT_DEADLINE)) due = 1'b1;
      if (has_eoe && (now - first_eoe) >= tstamp_t'(SKEW_ALLOWANCE)
          && (~excluded & ~announced & ~missing) != '0) due = 1'b1;
      if (unlocks != unlock_count) due = 1'b1;
    end
  end

  // The table output is registered before the age compares. A due entry
  // that finds a request still pending rewinds the scan to itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_slot   <= '0;
      read_valid  <= 1'b0;
      entry_valid <= 1'b0;
      request     <= 1'b0;
    end else begin
      if (request_taken) request <= 1'b0;
      read_valid  <= 1'b1;
      read_slot   <= scan_slot;
      scan_slot   <= scan_slot + 9'd1;
      entry_valid <= read_valid;
      entry       <= table_q;
      entry_slot  <= read_slot;
      if (entry_valid && due) begin
        if (!request || request_taken) begin
          request      <= 1'b1;
          request_slot <= entry_slot;
        end else begin
          scan_slot   <= entry_slot;
          read_valid  <= 1'b0;
          entry_valid <= 1'b0;
        end
      end
    end
  end

endmodule
