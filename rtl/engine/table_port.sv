// Field-table copy shared by two engines
module table_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_en,             // broadcast write from the control block
  input  logic [10:0] wr_addr,
  input  logic [35:0] wr_data,

  input  logic [1:0]  rd_en,
  input  logic [10:0] rd_addr [2],
  output logic [1:0]  rd_wait,
  output logic [35:0] rd_data [2],
  output logic [1:0]  rd_valid
);

  // A port never reads the address being written (see rd_wait), so the
  // collision behaviour is left free and the copy maps to four EBRs.
  (* no_rw_check *)
  logic [35:0] table_mem [0:2047];

  logic [10:0] addr_a;
  logic [35:0] q_a, q_b;
  logic [1:0]  accepted, valid_d1;

  // A write owns port A and idles port B for its cycle, so neither port can
  // read the address being written.
  assign rd_wait  = {2{wr_en | rst}};
  assign accepted = rd_en & ~rd_wait;
  assign addr_a   = wr_en ? wr_addr : rd_addr[0];

  always_ff @(posedge clk) begin
    if (wr_en)
      table_mem[addr_a] <= wr_data;
    q_a <= table_mem[addr_a];
  end

  always_ff @(posedge clk)
    q_b <= table_mem[rd_addr[1]];

  // Second read stage
  always_ff @(posedge clk) begin
    rd_data[0] <= q_a;
    rd_data[1] <= q_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d1 <= '0;
      rd_valid <= '0;
    end else begin
      valid_d1 <= accepted;
      rd_valid <= valid_d1;
    end
  end

endmodule
