// ============================================================================
// tw_eth_rgmii.sv : RGMII double-data-rate pins in the I/O cells
// ============================================================================

module tw_eth_rgmii (
  // ---------------------------------------------------------------- receive, eth_rx
  input  logic       eth_rx_clock,
  input  logic       eth_rx_reset,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_error,

  // ---------------------------------------------------------------- transmit, eth_tx
  input  logic       eth_tx_clock,
  input  logic       eth_txc_clock,
  input  logic       eth_tx_reset,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  // ---------------------------------------------------------------- input cells
  // The PHY centres data on RXC. Each input runs through a DELAYF held in
  // SCLK_CENTERED mode, which offsets the insertion delay of the RXC clock
  // tree so that the capture edge stays in the middle of the data eye.
  // Q0 holds the rising-edge half (RXD[3:0], RX_DV) and Q1 the falling-edge
  // half (RXD[7:4], RX_DV xor RX_ER) of the same RXC cycle.
  // nextpnr takes an explicit DEL_VALUE over the delay of the mode, and
  // read_slang always passes one, so the 39 taps that nextpnr gives
  // SCLK_CENTERED are set here. Without it the inputs get no delay.
  logic [4:0] rx_pins, rx_delayed, rise_half, fall_half;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : input_cells
    DELAYF #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE(39)) input_delay (
      .A         (rx_pins[i]),
      .LOADN     (1'b1),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (rx_delayed[i]),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX1F input_cell (
      .D    (rx_delayed[i]),
      .SCLK (eth_rx_clock),
      .RST  (eth_rx_reset),
      .Q0   (rise_half[i]),
      .Q1   (fall_half[i])
    );
  end

  always_ff @(posedge eth_rx_clock or posedge eth_rx_reset)
    if (eth_rx_reset) begin
      rx_data  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_data  <= {fall_half[3:0], rise_half[3:0]};
      rx_valid <= rise_half[4];
      rx_error <= rise_half[4] ^ fall_half[4];
    end

  // ---------------------------------------------------------------- output cells
  logic [3:0] low_nibble, high_nibble;
  logic       enable_out;

  always_ff @(posedge eth_tx_clock or posedge eth_tx_reset)
    if (eth_tx_reset) begin
      low_nibble  <= '0;
      high_nibble <= '0;
      enable_out  <= 1'b0;
    end else begin
      low_nibble  <= tx_data[3:0];
      high_nibble <= tx_data[7:4];
      enable_out  <= tx_enable;
    end

  for (genvar i = 0; i < 4; i++) begin : data_cells
    ODDRX1F data_cell (
      .SCLK (eth_tx_clock),
      .RST  (eth_tx_reset),
      .D0   (low_nibble[i]),
      .D1   (high_nibble[i]),
      .Q    (rgmii_txd[i])
    );
  end

  // TX_ERR is never asserted, so both halves of TX_CTL carry TX_EN
  ODDRX1F control_cell (
    .SCLK (eth_tx_clock),
    .RST  (eth_tx_reset),
    .D0   (enable_out),
    .D1   (enable_out),
    .Q    (rgmii_tx_ctl)
  );

  // TXC is cut from the 90 degree clock, so its edges fall in the middle of
  // each data half and the PHY's own transmit delay must stay disabled. The
  // cell has no reset, because eth_tx_reset is released on the other phase
  // and would reach it with only 2 ns to spare.
  ODDRX1F clock_cell (
    .SCLK (eth_txc_clock),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
