// ============================================================================
// DELAYF.v : fixed-delay input delay model for Icarus
// ============================================================================

`timescale 1ps / 1ps

// Icarus 13 cannot run the automatic fork of tb/primitives/DELAYF.v. This
// model keeps the ports and the insertion delay at the loaded tap, ignores
// MOVE and starts unknown, so it adds no known value of its own.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  parameter real TAP_PS  = 25.0;
  parameter real BASE_PS = 100.0;

  always @(A) Z <= #(BASE_PS + TAP_PS * DEL_VALUE) A;

  assign CFLAG = 1'b0;

endmodule
