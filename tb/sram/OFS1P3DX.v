// ============================================================================
// OFS1P3DX.v : simulation model of the ECP5 output register
// ============================================================================

module OFS1P3DX (D, SP, SCLK, CD, Q);

  // GSR has no effect in simulation
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  input      D;
  input      SP;
  input      SCLK;
  input      CD;
  output reg Q;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
