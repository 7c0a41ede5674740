// ============================================================================
// ECLKSYNCB.v : behavioural model of the edge clock gate
// ============================================================================

`timescale 1ps / 1ps

// Simulation model with initial values and timing, not for synthesis
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken while the clock is low, so the output never glitches
  reg stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
