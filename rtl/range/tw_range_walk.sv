// ============================================================================
// tw_range_walk.sv : range-walk offset d(n) of one echo
// ============================================================================

module tw_range_walk (
  input  logic        clock,
  input  logic        reset,

  // the inputs are held from start until done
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
  // formed at 40 bits, one multiplier bit per clock and lowest bit first.
  // The accumulator shifts right and each clock leaves one product bit.
  // n - n_ref and 3 d(n) are formed bit-serially alongside. A multiplier bit
  // is registered before it is used, so the product runs one clock behind.
  logic [5:0]  step;
  logic        last_step, adding;

  assign last_step = step == 6'd40;
  assign adding    = busy && step != 6'd0;

  always_ff @(posedge clock)
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && last_step;
      if (start && !busy)         busy <= 1'b1;
      else if (busy && last_step) busy <= 1'b0;
    end

  always_ff @(posedge clock)
    if (start && !busy) step <= '0;
    else if (busy)      step <= step + 1'b1;

  // ------------------------------------------------------------------------
  // Multiplier bits, n - n_ref lowest bit first
  // ------------------------------------------------------------------------
  logic number_bit, reference_bit, difference_bit, borrow_free, difference_sign;
  logic multiplier_bit;

  assign number_bit     = echo_number[step[4:0]];
  assign reference_bit  = reference_echo[step[4:0]];
  assign difference_bit = number_bit ^ !reference_bit ^ borrow_free;

  always_ff @(posedge clock)
    if (start && !busy) borrow_free <= 1'b1;
    else if (busy) begin
      borrow_free    <= (number_bit && !reference_bit) || (borrow_free && (number_bit || !reference_bit));
      multiplier_bit <= step[5] ? difference_sign : difference_bit;
      if (step == 6'd31) difference_sign <= difference_bit;
    end

  // ------------------------------------------------------------------------
  // Product w (n - n_ref) - D_b 2^28
  // ------------------------------------------------------------------------
  // The accumulator starts at ~D_b 2^28, and the + 2^28 that completes
  // -D_b 2^28 enters as the carry with multiplier bit 28.
  logic [39:0] accumulator, product;
  logic [40:0] partial;

  tw_range_chain #(
    .WIDTH     (41),
    .PROPAGATE (8'h6A),
    .GENERATE  (4'hA),
    .CARRY_PIN (1'b1)
  ) accumulate_chain (
    .a        ({1'b0, accumulator}),
    .b        ({1'b0, {8{walk[31]}}, walk}),
    .c        ({41{multiplier_bit}}),
    .carry_in (step == 6'd29),
    .sum      (partial)
  );

  always_ff @(posedge clock)
    if (start && !busy) accumulator <= {~walk_columns[11:0], 28'd0};
    else if (adding)    accumulator <= partial[40:1];

  // 3 d(n) = d(n) + 2 d(n), one bit per clock
  logic previous_bit, triple_carry, triple_bit;

  assign triple_bit = partial[0] ^ previous_bit ^ triple_carry;

  always_ff @(posedge clock)
    if (start && !busy) begin
      previous_bit <= 1'b0;
      triple_carry <= 1'b0;
    end else if (adding) begin
      previous_bit <= partial[0];
      triple_carry <= (partial[0] && previous_bit) || (triple_carry && (partial[0] ^ previous_bit));
      product      <= {partial[0], product[39:1]};
      tripled      <= {triple_bit, tripled[39:1]};
    end

  assign offset = product[27:0];

endmodule
