// Dual-port RAM: port A reads or writes, port B reads, both reads held while enable is low
module merge_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  parameter bit WRITE_ENABLED = 1'b0     // port A writes only while enable is high
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic [$clog2(DEPTH)-1:0] addr_a,
  input  logic                     write_a,
  input  logic [WIDTH-1:0]         data_a,
  output logic [WIDTH-1:0]         q_a,
  input  logic [$clog2(DEPTH)-1:0] addr_b,
  output logic [WIDTH-1:0]         q_b
);

  // Callers never read an address in the cycle it is written, so we let
  // the tools drop the collision bypass.
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (write_a && (enable || !WRITE_ENABLED)) mem[addr_a] <= data_a;
    if (enable) q_a <= mem[addr_a];
  end

  always_ff @(posedge clk) if (enable) q_b <= mem[addr_b];

endmodule
