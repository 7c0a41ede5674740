// ============================================================================
// tw_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module tw_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic request,
  output logic reset
);

  // The chain starts set after configuration, so every domain begins in
  // reset even before its request is seen.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;

  // The request may come from any clock or from a pin. It sets the whole
  // chain at once, and release leaves through STAGES flops of this clock.
  always_ff @(posedge clock or posedge request) begin
    if (request) chain <= '1;
    else         chain <= {chain[STAGES-2:0], 1'b0};
  end
  /* verilator lint_on PROCASSINIT */

  assign reset = chain[STAGES-1];

endmodule
