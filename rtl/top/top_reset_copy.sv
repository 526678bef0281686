// Registered copy of a domain reset for one unit
module top_reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // Starts asserted like the synchronizer ahead of it. The keep attribute
  // stops synthesis from merging the copies back into one register, which
  // would bring back the single net across the device.
  /* verilator lint_off PROCASSINIT */
  logic copy = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk)
    copy <= rst_in;

  assign rst = copy;

endmodule
