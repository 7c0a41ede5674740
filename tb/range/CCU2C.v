// ============================================================================
// CCU2C.v : simulation model of the ECP5 two-bit carry cell
// ============================================================================

// Each half forms p from its LUT4 and g from the LUT2 held in INIT[3:0].
// Only INJECT1 "NO" is modelled, which is all that synthesis and
// tw_range_chain use.
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);

  wire propagate_0 = INIT0[{D0, C0, B0, A0}];
  wire generate_0  = INIT0[{B0, A0}];
  wire carry_0     = propagate_0 ? CIN : generate_0;
  wire propagate_1 = INIT1[{D1, C1, B1, A1}];
  wire generate_1  = INIT1[{B1, A1}];

  assign S0   = propagate_0 ^ CIN;
  assign S1   = propagate_1 ^ carry_0;
  assign COUT = propagate_1 ? carry_0 : generate_1;

  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
      $fatal(1, "CCU2C: INJECT1 other than NO is not modelled");

endmodule
