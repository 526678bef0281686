// MDIO pad: tri-state driver and input
module top_mdio_pad (
  input  logic data_out,
  input  logic drive,
  output logic data_in,
  inout  wire  pad
);

  assign pad     = drive ? data_out : 1'bz;
  assign data_in = pad;

endmodule
