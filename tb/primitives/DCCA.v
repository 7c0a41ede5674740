// ============================================================================
// DCCA.v : simulation model of the ECP5 DCCA clock buffer
// ============================================================================

module DCCA (CLKI, CE, CLKO);

  input  CLKI;
  input  CE;
  output CLKO;

  reg enable;

  // CE is taken only while the clock is low, so the output never glitches.
  /* verilator lint_off LATCH */
  always @(CLKI or CE) begin
    if (!CLKI) enable = CE;
  end
  /* verilator lint_on LATCH */

  assign CLKO = CLKI & enable;

endmodule
