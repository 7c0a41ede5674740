// ============================================================================
// DELAYF.v : behavioural model of the dynamic input delay
// ============================================================================

`timescale 1ps / 1ps

// Simulation model with initial values and timing, not for synthesis
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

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

  // Tap step and insertion delay, assumed figures
  parameter real TAP_PS  = 25.0;
  parameter real BASE_PS = 100.0;

  integer setting = DEL_VALUE;

  initial Z = 1'b0;

  // LOADN low loads DEL_VALUE, and MOVE is ignored until it rises
  always @(negedge LOADN) setting = DEL_VALUE;

  // one step per falling edge of MOVE, DIRECTION high counts down
  always @(negedge MOVE) begin
    if (LOADN) begin
      if (DIRECTION) setting = (setting > 0)   ? setting - 1 : 0;
      else           setting = (setting < 127) ? setting + 1 : 127;
    end
  end

  assign CFLAG = DIRECTION ? (setting == 0) : (setting == 127);

  // transport delay, one process per edge of A
  task automatic launch(input value, input real delay);
    #(delay) Z = value;
  endtask

  always @(A) fork
    automatic reg  value_copy = A;
    automatic real delay_copy = BASE_PS + TAP_PS * setting;
    launch(value_copy, delay_copy);
  join_none

endmodule
