// ============================================================================
// tw_link_rx.sv : LVDS link receiver, deskew and framing
// ============================================================================

module tw_link_rx #(
  parameter int PAYLOAD_WORDS = 7168
) (
  input  logic            forwarded_clock,
  input  logic [3:0]      lane_pads,
  output logic            link_clock,
  input  logic            link_reset_n,

  input  logic            dp_clock,
  input  logic            dp_reset_n,

  output logic            echo_valid,
  input  logic            echo_ready,
  output logic [31:0]     echo_data,
  output logic            echo_first,
  output logic            echo_last,
  output logic [63:0]     echo_header,
  output logic            echo_fail,
  output logic [1:0]      echo_fail_subswath,
  output logic [11:0]     echo_fail_burst,
  output logic            echo_abort,

  output logic            status_trained,
  output logic [3:0][6:0] status_lane_delay,
  output logic [15:0]     status_echoes,
  output logic [15:0]     status_crc_errors,
  output logic [15:0]     status_drops,
  output logic [15:0]     status_link_losses
);

  logic            edge_clock;
  logic            gearing_reset;
  logic            heartbeat;
  logic            clock_lost;
  logic            clock_loss_event;
  logic [3:0]      delay_load_n;
  logic [3:0]      delay_move;
  logic [3:0]      delay_direction;
  logic [3:0][3:0] lane_bits;

  tw_link_clock clocks (
    .dp_clock         (dp_clock),
    .forwarded_clock  (forwarded_clock),
    .heartbeat        (heartbeat),
    .edge_clock       (edge_clock),
    .link_clock       (link_clock),
    .gearing_reset    (gearing_reset),
    .clock_lost       (clock_lost),
    .clock_loss_event (clock_loss_event)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    tw_link_lane capture (
      .pad             (lane_pads[lane]),
      .edge_clock      (edge_clock),
      .link_clock      (link_clock),
      .gearing_reset   (gearing_reset),
      .delay_load_n    (delay_load_n[lane]),
      .delay_move      (delay_move[lane]),
      .delay_direction (delay_direction[lane]),
      .lane_bits       (lane_bits[lane])
    );
  end

  tw_link_core #(
    .PAYLOAD_WORDS (PAYLOAD_WORDS)
  ) core (
    .link_clock         (link_clock),
    .link_reset_n       (link_reset_n),
    .lane_bits          (lane_bits),
    .delay_load_n       (delay_load_n),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .heartbeat          (heartbeat),
    .dp_clock           (dp_clock),
    .dp_reset_n         (dp_reset_n),
    .clock_lost         (clock_lost),
    .clock_loss_event   (clock_loss_event),
    .echo_valid         (echo_valid),
    .echo_ready         (echo_ready),
    .echo_data          (echo_data),
    .echo_first         (echo_first),
    .echo_last          (echo_last),
    .echo_header        (echo_header),
    .echo_fail          (echo_fail),
    .echo_fail_subswath (echo_fail_subswath),
    .echo_fail_burst    (echo_fail_burst),
    .echo_abort         (echo_abort),
    .status_trained     (status_trained),
    .status_lane_delay  (status_lane_delay),
    .status_echoes      (status_echoes),
    .status_crc_errors  (status_crc_errors),
    .status_drops       (status_drops),
    .status_link_losses (status_link_losses)
  );

endmodule
