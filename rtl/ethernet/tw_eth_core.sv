// ============================================================================
// tw_eth_core.sv : Ethernet MACs, packet buffers and host protocol
// ============================================================================

module tw_eth_core
  import tw_eth_pkg::*;
(
  // ---------------------------------------------------------------- clocks and resets
  input  logic         eth_rx_clock,
  input  logic         eth_rx_reset,
  input  logic         eth_tx_clock,
  input  logic         eth_tx_reset,
  input  logic         dp_clock,
  input  logic         control_reset,

  // ---------------------------------------------------------------- byte streams, eth_rx and eth_tx
  input  logic [7:0]   rx_data,
  input  logic         rx_valid,
  input  logic         rx_error,
  output logic [7:0]   tx_data,
  output logic         tx_enable,
  output logic         rx_path_reset,
  output logic         tx_path_reset,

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

  // ---------------------------------------------------------------- reset bridges
  // The two halves of every buffer are reset together, so a reset of either
  // clock domain, or of dp, empties the queues between them. The bridged
  // resets are released on their own clock, so they may also gate logic.
  /* verilator lint_off SYNCASYNCNET */
  logic rx_side_reset, tx_side_reset, rx_dp_reset, tx_dp_reset;
  /* verilator lint_on SYNCASYNCNET */

  logic rx_pair_reset, tx_pair_reset;
  logic rx_side_run, tx_side_run, rx_dp_run, tx_dp_run;

  assign rx_pair_reset = eth_rx_reset || control_reset;
  assign tx_pair_reset = eth_tx_reset || control_reset;

  tw_sync #(.STAGES(3)) rx_side_sync (
    .clock (eth_rx_clock), .reset_n (!rx_pair_reset), .data_in (1'b1), .data_out (rx_side_run)
  );
  tw_sync #(.STAGES(3)) rx_dp_sync (
    .clock (dp_clock), .reset_n (!rx_pair_reset), .data_in (1'b1), .data_out (rx_dp_run)
  );
  tw_sync #(.STAGES(3)) tx_side_sync (
    .clock (eth_tx_clock), .reset_n (!tx_pair_reset), .data_in (1'b1), .data_out (tx_side_run)
  );
  tw_sync #(.STAGES(3)) tx_dp_sync (
    .clock (dp_clock), .reset_n (!tx_pair_reset), .data_in (1'b1), .data_out (tx_dp_run)
  );

  assign rx_side_reset = !rx_side_run;
  assign rx_dp_reset   = !rx_dp_run;
  assign tx_side_reset = !tx_side_run;
  assign tx_dp_reset   = !tx_dp_run;

  assign rx_path_reset = rx_side_reset;
  assign tx_path_reset = tx_side_reset;

  // ---------------------------------------------------------------- receive path
  logic        rx_write_enable, rx_push, rx_full, rx_empty, rx_pop;
  logic [12:0] rx_write_address, rx_read_address, rx_push_descriptor, rx_descriptor;
  logic [7:0]  rx_write_data, rx_read_data;

  tw_eth_mac_rx #(.SLOTS_LOG2(2)) mac_rx (
    .clock         (eth_rx_clock),
    .reset         (rx_side_reset),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_error      (rx_error),
    .write_enable  (rx_write_enable),
    .write_address (rx_write_address),
    .write_data    (rx_write_data),
    .push          (rx_push),
    .descriptor    (rx_push_descriptor),
    .full          (rx_full),
    .frame_good    (rx_frame_good),
    .frame_dropped (rx_frame_dropped)
  );

  tw_eth_packet_ram #(.ADDRESS_BITS(13)) rx_buffer (
    .write_clock   (eth_rx_clock),
    .write_enable  (rx_write_enable),
    .write_address (rx_write_address),
    .write_data    (rx_write_data),
    .read_clock    (dp_clock),
    .read_address  (rx_read_address),
    .read_data     (rx_read_data)
  );

  tw_eth_async_fifo #(.WIDTH(13), .DEPTH_LOG2(2)) rx_queue (
    .write_clock (eth_rx_clock),
    .write_reset (rx_side_reset),
    .push        (rx_push),
    .write_data  (rx_push_descriptor),
    .full        (rx_full),
    .read_clock  (dp_clock),
    .read_reset  (rx_dp_reset),
    .pop         (rx_pop),
    .read_data   (rx_descriptor),
    .empty       (rx_empty)
  );

  // ---------------------------------------------------------------- transmit queues
  // Queue 0 carries ARP replies and acknowledgements, queues 1 and 2 the
  // image packets of polarization H and V.
  logic [2:0]  queue_push, queue_full, queue_empty, queue_pop, queue_write_enable;
  logic [11:0] queue_push_descriptor [3];
  logic [11:0] queue_descriptor [3];
  logic [11:0] queue_write_address [3];
  logic [7:0]  queue_write_data [3];
  logic [7:0]  queue_read_data [3];
  logic [10:0] tx_read_address;
  logic        tx_read_slot;

  for (genvar q = 0; q < 3; q++) begin : queues
    tw_eth_packet_ram #(.ADDRESS_BITS(12), .OUTPUT_REGISTER(1'b1)) buffer (
      .write_clock   (dp_clock),
      .write_enable  (queue_write_enable[q]),
      .write_address (queue_write_address[q]),
      .write_data    (queue_write_data[q]),
      .read_clock    (eth_tx_clock),
      .read_address  ({tx_read_slot, tx_read_address}),
      .read_data     (queue_read_data[q])
    );

    tw_eth_async_fifo #(.WIDTH(12), .DEPTH_LOG2(1)) queue (
      .write_clock (dp_clock),
      .write_reset (tx_dp_reset),
      .push        (queue_push[q]),
      .write_data  (queue_push_descriptor[q]),
      .full        (queue_full[q]),
      .read_clock  (eth_tx_clock),
      .read_reset  (tx_side_reset),
      .pop         (queue_pop[q]),
      .read_data   (queue_descriptor[q]),
      .empty       (queue_empty[q])
    );
  end

  tw_eth_mac_tx mac_tx (
    .clock            (eth_tx_clock),
    .reset            (tx_side_reset),
    .queue_empty      (queue_empty),
    .queue_descriptor (queue_descriptor),
    .queue_pop        (queue_pop),
    .read_address     (tx_read_address),
    .read_slot        (tx_read_slot),
    .queue_data       (queue_read_data),
    .tx_data          (tx_data),
    .tx_enable        (tx_enable)
  );

  // ---------------------------------------------------------------- command engine
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] image_port;
  logic        host_known;

  tw_eth_control control (
    .clock               (dp_clock),
    .reset               (rx_dp_reset),
    .host_reset          (control_reset),
    .tx_reset            (tx_dp_reset),
    .device_mac          (device_mac),
    .device_ip           (device_ip),
    .rx_empty            (rx_empty),
    .rx_descriptor       (rx_descriptor),
    .rx_pop              (rx_pop),
    .rx_read_address     (rx_read_address),
    .rx_read_data        (rx_read_data),
    .tx_full             (queue_full[0]),
    .tx_push             (queue_push[0]),
    .tx_descriptor       (queue_push_descriptor[0]),
    .tx_write_enable     (queue_write_enable[0]),
    .tx_write_address    (queue_write_address[0]),
    .tx_write_data       (queue_write_data[0]),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .host_mac            (host_mac),
    .host_ip             (host_ip),
    .image_port          (image_port),
    .host_known          (host_known)
  );

  // ---------------------------------------------------------------- image packetizers
  for (genvar p = 0; p < 2; p++) begin : packetizers
    tw_eth_packetizer #(.POLARIZATION(p[0])) packetizer (
      .clock            (dp_clock),
      .reset            (control_reset),
      .tx_reset         (tx_dp_reset),
      .line_valid       (line_valid[p]),
      .line_ready       (line_ready[p]),
      .line_data        (line_data[p]),
      .line_first       (line_first[p]),
      .line_last        (line_last[p]),
      .line_header      (line_header[p]),
      .device_mac       (device_mac),
      .device_ip        (device_ip),
      .host_mac         (host_mac),
      .host_ip          (host_ip),
      .image_port       (image_port),
      .host_known       (host_known),
      .tx_full          (queue_full[p + 1]),
      .tx_push          (queue_push[p + 1]),
      .tx_descriptor    (queue_push_descriptor[p + 1]),
      .tx_write_enable  (queue_write_enable[p + 1]),
      .tx_write_address (queue_write_address[p + 1]),
      .tx_write_data    (queue_write_data[p + 1])
    );
  end

endmodule
