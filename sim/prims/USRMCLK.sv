// Behavioural model of the ECP5 USRMCLK configuration clock pin driver
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);

  // The MCLK pin has no port on the device's top level, so testbenches
  // probe this net by hierarchical name to see the flash clock.
  wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
