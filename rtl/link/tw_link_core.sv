// ============================================================================
// tw_link_core.sv : link receiver logic behind the I/O primitives
// ============================================================================

module tw_link_core #(
  parameter int PAYLOAD_WORDS = 7168
) (
  input  logic                link_clock,
  input  logic                link_reset_n,
  input  logic [3:0][3:0]     lane_bits,
  output logic [3:0]          delay_load_n,
  output logic [3:0]          delay_move,
  output logic [3:0]          delay_direction,
  output logic                heartbeat,

  input  logic                dp_clock,
  input  logic                dp_reset_n,
  input  logic                clock_lost,
  input  logic                clock_loss_event,

  output logic                echo_valid,
  input  logic                echo_ready,
  output logic [31:0]         echo_data,
  output logic                echo_first,
  output logic                echo_last,
  output logic [63:0]         echo_header,
  output logic                echo_fail,
  output logic [1:0]          echo_fail_subswath,
  output logic [11:0]         echo_fail_burst,
  output logic                echo_abort,

  output logic                status_trained,
  output logic [3:0][6:0]     status_lane_delay,
  output logic [15:0]         status_echoes,
  output logic [15:0]         status_crc_errors,
  output logic [15:0]         status_drops,
  output logic [15:0]         status_link_losses
);

  // ==========================================================================
  // Link domain resets
  // ==========================================================================

  logic       link_reset;
  logic       clock_lost_link;
  logic       loss_request;
  logic [3:0] restart_count;
  logic       restart;

  tw_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) link_reset_sync (
    .clock    (link_clock),
    .reset_n  (1'b1),
    .data_in  ({!link_reset_n, clock_lost}),
    .data_out ({link_reset, clock_lost_link})
  );

  // A loss holds the training and framing logic in restart for 16 clocks.
  // The committed part of the FIFO is left alone.
  always_ff @(posedge link_clock) begin
    if (link_reset || clock_lost_link || loss_request) restart_count <= '1;
    else if (restart_count != '0)                     restart_count <= restart_count - 1'b1;
    restart <= link_reset || clock_lost_link || restart_count != '0;
  end

  // free-running, so the watchdog sees the clock even in reset
  /* verilator lint_off PROCASSINIT */
  logic [3:0] heartbeat_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge link_clock) heartbeat_count <= heartbeat_count + 1'b1;

  assign heartbeat = heartbeat_count[3];

  // ==========================================================================
  // Training and framing
  // ==========================================================================

  logic [3:0][6:0] lane_delay;
  logic            trained;
  logic [15:0]     word;
  logic            word_valid;

  tw_link_train train (
    .link_clock      (link_clock),
    .restart         (restart),
    .lane_bits       (lane_bits),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .lane_delay      (lane_delay),
    .trained         (trained),
    .word            (word),
    .word_valid      (word_valid)
  );

  logic        write_valid;
  logic        write_ready;
  logic [35:0] write_data;
  logic        write_commit;
  logic        write_discard;
  logic        echo_event;
  logic        crc_error_event;
  logic        drop_event;

  tw_link_framer #(
    .PAYLOAD_WORDS (PAYLOAD_WORDS)
  ) framer (
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .restart             (restart),
    .link_word           (word),
    .link_word_valid     (word_valid),
    .fifo_valid          (write_valid),
    .fifo_ready          (write_ready),
    .fifo_data           (write_data),
    .fifo_commit         (write_commit),
    .fifo_discard        (write_discard),
    .echo_event          (echo_event),
    .crc_error_event     (crc_error_event),
    .drop_event          (drop_event),
    .loss_request        (loss_request)
  );

  // ==========================================================================
  // Commit FIFO
  // ==========================================================================

  logic        dp_reset;
  logic        read_valid;
  logic        read_ready;
  logic [35:0] read_data;
  logic        read_busy;

  tw_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) dp_reset_sync (
    .clock    (dp_clock),
    .reset_n  (1'b1),
    .data_in  (!dp_reset_n),
    .data_out (dp_reset)
  );

  tw_async_fifo #(
    .WIDTH         (36),
    .ADDRESS_WIDTH (12)
  ) echo_fifo (
    .write_clock   (link_clock),
    .write_reset_n (!link_reset),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_data    (write_data),
    .write_commit  (write_commit),
    .write_discard (write_discard),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_busy    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clock    (dp_clock),
    .read_reset_n  (!dp_reset),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_data     (read_data),
    .read_busy     (read_busy)
  );

  // The reset synchronizer takes two clocks, so the raw reset also masks
  // valid and nothing is offered while the dp domain is in reset.
  logic reader_valid;

  assign echo_valid = reader_valid && dp_reset_n;

  tw_link_reader reader (
    .dp_clock           (dp_clock),
    .dp_reset           (dp_reset),
    .fifo_valid         (read_valid),
    .fifo_ready         (read_ready),
    .fifo_data          (read_data),
    .fifo_busy          (read_busy),
    .echo_valid         (reader_valid),
    .echo_ready         (echo_ready),
    .echo_data          (echo_data),
    .echo_first         (echo_first),
    .echo_last          (echo_last),
    .echo_header        (echo_header),
    .echo_fail          (echo_fail),
    .echo_fail_subswath (echo_fail_subswath),
    .echo_fail_burst    (echo_fail_burst),
    .echo_abort         (echo_abort)
  );

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  // Events are stretched to eight link clocks and counted on the rising edge
  // of the synchronized level. Events of one kind are at least a frame apart.
  logic [3:0]      event_pulse;
  logic [3:0][2:0] stretch;
  logic [3:0]      event_level;
  logic [3:0]      event_seen;
  logic [3:0]      event_last;
  logic            trained_seen;
  logic            trained_stale;

  assign event_pulse = {loss_request, drop_event, crc_error_event, echo_event};

  always_ff @(posedge link_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (link_reset)          stretch[i] <= '0;
      else if (event_pulse[i]) stretch[i] <= '1;
      else if (stretch[i] != '0) stretch[i] <= stretch[i] - 1'b1;
      event_level[i] <= stretch[i] != '0;
    end
  end

  tw_sync #(.WIDTH(5)) status_sync (
    .clock    (dp_clock),
    .reset_n  (1'b1),
    .data_in  ({trained, event_level}),
    .data_out ({trained_seen, event_seen})
  );

  always_ff @(posedge dp_clock) begin
    event_last <= event_seen;

    if (dp_reset) begin
      status_echoes      <= '0;
      status_crc_errors  <= '0;
      status_drops       <= '0;
      status_link_losses <= '0;
      status_lane_delay  <= '0;
      status_trained     <= 1'b0;
      trained_stale      <= 1'b0;
    end else begin
      // A stopped link clock freezes trained at its last value, so the flag
      // counts as stale from a clock loss until the link domain has shown it
      // low. The fall is passed on only once the committed echoes have left
      // the FIFO, because burst timing takes it as the point of the loss.
      if (clock_lost)         trained_stale <= 1'b1;
      else if (!trained_seen) trained_stale <= 1'b0;

      if (trained_seen && !trained_stale && !clock_lost) status_trained <= 1'b1;
      else if (!read_valid)                              status_trained <= 1'b0;

      if (event_seen[0] && !event_last[0]) status_echoes     <= status_echoes + 1'b1;
      if (event_seen[1] && !event_last[1]) status_crc_errors <= status_crc_errors + 1'b1;
      if (event_seen[2] && !event_last[2]) status_drops      <= status_drops + 1'b1;
      if ((event_seen[3] && !event_last[3]) || clock_loss_event)
        status_link_losses <= status_link_losses + 1'b1;

      // The delays settle thousands of clocks before trained rises and move
      // again only thousands of clocks after it falls, so the bus is stable
      // whenever the synchronized flag is high.
      if (trained_seen) status_lane_delay <= lane_delay;
    end
  end

endmodule
