// ============================================================================
// CLKDIVF.v : behavioural model of the edge clock divider
// ============================================================================

`timescale 1ps / 1ps

// Simulation model with initial values and timing, not for synthesis
/* verilator lint_off UNUSEDPARAM */

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $display("ERROR CLKDIVF %m: only DIV 2.0 is modelled");
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= ~CDIVX;
  end

  always @(posedge ALIGNWD) $display("ERROR CLKDIVF %m: ALIGNWD is not modelled");

endmodule
