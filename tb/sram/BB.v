// ============================================================================
// BB.v : simulation model of the ECP5 bidirectional buffer
// ============================================================================

module BB (I, T, O, B);

  input  I;
  input  T;
  output O;
  inout  B;

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
