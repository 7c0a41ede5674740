// ============================================================================
// ODDRX1F.v : simulation model of the ECP5 ODDRX1F primitive
// ============================================================================

module ODDRX1F (SCLK, RST, D0, D1, Q);

  // GSR has no effect in simulation
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */

  input  SCLK;
  input  RST;
  input  D0;
  input  D1;
  output Q;

  reg rise_data;
  reg fall_stage;
  reg fall_data;

  // Capture on the rising edge
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_data  <= 1'b0;
      fall_stage <= 1'b0;
    end else begin
      rise_data  <= D0;
      fall_stage <= D1;
    end
  end

  // Second half of the cycle
  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_data <= 1'b0;
    else     fall_data <= fall_stage;
  end

  // D0 leaves in the high phase and D1 in the low phase of the same cycle.
  assign Q = SCLK ? rise_data : fall_data;

endmodule
