// ============================================================================
// tw_focuser_pkg.sv : azimuth focuser sample arithmetic
// ============================================================================

package tw_focuser_pkg;

  // ---------------------------------------------------------------- saturation
  // Overflow is read from the bits above bit 17, so no comparator is built
  function automatic logic [17:0] limit(input logic signed [47:0] value);
    if (&value[47:17] || !(|value[47:17])) return value[17:0];
    else                                   return value[47] ? 18'h20000 : 18'h1FFFF;
  endfunction

  // -(-2^17) does not fit 18 bits and is held at 2^17 - 1
  function automatic logic [17:0] negate(input logic [17:0] value);
    return (value == 18'h20000) ? 18'h1FFFF : 18'(-value);
  endfunction

  // ---------------------------------------------------------------- rounding
  // Every caller gives at most 40 significant bits and a shift of 16 or 17,
  // so the rounding add is 26 bits wide.
  function automatic logic [17:0] round_limit(input logic signed [47:0] value, input int shift);
    logic signed [25:0] shifted;
    shifted = 26'(value >>> (shift - 1)) + 26'sd1;
    return limit(48'(shifted >>> 1));
  endfunction

  // ---------------------------------------------------------------- exact rotations
  function automatic logic [35:0] times_minus_j(input logic [35:0] value);
    return {value[17:0], negate(value[35:18])};
  endfunction

  function automatic logic [35:0] centre(input logic [35:0] value, input logic odd);
    return odd ? {negate(value[35:18]), negate(value[17:0])} : value;
  endfunction

endpackage
