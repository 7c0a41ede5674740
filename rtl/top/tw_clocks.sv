// ============================================================================
// tw_clocks.sv : PLLs and the reset of every clock domain
// ============================================================================

module tw_clocks #(
  // SRAM read capture phase after the sram clock, in eighths of the 1.333 ns
  // VCO period (0 to 39). The default is an assumed value until the SRAM I/O
  // budget fixes it.
  parameter int SRAM_CAPTURE_STEPS = 25,
  // copies of the control and chain resets, one per unit that takes them
  parameter int CONTROL_COPIES = 1,
  parameter int CHAIN_COPIES   = 1
) (
  // ---------------------------------------------------------------- clocks in
  input  logic reference_clock,
  input  logic link_a_clock,
  input  logic link_b_clock,
  input  logic eth_rx_clock,

  // ---------------------------------------------------------------- reset sources
  input  logic reset_n,
  input  logic software_reset_link_a,
  input  logic software_reset_link_b,
  input  logic software_reset_chain_a,
  input  logic software_reset_chain_b,
  input  logic software_reset_sram_a,
  input  logic software_reset_sram_b,

  // ---------------------------------------------------------------- clocks out
  output logic       dp_clock,
  output logic       sram_clock,
  output logic       sram_capture_clock,
  output logic       eth_tx_clock,
  output logic       eth_txc_clock,
  output logic [1:0] pll_ready,

  // ---------------------------------------------------------------- resets out
  output logic [CONTROL_COPIES-1:0] control_reset,
  output logic [CHAIN_COPIES-1:0]   chain_a_reset,
  output logic [CHAIN_COPIES-1:0]   chain_b_reset,
  output logic link_a_reset,
  output logic link_b_reset,
  output logic sram_a_reset,
  output logic sram_b_reset,
  output logic eth_rx_reset,
  output logic eth_tx_reset
);

  localparam int SRAM_CAPTURE_CPHASE = 4 + SRAM_CAPTURE_STEPS / 8;
  localparam int SRAM_CAPTURE_FPHASE = SRAM_CAPTURE_STEPS % 8;

  // ============================================================================
  // PLLs
  // ============================================================================

  logic [1:0] lock;

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // ---------------------------------------------------------------- PLL 0, dp
  // The loop filter settings are the values that the open ECP5 flow uses for
  // every divider set. nextpnr writes zero for any that is left out.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (5),
    .CLKFB_DIV        (18),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (7),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("DISABLED"),
    .CLKOS2_ENABLE    ("DISABLED"),
    .CLKOS3_ENABLE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) u_pll_dp (
    .CLKI             (reference_clock),
    .CLKFB            (dp_clock),
    .PHASESEL1        (1'b0),
    .PHASESEL0        (1'b0),
    .PHASEDIR         (1'b0),
    .PHASESTEP        (1'b0),
    .PHASELOADREG     (1'b0),
    .STDBY            (1'b0),
    .PLLWAKESYNC      (1'b0),
    .RST              (1'b0),
    .ENCLKOP          (1'b0),
    .ENCLKOS          (1'b0),
    .ENCLKOS2         (1'b0),
    .ENCLKOS3         (1'b0),
    .CLKOP            (dp_clock),
    .CLKOS            (),
    .CLKOS2           (),
    .CLKOS3           (),
    .LOCK             (lock[0]),
    .INTLOCK          (),
    .REFCLK           (),
    .CLKINTFB         ()
  );

  // ---------------------------------------------------------------- PLL 1, sram and eth_tx
  // An output has 0 degrees at CPHASE = DIV - 1. TXC (CLKOS3) is one and a
  // half VCO periods later than eth_tx, which is 2 ns or 90 degrees.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (6),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (SRAM_CAPTURE_CPHASE),
    .CLKOS_FPHASE     (SRAM_CAPTURE_FPHASE),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (6),
    .CLKOS2_CPHASE    (5),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (6),
    .CLKOS3_CPHASE    (6),
    .CLKOS3_FPHASE    (4),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) u_pll_sram (
    .CLKI             (reference_clock),
    .CLKFB            (sram_clock),
    .PHASESEL1        (1'b0),
    .PHASESEL0        (1'b0),
    .PHASEDIR         (1'b0),
    .PHASESTEP        (1'b0),
    .PHASELOADREG     (1'b0),
    .STDBY            (1'b0),
    .PLLWAKESYNC      (1'b0),
    .RST              (1'b0),
    .ENCLKOP          (1'b0),
    .ENCLKOS          (1'b0),
    .ENCLKOS2         (1'b0),
    .ENCLKOS3         (1'b0),
    .CLKOP            (sram_clock),
    .CLKOS            (sram_capture_clock),
    .CLKOS2           (eth_tx_clock),
    .CLKOS3           (eth_txc_clock),
    .LOCK             (lock[1]),
    .INTLOCK          (),
    .REFCLK           (),
    .CLKINTFB         ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // ============================================================================
  // Lock qualification
  // ============================================================================

  // LOCK can chatter while a PLL acquires. A PLL counts as ready once its
  // LOCK has stayed high for 1,024 reference cycles (41 us), and stops
  // counting as ready at once when LOCK falls.
  logic [1:0] lock_meta;
  logic [1:0] lock_sync;
  logic [9:0] lock_count [2];
  logic [1:0] ready;

  always_ff @(posedge reference_clock) begin
    lock_meta <= lock;
    lock_sync <= lock_meta;
  end

  for (genvar pll = 0; pll < 2; pll++) begin : g_qualify
    always_ff @(posedge reference_clock) begin
      if (!lock_sync[pll]) begin
        lock_count[pll] <= '0;
        ready[pll]      <= 1'b0;
      end else if (!ready[pll]) begin
        lock_count[pll] <= lock_count[pll] + 1'b1;
        ready[pll]      <= &lock_count[pll];
      end
    end
  end

  // ---------------------------------------------------------------- status for the control block
  logic [1:0] ready_meta;

  always_ff @(posedge dp_clock) begin
    ready_meta <= ready;
    pll_ready  <= ready_meta;
  end

  // ============================================================================
  // Reset domains
  // ============================================================================

  logic external_reset;
  logic dp_pll_down;
  logic sram_pll_down;

  // A domain is held while its PLL is not ready. The raw LOCK term asserts
  // the reset before the qualifier has seen the loss.
  assign external_reset = ~reset_n;
  assign dp_pll_down    = external_reset | ~lock[0] | ~ready[0];
  assign sram_pll_down  = external_reset | ~lock[1] | ~ready[1];

  // ---------------------------------------------------------------- dp
  tw_reset_sync #(.COPIES(CONTROL_COPIES)) u_control_reset (
    .clock   (dp_clock),
    .request (dp_pll_down),
    .reset   (control_reset)
  );

  tw_reset_sync #(.COPIES(CHAIN_COPIES)) u_chain_a_reset (
    .clock   (dp_clock),
    .request (dp_pll_down | software_reset_chain_a),
    .reset   (chain_a_reset)
  );

  tw_reset_sync #(.COPIES(CHAIN_COPIES)) u_chain_b_reset (
    .clock   (dp_clock),
    .request (dp_pll_down | software_reset_chain_b),
    .reset   (chain_b_reset)
  );

  // ---------------------------------------------------------------- link_a, link_b
  tw_reset_sync u_link_a_reset (
    .clock   (link_a_clock),
    .request (external_reset | software_reset_link_a),
    .reset   (link_a_reset)
  );

  tw_reset_sync u_link_b_reset (
    .clock   (link_b_clock),
    .request (external_reset | software_reset_link_b),
    .reset   (link_b_reset)
  );

  // ---------------------------------------------------------------- sram
  tw_reset_sync u_sram_a_reset (
    .clock   (sram_clock),
    .request (sram_pll_down | software_reset_sram_a),
    .reset   (sram_a_reset)
  );

  tw_reset_sync u_sram_b_reset (
    .clock   (sram_clock),
    .request (sram_pll_down | software_reset_sram_b),
    .reset   (sram_b_reset)
  );

  // ---------------------------------------------------------------- eth_rx, eth_tx
  tw_reset_sync u_eth_rx_reset (
    .clock   (eth_rx_clock),
    .request (external_reset),
    .reset   (eth_rx_reset)
  );

  tw_reset_sync u_eth_tx_reset (
    .clock   (eth_tx_clock),
    .request (sram_pll_down),
    .reset   (eth_tx_reset)
  );

endmodule
