// ============================================================================
// tw_focuser_cmul.sv : complex product in multiplier blocks, one rounding
// ============================================================================

module tw_focuser_cmul #(
  parameter int SHIFT     = 16,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic        clk,
  input  logic [35:0] sample,
  input  logic [35:0] factor,
  output logic [35:0] product
);

  // ------------------------------------------------------------------------
  // Four products
  // ------------------------------------------------------------------------
  // Terms: real cos, imag sin, real sin, imag cos. The operands enter
  // unregistered and the terms leave two clocks later.
  logic [17:0] left  [4];
  logic [17:0] right [4];
  logic [35:0] term  [4];

  assign left[0]  = sample[35:18];
  assign left[1]  = sample[17:0];
  assign left[2]  = sample[35:18];
  assign left[3]  = sample[17:0];
  assign right[0] = factor[35:18];
  assign right[1] = factor[17:0];
  assign right[2] = factor[17:0];
  assign right[3] = factor[35:18];

  for (genvar index = 0; index < 4; index++) begin : g_term
    tw_focuser_multiplier multiplier (
      .clk     (clk),
      .left    (left[index]),
      .right   (right[index]),
      .product (term[index])
    );
  end

  // ------------------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------------------
  // (re, im) (c, s) or, with CONJUGATE, (re, im) (c, -s)
  logic signed [36:0] real_sum, imag_sum;

  always_ff @(posedge clk)
    if (CONJUGATE) begin
      real_sum <= 37'($signed(term[0])) + 37'($signed(term[1]));
      imag_sum <= 37'($signed(term[3])) - 37'($signed(term[2]));
    end else begin
      real_sum <= 37'($signed(term[0])) - 37'($signed(term[1]));
      imag_sum <= 37'($signed(term[2])) + 37'($signed(term[3]));
    end

  // ------------------------------------------------------------------------
  // Rounding and saturation
  // ------------------------------------------------------------------------
  // round_limit(sum, SHIFT) as in tw_range_cmul. Bit SHIFT - 1 is the carry
  // into the kept bits, and an overflow of the kept bits selects the limit
  // inside the same chain. The increment of 2^17 - 1 is dropped, because
  // its limit is 2^17 - 1 again. The result is left unregistered for the
  // caller to register.
  logic signed [36-SHIFT:0] high [2];
  logic [1:0]               sign, saturate, round_up;
  logic [35:0]              saturated;

  assign high[0] = imag_sum[36:SHIFT];
  assign high[1] = real_sum[36:SHIFT];

  always_comb
    for (int part = 0; part < 2; part++) begin
      sign[part]               = high[part][36-SHIFT];
      saturate[part]           = high[part][36-SHIFT:17] != '0 && high[part][36-SHIFT:17] != '1;
      saturated[18*part +: 18] = {sign[part], {17{!sign[part]}}};
    end

  assign round_up[0] = imag_sum[SHIFT-1] && !saturate[0] && high[0][17:0] != 18'h1FFFF;
  assign round_up[1] = real_sum[SHIFT-1] && !saturate[1] && high[1][17:0] != 18'h1FFFF;

  tw_range_chain #(
    .WIDTH     (18),
    .SEGMENTS  (2),
    .PROPAGATE (8'hCA),
    .GENERATE  (4'h0),
    .CARRY_PIN (1'b1)
  ) round_chain (
    .a        ({high[1][17:0], high[0][17:0]}),
    .b        (saturated),
    .c        ({{18{saturate[1]}}, {18{saturate[0]}}}),
    .carry_in (round_up),
    .sum      (product)
  );

endmodule
