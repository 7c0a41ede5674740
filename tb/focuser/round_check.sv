// ============================================================================
// round_check.sv : product rounding set beside round_limit
// ============================================================================

module round_check
  import tw_focuser_pkg::*;
#(
  parameter int SHIFT = 16,
  parameter int UNIT  = 1
) (
  input  logic        clk,
  input  logic [35:0] sample,
  input  logic [35:0] factor,
  input  logic [36:0] real_value,
  input  logic [36:0] imag_value,
  output logic [35:0] product,
  output logic [35:0] expected
);

  // UNIT 0 is the range compressor's product, 1 and 2 the focuser's plain
  // and conjugate forms
  if (UNIT == 0) begin : g_product
    tw_range_cmul #(.SHIFT(SHIFT)) dut (
      .clock   (clk),
      .advance (1'b1),
      .sample  (sample),
      .factor  (factor),
      .product (product)
    );
  end else begin : g_product
    tw_focuser_cmul #(.SHIFT(SHIFT), .CONJUGATE(UNIT == 2)) dut (
      .clk     (clk),
      .sample  (sample),
      .factor  (factor),
      .product (product)
    );
  end

  assign expected = {round_limit(48'($signed(real_value)), SHIFT), round_limit(48'($signed(imag_value)), SHIFT)};

endmodule
