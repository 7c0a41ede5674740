// ============================================================================
// DELAYG.v : simulation model of the ECP5 fixed delay
// ============================================================================

// The delay is not modelled. The signal passes straight through, and the
// I/O budget carries the taps, so the parameters stay unused.
/* verilator lint_off UNUSEDPARAM */

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule
