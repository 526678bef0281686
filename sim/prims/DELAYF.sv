// Behavioural model of the ECP5 DELAYF delay line for simulation
`timescale 1ns / 1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  // 128 taps; 25 ps a tap is an assumed figure, not a datasheet value
  localparam real TAP_NS = 0.025;

  integer tap = DEL_VALUE;

  initial begin
    Z = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
      $error("DELAYF model: only DEL_MODE USER_DEFINED is modelled, got %s", DEL_MODE);
  end

  always @(negedge LOADN) tap = DEL_VALUE;

  // DIRECTION 0 adds delay and 1 removes it, an assumed reading of the
  // primitive that the device's documentation must confirm
  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < 127) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  // An intra-assignment delay holds the whole process under Verilator and
  // would drop edges once the delay passes one bit time, so there each edge
  // goes out from its own forked process
`ifdef VERILATOR
  always @(A) begin
    fork
      automatic logic value = A;
      automatic real wait_ns = tap * TAP_NS;
      begin
        #(wait_ns) Z = value;
      end
    join_none
  end
`else
  always @(A) Z <= #(tap * TAP_NS) A;
`endif

endmodule
