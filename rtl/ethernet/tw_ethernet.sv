// ============================================================================
// tw_ethernet.sv : RGMII Ethernet block with register and image ports
// ============================================================================

module tw_ethernet (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         eth_rx_clock,
  input  logic         eth_rx_reset,
  input  logic         eth_tx_clock,
  input  logic         eth_txc_clock,
  input  logic         eth_tx_reset,
  input  logic         dp_clock,
  input  logic         control_reset,

  // ---------------------------------------------------------------- RGMII pins
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  output logic         rgmii_txc,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,

  // ---------------------------------------------------------------- device address, dp
  input  logic [47:0]  device_mac,
  input  logic [31:0]  device_ip,

  // ---------------------------------------------------------------- register bus, dp
  output logic         register_request,
  output logic         register_write,
  output logic [23:0]  register_address,
  output logic [31:0]  register_write_data,
  input  logic         register_done,
  input  logic [31:0]  register_read_data,
  input  logic         register_error,

  // ---------------------------------------------------------------- image lines, dp
  input  logic [1:0]   line_valid,
  output logic [1:0]   line_ready,
  input  logic [7:0]   line_data [2],
  input  logic [1:0]   line_first,
  input  logic [1:0]   line_last,
  input  logic [127:0] line_header [2],

  // ---------------------------------------------------------------- status, eth_rx
  output logic         rx_frame_good,
  output logic         rx_frame_dropped
);

  logic [7:0] rx_data, tx_data;
  logic       rx_valid, rx_error, tx_enable;
  logic       rx_path_reset, tx_path_reset;

  tw_eth_rgmii rgmii (
    .eth_rx_clock       (eth_rx_clock),
    .eth_rx_reset       (rx_path_reset),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_error           (rx_error),
    .eth_tx_clock       (eth_tx_clock),
    .eth_txc_clock (eth_txc_clock),
    .eth_tx_reset       (tx_path_reset),
    .tx_data            (tx_data),
    .tx_enable          (tx_enable),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl)
  );

  tw_eth_core core (
    .eth_rx_clock        (eth_rx_clock),
    .eth_rx_reset        (eth_rx_reset),
    .eth_tx_clock        (eth_tx_clock),
    .eth_tx_reset        (eth_tx_reset),
    .dp_clock            (dp_clock),
    .control_reset            (control_reset),
    .rx_data             (rx_data),
    .rx_valid            (rx_valid),
    .rx_error            (rx_error),
    .tx_data             (tx_data),
    .tx_enable           (tx_enable),
    .rx_path_reset       (rx_path_reset),
    .tx_path_reset       (tx_path_reset),
    .device_mac          (device_mac),
    .device_ip           (device_ip),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .line_valid          (line_valid),
    .line_ready          (line_ready),
    .line_data           (line_data),
    .line_first          (line_first),
    .line_last           (line_last),
    .line_header         (line_header),
    .rx_frame_good       (rx_frame_good),
    .rx_frame_dropped    (rx_frame_dropped)
  );

endmodule
