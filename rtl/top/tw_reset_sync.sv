// ============================================================================
// tw_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module tw_reset_sync #(
  parameter int STAGES = 3,
  // copies of the last flop, one for each unit that the reset spans
  parameter int COPIES = 1
) (
  input  logic              clock,
  input  logic              request,
  output logic [COPIES-1:0] reset
);

  // The chain starts set after configuration, so every domain begins in
  // reset even before its request is seen.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-2:0] chain = '1;

  // The request may come from any clock or from a pin. It sets the whole
  // chain at once, and release leaves through STAGES flops of this clock.
  always_ff @(posedge clock or posedge request) begin
    if (request) chain <= '1;
    else         chain <= (STAGES-1)'({chain, 1'b0});
  end

  // The last stage is built once per copy, each with the same set and the
  // same input. The keep stops synthesis from merging the copies again.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) logic last_stage = 1'b1;

    always_ff @(posedge clock or posedge request) begin
      if (request) last_stage <= 1'b1;
      else         last_stage <= chain[STAGES-2];
    end

    assign reset[copy] = last_stage;
  end
  /* verilator lint_on PROCASSINIT */

endmodule
