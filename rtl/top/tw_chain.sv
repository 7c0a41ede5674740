// ============================================================================
// tw_chain.sv : processing chain of one polarization
// ============================================================================

module tw_chain
  import tw_pkg::*;
  import tw_control_pkg::*;
#(
  parameter logic POLARIZATION = 1'b0
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic             dp_clock,
  input  logic [CHAIN_RESET_COPIES-1:0] chain_reset,
  output logic             link_clock,
  input  logic             link_reset,
  input  logic             sram_clock,
  input  logic             sram_capture_clock,
  input  logic             sram_reset,

  // ---------------------------------------------------------------- link pins
  input  logic             link_forwarded_clock,
  input  logic [3:0]       link_lane,

  // ---------------------------------------------------------------- SRAM pins
  output logic             sram_clock_out,
  output logic [20:0]      sram_address,
  inout  wire  [35:0]      sram_dq,
  output logic             sram_ce_n,
  output logic             sram_we_n,
  output logic             sram_adv_ld_n,
  output logic             sram_oe_n,

  // ---------------------------------------------------------------- settings
  input  logic             enable,
  input  logic             geometry_active,
  input  logic             geometry_bank,
  input  logic [15:0]      geometry_prf,
  output logic             geometry_reading,
  output logic [7:0]       geometry_address,
  input  logic [31:0]      geometry_data,
  input  logic [31:0]      grid_pitch,
  input  logic [3:0]       detection_shift,
  input  logic [7:0]       output_offset,

  // ---------------------------------------------------------------- replica and weighting writes
  input  logic             replica_write,
  input  logic [11:0]      replica_address,
  input  logic [31:0]      replica_data,
  output logic             replica_refused,

  input  logic             weight_write,
  input  logic [1:0]       weight_subswath,
  input  logic [7:0]       weight_index,
  input  logic [17:0]      weight_value,

  // ---------------------------------------------------------------- phase generator context
  output logic             phase_request_valid,
  input  logic             phase_request_ready,
  output logic [11:0]      phase_request_bin,
  output logic [47:0]      phase_request_centroid,
  output logic [7:0]       phase_request_centre,
  output logic [8:0]       phase_request_echoes,
  output logic [31:0]      phase_request_scale,
  output logic [31:0]      phase_request_near_range,
  output logic [31:0]      phase_request_spacing,
  input  logic             phase_valid,
  output logic             phase_ready,
  input  logic [35:0]      phase_even,
  input  logic [35:0]      phase_odd,
  input  logic             phase_first,
  input  logic             phase_last,
  input  logic [47:0]      phase_rate,

  // ---------------------------------------------------------------- image lines
  output logic             line_valid,
  input  logic             line_ready,
  output logic [7:0]       line_data,
  output logic             line_first,
  output logic             line_last,
  output logic [127:0]     line_header,

  // ---------------------------------------------------------------- status and counter events
  output logic             link_trained,
  output logic             sram_ready,
  output logic             link_lost,
  output logic             ring_overflow,
  output logic             echo_committed,
  output logic             crc_failed,
  output logic             burst_focused,
  output logic             burst_missing,
  output logic             line_sent,
  output logic [1:0]       sram_accesses,
  output logic             mosaic_access,
  output logic [9:0]       ring_rows,
  output logic             ring_flush
);

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // Each unit takes its own copy of chain_reset. The copies come from
  // duplicates of one flop, so they are asserted and released together.
  localparam int LINK_RESET        = 0;
  localparam int COMPLETE_RESET    = 1;
  localparam int TIMING_RESET      = 2;
  localparam int COMPRESSOR_RESET  = 3;
  localparam int CORNER_TURN_RESET = 4;
  localparam int SRAM_RESET        = 5;
  localparam int DOPPLER_RESET     = 6;
  localparam int FOCUSER_RESET     = 7;
  localparam int EVENTS_RESET      = 8;
  localparam int MOSAIC_RESET      = 9;
  localparam int OWN_RESET         = 10;

  if (CHAIN_RESET_COPIES != OWN_RESET + 1) begin : g_reset_copies
    $error("tw_chain: CHAIN_RESET_COPIES must match the units of the chain");
  end

  // ==========================================================================
  // Link receiver
  // ==========================================================================
  logic            link_valid, link_ready, link_first, link_last, link_abort;
  logic [31:0]     link_data;
  logic [63:0]     link_header;
  logic            link_fail;
  logic [15:0]     link_drops, link_losses;

  // The lane delays, the fail fields and the echo and CRC counters are
  // diagnostics that no register shows yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][6:0] lane_delay;
  logic [1:0]      fail_subswath;
  logic [11:0]     fail_burst;
  logic [15:0]     link_echoes, link_crc_errors;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_link_rx link (
    .forwarded_clock    (link_forwarded_clock),
    .lane_pads          (link_lane),
    .link_clock         (link_clock),
    .link_reset_n       (!link_reset),
    .dp_clock           (dp_clock),
    .dp_reset_n         (!chain_reset[LINK_RESET]),
    .echo_valid         (link_valid),
    .echo_ready         (link_ready),
    .echo_data          (link_data),
    .echo_first         (link_first),
    .echo_last          (link_last),
    .echo_header        (link_header),
    .echo_fail          (link_fail),
    .echo_fail_subswath (fail_subswath),
    .echo_fail_burst    (fail_burst),
    .echo_abort         (link_abort),
    .status_trained     (link_trained),
    .status_lane_delay  (lane_delay),
    .status_echoes      (link_echoes),
    .status_crc_errors  (link_crc_errors),
    .status_drops       (link_drops),
    .status_link_losses (link_losses)
  );

  // ---------------------------------------------------------------- cut echoes
  logic        echo_valid, echo_ready, echo_first, echo_last, echo_abort;
  logic [31:0] echo_data;
  logic [63:0] echo_header;

  tw_echo_complete complete (
    .clock      (dp_clock),
    .reset      (chain_reset[COMPLETE_RESET]),
    .in_valid   (link_valid),
    .in_ready   (link_ready),
    .in_data    (link_data),
    .in_first   (link_first),
    .in_last    (link_last),
    .in_header  (link_header),
    .in_abort   (link_abort),
    .out_valid  (echo_valid),
    .out_ready  (echo_ready),
    .out_data   (echo_data),
    .out_first  (echo_first),
    .out_last   (echo_last),
    .out_header (echo_header),
    .out_abort  (echo_abort)
  );

  // ---------------------------------------------------------------- link events
  logic [15:0] drops_seen, losses_seen;

  always_ff @(posedge dp_clock) begin
    drops_seen    <= link_drops;
    losses_seen   <= link_losses;
    ring_overflow <= !chain_reset[OWN_RESET] && link_drops != drops_seen;
    link_lost     <= !chain_reset[OWN_RESET] && link_losses != losses_seen;
    crc_failed    <= !chain_reset[OWN_RESET] && link_fail;
  end

  // ==========================================================================
  // Burst timing
  // ==========================================================================
  logic        compress_valid, compress_ready;
  burst_desc_t compress_descriptor;
  logic [3:0]  compress_tag;

  logic        open_valid, open_ready, slot_open_valid, slot_open_ready, open_defer, open_release;
  burst_desc_t open_descriptor;
  logic [3:0]  open_tag;
  logic        close_valid, close_drop, close_missing;
  logic [3:0]  close_tag;
  logic [8:0]  close_echoes;
  logic        missing_valid, missing_ready;
  burst_info_t burst_record;

  logic burst_refused, event_missing_sent;

  tw_burst_timing timing (
    .clock           (dp_clock),
    .reset           (chain_reset[TIMING_RESET]),
    .enable          (enable),
    .link_up         (link_trained),
    .ring_flush      (ring_flush),
    .geometry_active  (geometry_active),
    .geometry_bank    (geometry_bank),
    .geometry_prf     (geometry_prf),
    .geometry_reading (geometry_reading),
    .geometry_address (geometry_address),
    .geometry_data    (geometry_data),
    .link_echo_valid (echo_valid),
    .link_echo_ready (echo_ready),
    .echo_first      (echo_first),
    .echo_last       (echo_last),
    .echo_header     (echo_header),
    .echo_valid      (compress_valid),
    .echo_ready      (compress_ready),
    .echo_descriptor (compress_descriptor),
    .echo_burst_tag  (compress_tag),
    .open_valid      (open_valid),
    .open_ready      (open_ready),
    .open_descriptor (open_descriptor),
    .open_tag        (open_tag),
    .open_defer      (open_defer),
    .open_release    (open_release),
    .close_valid     (close_valid),
    .close_tag       (close_tag),
    .close_drop      (close_drop),
    .close_missing   (close_missing),
    .close_echoes    (close_echoes),
    .missing_valid   (missing_valid),
    .missing_ready   (missing_ready),
    .burst_record    (burst_record),
    .echo_committed  (echo_committed),
    .burst_refused   (burst_refused)
  );

  // ---------------------------------------------------------------- echoes completed with zeros
  // An echo that a link reset cut and that went to the compressor is
  // counted as replaced in its burst's lines, on its last sample.
  logic echo_cut;

  assign echo_cut = compress_valid && compress_ready && echo_last && echo_abort;

  // ==========================================================================
  // Range compressor
  // ==========================================================================
  logic        bin_valid, bin_ready, bin_last;
  logic [35:0] bin_data;
  logic [11:0] bin_index;
  logic [8:0]  bin_echo_index;
  logic [3:0]  bin_burst_tag;

  // busy and echo_error are for the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic compress_busy, compress_error;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_range_compressor compressor (
    .clock           (dp_clock),
    .reset           (chain_reset[COMPRESSOR_RESET]),
    .enable          (enable),
    .echo_valid      (compress_valid),
    .echo_ready      (compress_ready),
    .echo_data       (echo_data),
    .echo_first      (echo_first),
    .echo_last       (echo_last),
    .echo_abort      (echo_abort),
    .echo_header     (echo_header),
    .echo_descriptor (compress_descriptor),
    .echo_burst_tag  (compress_tag),
    .replica_write   (replica_write),
    .replica_address (replica_address),
    .replica_data    (replica_data),
    .replica_refused (replica_refused),
    .bin_valid       (bin_valid),
    .bin_ready       (bin_ready),
    .bin_data        (bin_data),
    .bin_index       (bin_index),
    .bin_echo_index  (bin_echo_index),
    .bin_burst_tag   (bin_burst_tag),
    .bin_last        (bin_last),
    .busy            (compress_busy),
    .echo_error      (compress_error)
  );

  // ==========================================================================
  // Corner turn and SRAM controller
  // ==========================================================================
  logic        column_valid, column_ready, column_first, column_last;
  logic [35:0] column_data;
  logic [11:0] column_index;
  logic [8:0]  column_echo_index;
  logic [3:0]  column_burst_tag;

  logic [3:0]  descriptor_tag;
  burst_desc_t descriptor;

  logic        row_request_valid, row_request_ready;
  logic [20:0] row_request_address;
  logic [35:0] row_request_data;
  logic [15:0] row_retired;

  logic        column_request_valid, column_request_ready, column_response_valid;
  logic [20:0] column_request_address;
  logic [7:0]  column_request_tag, column_response_tag;
  logic [35:0] column_response_data;

  logic        mosaic_request_valid, mosaic_request_ready, mosaic_request_write;
  logic [20:0] mosaic_request_address;
  logic [35:0] mosaic_request_data, mosaic_response_data;
  logic [7:0]  mosaic_request_tag, mosaic_response_tag;
  logic        mosaic_response_valid;

  logic [9:0]  free_rows;

  // The dropped-row count and the ring protocol flag have no register yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] dropped_rows;
  logic        ring_error;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_corner_turn corner_turn (
    .clock                  (dp_clock),
    .reset                  (chain_reset[CORNER_TURN_RESET]),
    .open_valid             (slot_open_valid),
    .open_ready             (slot_open_ready),
    .open_descriptor        (open_descriptor),
    .open_tag               (open_tag),
    .close_valid            (close_valid),
    .close_tag              (close_tag),
    .close_drop             (close_drop),
    .close_echoes           (close_echoes),
    .ring_flush             (ring_flush),
    .descriptor_tag         (descriptor_tag),
    .descriptor             (descriptor),
    .bin_valid              (bin_valid),
    .bin_ready              (bin_ready),
    .bin_data               (bin_data),
    .bin_index              (bin_index),
    .bin_echo_index         (bin_echo_index),
    .bin_burst_tag          (bin_burst_tag),
    .bin_last               (bin_last),
    .column_valid           (column_valid),
    .column_ready           (column_ready),
    .column_data            (column_data),
    .column_index           (column_index),
    .column_echo_index      (column_echo_index),
    .column_first           (column_first),
    .column_last            (column_last),
    .column_burst_tag       (column_burst_tag),
    .row_request_valid      (row_request_valid),
    .row_request_ready      (row_request_ready),
    .row_request_address    (row_request_address),
    .row_request_data       (row_request_data),
    .row_retired            (row_retired),
    .column_request_valid   (column_request_valid),
    .column_request_ready   (column_request_ready),
    .column_request_address (column_request_address),
    .column_request_tag     (column_request_tag),
    .column_response_valid  (column_response_valid),
    .column_response_data   (column_response_data),
    .column_response_tag    (column_response_tag),
    .sram_ready             (sram_ready),
    .free_rows              (free_rows),
    .dropped_rows           (dropped_rows),
    .protocol_error         (ring_error)
  );

  // The controller counters run in the sram domain. The access counts of
  // the register file are taken from the dp side of the queues instead.
  /* verilator lint_off PINCONNECTEMPTY */
  tw_sram_controller sram (
    .dp_clock                (dp_clock),
    .dp_reset                (chain_reset[SRAM_RESET]),
    .sram_clock              (sram_clock),
    .sram_reset              (sram_reset),
    .capture_clock           (sram_capture_clock),
    .row_request_valid       (row_request_valid),
    .row_request_ready       (row_request_ready),
    .row_request_address     (row_request_address),
    .row_request_data        (row_request_data),
    .row_retired             (row_retired),
    .column_request_valid    (column_request_valid),
    .column_request_ready    (column_request_ready),
    .column_request_address  (column_request_address),
    .column_request_tag      (column_request_tag),
    .column_response_valid   (column_response_valid),
    .column_response_data    (column_response_data),
    .column_response_tag     (column_response_tag),
    .mosaic_request_valid    (mosaic_request_valid),
    .mosaic_request_ready    (mosaic_request_ready),
    .mosaic_request_write    (mosaic_request_write),
    .mosaic_request_address  (mosaic_request_address),
    .mosaic_request_data     (mosaic_request_data),
    .mosaic_request_tag      (mosaic_request_tag),
    .mosaic_response_valid   (mosaic_response_valid),
    .mosaic_response_data    (mosaic_response_data),
    .mosaic_response_tag     (mosaic_response_tag),
    .sram_ready              (sram_ready),
    .count_row_writes        (),
    .count_column_reads      (),
    .count_mosaic            (),
    .count_turnarounds       (),
    .count_idle              (),
    .count_dropped_responses (),
    .sram_clock_out          (sram_clock_out),
    .sram_address            (sram_address),
    .sram_dq                 (sram_dq),
    .sram_ce_n               (sram_ce_n),
    .sram_we_n               (sram_we_n),
    .sram_adv_ld_n           (sram_adv_ld_n),
    .sram_oe_n               (sram_oe_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------- access counts
  logic row_access, column_access;

  assign row_access    = row_request_valid && row_request_ready;
  assign column_access = column_request_valid && column_request_ready;

  always_ff @(posedge dp_clock) begin
    mosaic_access <= mosaic_request_valid && mosaic_request_ready;
    sram_accesses <= 2'(row_access) + 2'(column_access) + 2'(mosaic_request_valid && mosaic_request_ready);
    ring_rows     <= 10'(RING_ROWS) - free_rows;
  end

  // ==========================================================================
  // Burst records for the focuser and the estimator
  // ==========================================================================
  logic        slot_open;
  logic [31:0] record_first_line [16];
  logic [7:0]  record_lines      [16];
  logic [47:0] record_line_time  [16];
  logic [31:0] record_pitch      [16];
  logic [31:0] record_rate       [16];
  logic [31:0] record_near_range [16];
  logic [31:0] record_spacing    [16];
  logic [1:0]  record_subswath   [16];
  logic [7:0]  record_epoch      [16];
  logic [47:0] record_centroid   [16];

  assign slot_open = slot_open_valid && slot_open_ready;

  always_ff @(posedge dp_clock) begin
    if (slot_open) begin
      record_first_line[open_tag] <= burst_record.first_line;
      record_lines[open_tag]      <= burst_record.lines;
      record_line_time[open_tag]  <= burst_record.line_time;
      record_pitch[open_tag]      <= burst_record.pitch;
      record_rate[open_tag]       <= burst_record.rate;
      record_near_range[open_tag] <= burst_record.near_range;
      record_spacing[open_tag]    <= burst_record.bin_spacing;
      record_subswath[open_tag]   <= burst_record.subswath;
      record_epoch[open_tag]      <= burst_record.chain_epoch;
      record_centroid[open_tag]   <= burst_record.host_centroid;
    end
  end

  // ---------------------------------------------------------------- focuser view, registered read
  logic [31:0] focus_first_line, focus_pitch, focus_rate, focus_near_range, focus_spacing;
  logic [7:0]  focus_lines;
  logic [47:0] focus_line_time;

  always_ff @(posedge dp_clock) begin
    focus_first_line <= record_first_line[descriptor_tag];
    focus_lines      <= record_lines[descriptor_tag];
    focus_line_time  <= record_line_time[descriptor_tag];
    focus_pitch      <= record_pitch[descriptor_tag];
    focus_rate       <= record_rate[descriptor_tag];
    focus_near_range <= record_near_range[descriptor_tag];
    focus_spacing    <= record_spacing[descriptor_tag];
  end

  // ==========================================================================
  // Doppler-centroid estimator
  // ==========================================================================
  logic [4:0]  centroid_block;
  logic [47:0] centroid;

  tw_doppler doppler (
    .clock               (dp_clock),
    .reset               (chain_reset[DOPPLER_RESET] || ring_flush),
    .column_valid        (column_valid),
    .column_ready        (column_ready),
    .column_data         (column_data),
    .column_index        (column_index),
    .column_echo_index   (column_echo_index),
    .column_first        (column_first),
    .column_last         (column_last),
    .burst_subswath      (record_subswath[column_burst_tag]),
    .burst_epoch         (record_epoch[column_burst_tag]),
    .burst_host_centroid (record_centroid[column_burst_tag]),
    .centroid_block      (centroid_block),
    .centroid            (centroid)
  );

  // ==========================================================================
  // Azimuth focuser
  // ==========================================================================
  logic        focus_update_valid, focus_update_ready;
  logic [35:0] update_power;
  logic [31:0] update_line;
  logic [11:0] update_column;
  logic [1:0]  update_subswath;

  // A ring flush drops every burst that the focuser and the estimator hold,
  // so both restart with it, and the top level restarts the chain's phase
  // generator context with them.
  tw_azimuth_focuser focuser (
    .clk                   (dp_clock),
    .reset                 (chain_reset[FOCUSER_RESET] || ring_flush),
    .column_valid          (column_valid),
    .column_ready          (column_ready),
    .column_data           (column_data),
    .column_index          (column_index),
    .column_echo_index     (column_echo_index),
    .column_first          (column_first),
    .column_last           (column_last),
    .column_burst_tag      (column_burst_tag),
    .descriptor_tag        (descriptor_tag),
    .descriptor            (descriptor),
    .descriptor_first_line (focus_first_line),
    .descriptor_lines      (focus_lines),
    .descriptor_line_time  (focus_line_time),
    .descriptor_pitch      (focus_pitch),
    .descriptor_scale      (focus_rate),
    .descriptor_near_range (focus_near_range),
    .descriptor_spacing    (focus_spacing),
    .centroid_block        (centroid_block),
    .centroid              (centroid),
    .weight_write          (weight_write),
    .weight_subswath       (weight_subswath),
    .weight_index          (weight_index),
    .weight_value          (weight_value),
    .detection_shift       (detection_shift),
    .request_valid         (phase_request_valid),
    .request_ready         (phase_request_ready),
    .request_bin           (phase_request_bin),
    .request_centroid      (phase_request_centroid),
    .request_centre        (phase_request_centre),
    .request_echoes        (phase_request_echoes),
    .request_scale         (phase_request_scale),
    .request_near_range    (phase_request_near_range),
    .request_spacing       (phase_request_spacing),
    .phase_valid           (phase_valid),
    .phase_ready           (phase_ready),
    .phase_even            (phase_even),
    .phase_odd             (phase_odd),
    .phase_first           (phase_first),
    .phase_last            (phase_last),
    .phase_rate            (phase_rate),
    .update_valid          (focus_update_valid),
    .update_ready          (focus_update_ready),
    .update_power          (update_power),
    .update_line           (update_line),
    .update_column         (update_column),
    .update_subswath       (update_subswath)
  );

  // ==========================================================================
  // Burst events
  // ==========================================================================
  logic        mosaic_update_valid, mosaic_update_ready;
  logic        event_valid, event_ready, event_missing;
  logic [1:0]  event_subswath;
  logic [31:0] event_first_line, event_last_line, event_close_line;
  logic [47:0] event_line_time;
  logic [15:0] event_replaced;
  logic [7:0]  event_version;

  tw_burst_events events (
    .clock                (dp_clock),
    .reset                (chain_reset[EVENTS_RESET]),
    .open_valid           (open_valid),
    .open_ready           (open_ready),
    .open_descriptor      (open_descriptor),
    .burst_record         (burst_record),
    .slot_open_valid      (slot_open_valid),
    .slot_open_ready      (slot_open_ready),
    .open_tag             (open_tag),
    .open_defer           (open_defer),
    .open_release         (open_release),
    .close_valid          (close_valid),
    .close_tag            (close_tag),
    .close_drop           (close_drop),
    .close_missing        (close_missing),
    .close_echoes         (close_echoes),
    .ring_flush           (ring_flush),
    .missing_valid        (missing_valid),
    .missing_ready        (missing_ready),
    .replaced_valid       (echo_cut),
    .replaced_tag         (compress_tag),
    .column_transfer      (column_valid && column_ready),
    .column_index         (column_index),
    .column_first         (column_first),
    .column_last          (column_last),
    .column_burst_tag     (column_burst_tag),
    .focuser_update_valid (focus_update_valid),
    .focuser_update_ready (focus_update_ready),
    .mosaic_update_valid  (mosaic_update_valid),
    .mosaic_update_ready  (mosaic_update_ready),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_missing        (event_missing),
    .event_subswath       (event_subswath),
    .event_first_line     (event_first_line),
    .event_last_line      (event_last_line),
    .event_close_line     (event_close_line),
    .event_line_time      (event_line_time),
    .event_replaced       (event_replaced),
    .event_version        (event_version),
    .burst_focused        (burst_focused),
    .burst_missing        (event_missing_sent)
  );

  // A burst refused off the schedule is counted as missing as well
  always_ff @(posedge dp_clock) begin
    burst_missing <= event_missing_sent || burst_refused;
  end

  // ==========================================================================
  // Mosaic
  // ==========================================================================
  // The clearing flag and the error bits have no register yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic       mosaic_clearing;
  logic [2:0] mosaic_errors;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_mosaic #(
    .POLARIZATION (POLARIZATION)
  ) mosaic (
    .clock            (dp_clock),
    .reset            (chain_reset[MOSAIC_RESET]),
    .ring_flush       (ring_flush),
    .grid_pitch       (grid_pitch),
    .output_offset    (output_offset),
    .update_valid     (mosaic_update_valid),
    .update_ready     (mosaic_update_ready),
    .update_power     (update_power),
    .update_line      (update_line),
    .update_column    (update_column),
    .update_subswath  (update_subswath),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_missing    (event_missing),
    .event_subswath   (event_subswath),
    .event_first_line (event_first_line),
    .event_last_line  (event_last_line),
    .event_close_line (event_close_line),
    .event_line_time  (event_line_time),
    .event_replaced   (event_replaced),
    .event_version    (event_version),
    .request_valid    (mosaic_request_valid),
    .request_ready    (mosaic_request_ready),
    .request_write    (mosaic_request_write),
    .request_address  (mosaic_request_address),
    .request_data     (mosaic_request_data),
    .request_tag      (mosaic_request_tag),
    .response_valid   (mosaic_response_valid),
    .response_data    (mosaic_response_data),
    .response_tag     (mosaic_response_tag),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_header      (line_header),
    .clearing         (mosaic_clearing),
    .errors           (mosaic_errors)
  );

  always_ff @(posedge dp_clock) begin
    line_sent <= !chain_reset[OWN_RESET] && line_valid && line_ready && line_last;
  end

endmodule
