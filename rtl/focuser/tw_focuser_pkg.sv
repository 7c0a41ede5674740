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

  // A 19-bit value overflows 18 bits when its top two bits differ. With the
  // select terms forced and chosen in registers every result bit is one LUT.
  // Both set give 2^17 - 1, forced alone -2^17, chosen alone the value and
  // neither the other word.
  function automatic logic [17:0] pick(input logic [18:0] value, input logic [17:0] other,
                                       input logic forced, input logic chosen);
    logic [17:0] result;
    for (int index = 0; index < 17; index++)
      result[index] = forced ? chosen : (chosen ? value[index] : other[index]);
    result[17] = forced ? !chosen : (chosen ? value[17] : other[17]);
    return result;
  endfunction

  // Both take bits 18:17 of the value
  function automatic logic overflows(input logic [1:0] top);
    return top[1] != top[0];
  endfunction

  function automatic logic falls_below(input logic [1:0] top);
    return top[1] && !top[0];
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

endpackage
