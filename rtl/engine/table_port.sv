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
endmodule
