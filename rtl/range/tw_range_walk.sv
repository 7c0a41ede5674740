// ============================================================================
// tw_range_walk.sv : range-walk offset d(n) of one echo
// ============================================================================

module tw_range_walk (
  input  logic        clock,
  input  logic        reset,

  input  logic        start,
  input  logic [31:0] walk,
  input  logic [31:0] echo_number,
  input  logic [31:0] reference_echo,
  // D_b 2^28 modulo 2^40 needs only the low 12 bits of D_b
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] walk_columns,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        busy,
  output logic        done,
  output logic [27:0] offset,
  output logic [39:0] tripled
);

  // Only d(n) modulo 2^40 reaches the rotation phase, so the product is
  // formed at 40 bits by shift and add, one multiplier bit per clock.
  logic [39:0] multiplicand, multiplier, sum;
  logic [5:0]  remaining;
  logic        finishing;
  logic [31:0] difference;

  assign difference = echo_number - reference_echo;

  always_ff @(posedge clock)
    if (reset) begin
      busy      <= 1'b0;
      finishing <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start && !busy) begin
        busy      <= 1'b1;
        remaining <= 6'd40;
      end else if (busy && remaining != 6'd0) begin
        remaining <= remaining - 1'b1;
        if (remaining == 6'd1) finishing <= 1'b1;
      end else if (finishing) begin
        finishing <= 1'b0;
        busy      <= 1'b0;
        done      <= 1'b1;
      end
    end

  // ------------------------------------------------------------------------
  // Serial product w (n - n_ref) - D_b 2^28
  // ------------------------------------------------------------------------
  always_ff @(posedge clock)
    if (start && !busy) begin
      multiplicand <= {{8{walk[31]}}, walk};
      multiplier   <= {{8{difference[31]}}, difference};
      sum          <= -{walk_columns[11:0], 28'd0};
    end else if (busy && remaining != 6'd0) begin
      if (multiplier[0]) sum <= sum + multiplicand;
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end

  always_ff @(posedge clock)
    if (finishing) begin
      offset  <= sum[27:0];
      tripled <= sum + (sum << 1);
    end

endmodule
