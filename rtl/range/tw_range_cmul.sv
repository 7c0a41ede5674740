// ============================================================================
// tw_range_cmul.sv : pipelined complex product with one rounding
// ============================================================================

module tw_range_cmul #(
  parameter int SHIFT       = 16,
  parameter int FACTOR_BITS = 18
) (
  input  logic                       clock,
  input  logic                       advance,
  input  logic [35:0]                sample,
  input  logic [2*FACTOR_BITS-1:0]   factor,
  output logic [35:0]                product
);

  function automatic logic [17:0] round_limit(input logic signed [36:0] value);
    logic signed [36:0] shifted;
    shifted = ((value >>> (SHIFT - 1)) + 37'sd1) >>> 1;
    if (shifted > 37'sd131071)       return 18'h1FFFF;
    else if (shifted < -37'sd131072) return 18'h20000;
    else                             return shifted[17:0];
  endfunction

  logic signed [17:0]            sample_real, sample_imag;
  logic signed [FACTOR_BITS-1:0] factor_real, factor_imag;
  logic signed [35:0]            real_real, imag_imag, real_imag, imag_real;
  logic signed [36:0]            real_sum, imag_sum;

  assign sample_real = sample[35:18];
  assign sample_imag = sample[17:0];
  assign factor_real = factor[2*FACTOR_BITS-1:FACTOR_BITS];
  assign factor_imag = factor[FACTOR_BITS-1:0];

  // ------------------------------------------------------------------------
  // Products, sums, rounding
  // ------------------------------------------------------------------------
  always_ff @(posedge clock)
    if (advance) begin
      real_real <= 36'(sample_real * factor_real);
      imag_imag <= 36'(sample_imag * factor_imag);
      real_imag <= 36'(sample_real * factor_imag);
      imag_real <= 36'(sample_imag * factor_real);

      real_sum  <= 37'(real_real) - 37'(imag_imag);
      imag_sum  <= 37'(real_imag) + 37'(imag_real);

      product   <= {round_limit(real_sum), round_limit(imag_sum)};
    end

endmodule
