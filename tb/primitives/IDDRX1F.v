// ============================================================================
// IDDRX1F.v : simulation model of the ECP5 IDDRX1F primitive
// ============================================================================

module IDDRX1F (D, SCLK, RST, Q0, Q1);

  // GSR has no effect in simulation
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  input      D;
  input      SCLK;
  input      RST;
  output reg Q0;
  output reg Q1;

  reg rise_sample;
  reg fall_sample;

  // Sample both edges
  always @(posedge SCLK or posedge RST) begin
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

  // Q0 holds the rising-edge sample and Q1 the falling-edge sample after it.
  // Both appear together one rising edge later.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
  end

endmodule
