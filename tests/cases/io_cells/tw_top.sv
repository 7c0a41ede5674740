// ============================================================================
// tw_top.sv : small top level for the I/O cell check
// ============================================================================

module tw_top (
  input  logic       reference_clock,
  output logic       status_led,
  inout  wire  [1:0] sram_dq,
  inout  wire        phy_mdio
);

  logic       blink;
  logic [1:0] write_data;
  logic       write_enable;
  logic       mdio_release;

  always_ff @(posedge reference_clock) begin
    blink        <= ~blink;
    write_data   <= sram_dq ^ {2{blink}};
    write_enable <= blink;
    mdio_release <= phy_mdio;
  end

  // ---------------------------------------------------------------- pads
  assign status_led = blink;
  assign sram_dq    = write_enable ? write_data : 2'bzz;
  assign phy_mdio   = mdio_release ? 1'bz : 1'b0;

endmodule
