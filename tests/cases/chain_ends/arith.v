// ============================================================================
// arith.v : adders and comparisons for the carry-chain checks
// ============================================================================

module arith (
  input  [6:0]  a, b,
  input  [7:0]  c, d,
  input  [9:0]  e, f,
  input  [22:0] g, h,
  input         carry,
  input         select,
  output [6:0]  sum_carry,
  output [7:0]  difference,
  output [10:0] signed_difference,
  output [22:0] add_or_subtract,
  output [7:0]  offset,
  output [23:0] wide_sum,
  output        signed_less,
  output        greater,
  output        signed_not_less,
  output        not_greater,
  output        below_constant,
  output [8:0]  doubled
);

  assign sum_carry         = a + b + carry;
  assign difference        = c - d;
  assign signed_difference = $signed(e) - $signed(f);
  assign add_or_subtract   = select ? g + h : g - h;
  assign offset            = c + 8'd77;
  assign wide_sum          = {1'b0, g} + {1'b0, h} + carry;
  assign signed_less       = $signed(a) < $signed(b);
  assign greater           = c > d;
  assign signed_not_less   = $signed(g) >= $signed(h);
  assign not_greater       = e <= f;
  assign below_constant    = g < 23'd1234567;
  assign doubled           = {1'b0, c} + {1'b0, c};

endmodule
