// ============================================================================
// USRMCLK.v : simulation model of the ECP5 USRMCLK primitive
// ============================================================================

module USRMCLK (USRMCLKI, USRMCLKTS);

  input USRMCLKI;
  input USRMCLKTS;

  // The MCLK pin has no port on the primitive. A flash model reaches it
  // hierarchically through this net, which floats while USRMCLKTS is high.
  /* verilator lint_off UNUSEDSIGNAL */
  wire MCLK;
  /* verilator lint_on UNUSEDSIGNAL */

  assign MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
