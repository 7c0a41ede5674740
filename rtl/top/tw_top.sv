// ============================================================================
// tw_top.sv : top level of the LFE5U-85F image
// ============================================================================

// Unit inputs, clocks and resets stay unread until the units are instantiated.
/* verilator lint_off UNUSEDSIGNAL */
module tw_top (
  // ---------------------------------------------------------------- board
  input  logic        reference_clock,
  input  logic        reset_n,
  output logic        reconfigure_n,
  output logic [4:0]  led,

  // ---------------------------------------------------------------- link A, polarization H
  input  logic        link_a_forwarded_clock,
  input  logic [3:0]  link_a_lane,

  // ---------------------------------------------------------------- link B, polarization V
  input  logic        link_b_forwarded_clock,
  input  logic [3:0]  link_b_lane,

  // ---------------------------------------------------------------- SRAM A
  output logic        sram_a_clock,
  output logic [20:0] sram_a_address,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,
  output logic        sram_a_oe_n,

  // ---------------------------------------------------------------- SRAM B
  output logic        sram_b_clock,
  output logic [20:0] sram_b_address,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,
  output logic        sram_b_oe_n,

  // ---------------------------------------------------------------- Ethernet PHY
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // ---------------------------------------------------------------- configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  logic       dp_clock;
  logic       sram_clock;
  logic       sram_capture_clock;
  logic       eth_tx_clock;
  logic       eth_txc_clock;
  logic [1:0] pll_ready;

  logic       control_reset;
  logic       chain_a_reset;
  logic       chain_b_reset;
  logic       link_a_reset;
  logic       link_b_reset;
  logic       sram_a_reset;
  logic       sram_b_reset;
  logic       eth_rx_reset;
  logic       eth_tx_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  // The link clocks and the software reset inputs are tied off until the
  // link receivers and the control block are instantiated.
  tw_clocks u_clocks (
    .reference_clock        (reference_clock),
    .link_a_clock           (1'b0),
    .link_b_clock           (1'b0),
    .eth_rx_clock           (rgmii_rxc),
    .reset_n                (reset_n),
    .software_reset_link_a  (1'b0),
    .software_reset_link_b  (1'b0),
    .software_reset_chain_a (1'b0),
    .software_reset_chain_b (1'b0),
    .software_reset_sram_a  (1'b0),
    .software_reset_sram_b  (1'b0),
    .dp_clock               (dp_clock),
    .sram_clock             (sram_clock),
    .sram_capture_clock     (sram_capture_clock),
    .eth_tx_clock           (eth_tx_clock),
    .eth_txc_clock          (eth_txc_clock),
    .pll_ready              (pll_ready),
    .control_reset          (control_reset),
    .chain_a_reset          (chain_a_reset),
    .chain_b_reset          (chain_b_reset),
    .link_a_reset           (link_a_reset),
    .link_b_reset           (link_b_reset),
    .sram_a_reset           (sram_a_reset),
    .sram_b_reset           (sram_b_reset),
    .eth_rx_reset           (eth_rx_reset),
    .eth_tx_reset           (eth_tx_reset)
  );

  // ============================================================================
  // Port shell
  // ============================================================================

  // Every output is held at its idle level until the units are instantiated.
  // The bidirectional pins are left undriven, so they are placed as inputs.

  // ---------------------------------------------------------------- board
  assign reconfigure_n = 1'b1;
  assign led           = {4'b0000, &pll_ready};

  // ---------------------------------------------------------------- SRAM A, B deselected
  assign sram_a_clock    = 1'b0;
  assign sram_a_address  = '0;
  assign sram_a_ce_n     = 1'b1;
  assign sram_a_we_n     = 1'b1;
  assign sram_a_adv_ld_n = 1'b0;
  assign sram_a_oe_n     = 1'b1;

  assign sram_b_clock    = 1'b0;
  assign sram_b_address  = '0;
  assign sram_b_ce_n     = 1'b1;
  assign sram_b_we_n     = 1'b1;
  assign sram_b_adv_ld_n = 1'b0;
  assign sram_b_oe_n     = 1'b1;

  // ---------------------------------------------------------------- Ethernet PHY held in reset
  assign rgmii_txc    = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = '0;
  assign phy_mdc      = 1'b0;
  assign phy_reset_n  = 1'b0;

  // ---------------------------------------------------------------- flash deselected
  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;

endmodule
