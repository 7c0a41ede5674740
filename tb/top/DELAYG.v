// ============================================================================
// DELAYG.v : simulation model of the ECP5 fixed input delay
// ============================================================================

`timescale 1ps / 1ps

// The delay only moves the capture point in silicon, so the input passes
// straight through and the parameters stay unused.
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
