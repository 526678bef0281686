// Lint case: one signal is never read
module lint_warn (
  input  logic a,
  input  logic b,
  output logic y
);
  assign y = a;
endmodule
