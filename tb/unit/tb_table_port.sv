// Unit testbench of table_port
`timescale 1ns/1ps
module tb_table_port;
  import tb_pkg::*;

  localparam int ENTRIES = 2048;

  string fault = "";

  logic clk = 1'b0;
  always #(1.0e3 / 90.0 / 2.0) clk = ~clk;
  logic rst = 1'b1;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic        wr_en = 1'b0;
  logic [10:0] wr_addr = '0;
  logic [35:0] wr_data = '0;
  logic [1:0]  rd_en = '0;
  logic [10:0] rd_addr [2];
  logic [1:0]  rd_wait;
  logic [35:0] rd_data [2];
  logic [1:0]  rd_valid;

  table_port dut (
    .clk, .rst, .wr_en, .wr_addr, .wr_data, .rd_en, .rd_addr, .rd_wait, .rd_data, .rd_valid
  );

  // Every value an entry has held, oldest first; a read may return the
  // value current when it was accepted or any later one written before
  // its data appears, but always one whole entry.
  logic [35:0] history [ENTRIES][$];

  // Stimulus knobs
  int  write_rate = 0;      // chance of a write each cycle, in 1/100
  int  read_rate = 0;       // chance of a read on each port, in 1/100
  bit  same_address = 0;    // both reads and the write on one address
  bit  hold_request = 1;    // a waiting port keeps its request

  // Requests and their expected data
  typedef struct {
    longint accepted;
    int     address;
    int     version;        // history entries at acceptance
    bit     after_write;    // waited for a write to its own address
  } request_t;

  request_t pending [2][$];
  int  accepted_reads [2] = '{0, 0};
  int  returned_reads [2] = '{0, 0};
  int  writes = 0;
  int  writes_meeting_reads = 0;
  int  errors_wait = 0, errors_latency = 0, errors_data = 0, errors_valid = 0, errors_reset = 0;
  int  waited_reads = 0;
  bit  waited [2] = '{0, 0};
  logic [1:0] was_requested = '0;
  logic [10:0] hot = '0;
  logic rst_before = 1'b1;
  bit   first_access = 0;

  function automatic int pick_address();
    return same_address ? int'(hot) : $urandom_range(ENTRIES - 1);
  endfunction

  always @(posedge clk) begin
    // outcome of this edge, from the values before it
    if (rst) begin
      if (rd_valid !== 2'b00) errors_reset++;
      if (rd_wait !== 2'b11) errors_reset++;
      foreach (pending[port]) pending[port].delete();
    end else begin
      if (rst_before) first_access = rd_en == 2'b11 && rd_wait == 2'b00;
      if (wr_en && rd_wait !== 2'b11) begin
        errors_wait++;
        if (errors_wait < 4) $display("[%0d] write without rd_wait on both ports (%b)", cycle, rd_wait);
      end
      if (!wr_en && rd_wait !== 2'b00) begin
        errors_wait++;
        if (errors_wait < 4) $display("[%0d] rd_wait %b without a write", cycle, rd_wait);
      end
      for (int port = 0; port < 2; port++) begin
        if (rd_valid[port] === 1'b1) begin
          request_t r;
          if (pending[port].size() == 0) begin
            errors_valid++;
          end else begin
            int position;
            r = pending[port][0];
            pending[port].delete(0);
            if (cycle - r.accepted != 2) begin
              errors_latency++;
              if (errors_latency < 4) $display("[%0d] port %0d: data %0d cycles after the request", cycle, port,
                                               cycle - r.accepted);
            end
            position = -1;
            for (int v = r.version - 1; v < history[r.address].size(); v++)
              if (v >= 0 && history[r.address][v] === rd_data[port]) position = v;
            if (fault == "expect" && returned_reads[port] == 100) position = -1;
            if (position < 0) begin
              errors_data++;
              if (errors_data < 4) $display("[%0d] port %0d address %0d: %h is no whole entry it held", cycle, port,
                                            r.address, rd_data[port]);
            end else if (r.after_write) begin
              if (position == r.version - 1) waited_reads++;
              else errors_data++;
            end
          end
          returned_reads[port]++;
        end
        if (rd_en[port] && !rd_wait[port]) begin
          pending[port].push_back('{accepted: cycle, address: int'(rd_addr[port]),
                                    version: history[rd_addr[port]].size(), after_write: waited[port]});
          accepted_reads[port]++;
        end
        waited[port] = rd_en[port] && rd_wait[port] && wr_en && rd_addr[port] == wr_addr;
      end
      if (wr_en) begin
        if (rd_en != 2'b00) writes_meeting_reads++;
        history[wr_addr].push_back(wr_data);
        writes++;
      end
    end

    // next requests
    if (!rst && $urandom_range(199) == 0) hot <= 11'($urandom_range(ENTRIES - 1));
    for (int port = 0; port < 2; port++) begin
      bit keep;
      keep = hold_request && rd_en[port] && rd_wait[port] && !rst;
      if (!keep) begin
        rd_en[port] <= $urandom_range(99) < read_rate;
        rd_addr[port] <= 11'(pick_address());
      end
    end
    rst_before = rst;
    if (!rst && $urandom_range(99) < write_rate) begin
      wr_en <= 1'b1;
      wr_addr <= 11'(pick_address());
      wr_data <= {$urandom(), 4'($urandom())};
    end else begin
      wr_en <= 1'b0;
    end
  end

  // Reads accepted on the edge that samples them; data two edges later
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic fill();
    write_rate = 0;
    read_rate = 0;
    cycles(4);
    for (int a = 0; a < ENTRIES; a++) begin
      @(posedge clk);
      wr_en <= 1'b1;
      wr_addr <= 11'(a);
      wr_data <= {$urandom(), 4'($urandom())};
    end
    @(posedge clk);
    wr_en <= 1'b0;
    cycles(4);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%s", fault));
    for (int port = 0; port < 2; port++) rd_addr[port] = '0;
    cycles(5);
    @(posedge clk);
    rst <= 1'b0;
    fill();
    check(writes == ENTRIES, $sformatf("table filled (%0d writes)", writes));

    // reads alone, then broadcast writes into reads of both ports on one address
    read_rate = 80;
    cycles(2000);
    write_rate = 30;
    same_address = 1;
    cycles(20000);
    same_address = 0;
    cycles(10000);

    // a port that drops its request when told to wait
    hold_request = 0;
    same_address = 1;
    cycles(5000);

    // reset in mid-traffic, then reads and writes from the first cycle after
    rst <= 1'b1;
    write_rate = 0;
    read_rate = 100;
    cycles(3);
    rst <= 1'b0;
    cycles(3);
    check(first_access, "both ports read in the first cycle after reset");
    write_rate = 30;
    read_rate = 80;
    same_address = 0;
    cycles(5000);
    read_rate = 0;
    write_rate = 0;
    cycles(10);

    $display("%0d writes, %0d of them against reads; reads %0d and %0d accepted, %0d waited for a write",
             writes, writes_meeting_reads, accepted_reads[0], accepted_reads[1], waited_reads);
    check(writes_meeting_reads > 1000, "writes met reads");
    check(waited_reads > 100, "reads held by a write to their address returned the new entry");
    check(errors_wait == 0, $sformatf("rd_wait to both ports in every write cycle and only then (%0d errors)",
                                      errors_wait));
    check(errors_latency == 0, $sformatf("data two cycles after an accepted request (%0d errors)", errors_latency));
    check(errors_data == 0, $sformatf("every read returns a whole old or new entry (%0d errors)", errors_data));
    check(errors_valid == 0 && pending[0].size() == 0 && pending[1].size() == 0,
          $sformatf("one rd_valid per accepted request (%0d extra, %0d and %0d left)", errors_valid,
                    pending[0].size(), pending[1].size()));
    check(errors_reset == 0, $sformatf("no read accepted or returned in reset (%0d errors)", errors_reset));
    finish_test();
  end

  initial begin
    #5ms;
    fail("time limit");
    finish_test();
  end

endmodule
