// ============================================================================
// IDDRX2F.v : behavioural model of the 1:4 DDR input gearing
// ============================================================================

`timescale 1ps / 1ps

// Simulation model with initial values and timing, not for synthesis
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHTRUNC */

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  // Sampling window around each ECLK edge, assumed figures. A transition of
  // D inside the window gives a random bit, which is what closes the eye
  // seen by the tap search.
  parameter real SETUP_PS = 60.0;
  parameter real HOLD_PS  = 60.0;

  real      last_change = -1.0e9;
  real      last_edge   = -1.0e9;
  reg [3:0] samples     = 4'b0000;

  initial {Q0, Q1, Q2, Q3} = 4'b0000;

  // data edges
  always @(D) begin
    last_change = $realtime;
    if ($realtime - last_edge < HOLD_PS) samples[0] = $random;
  end

  // both ECLK edges, newest sample in bit 0
  always @(ECLK) begin
    if (RST) begin
      samples = 4'b0000;
    end else begin
      if ($realtime - last_change < SETUP_PS) samples = {samples[2:0], 1'($random)};
      else                                   samples = {samples[2:0], D};
      last_edge = $realtime;
    end
  end

  // word transfer, Q0 first in time
  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0000;
    else     {Q0, Q1, Q2, Q3} <= samples;
  end

  // Word alignment is done in the fabric, so the model does not slip.
  always @(posedge ALIGNWD) $display("ERROR IDDRX2F %m: ALIGNWD is not modelled");

endmodule
