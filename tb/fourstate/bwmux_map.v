// ============================================================================
// bwmux_map.v : bit-wise mux as single-bit muxes
// ============================================================================

// write_verilog has no form for $bwmux. Single-bit muxes print as
// conditional operators, which keep a bit known where both inputs agree.
module \$bwmux (A, B, S, Y);

  parameter WIDTH = 0;

  input  [WIDTH-1:0] A, B, S;
  output [WIDTH-1:0] Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_mux
      \$_MUX_ mux (.A(A[i]), .B(B[i]), .S(S[i]), .Y(Y[i]));
    end
  endgenerate

endmodule
