// ============================================================================
// tw_sync.sv : multi-flop level synchronizer
// ============================================================================

module tw_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The flops start at RESET_VALUE at configuration as well as on reset, so
  // an instance with reset_n tied high still has a defined power-up state.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *)
  logic [STAGES-1:0][WIDTH-1:0] stage = {STAGES{RESET_VALUE}};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) stage <= {STAGES{RESET_VALUE}};
    else          stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule
