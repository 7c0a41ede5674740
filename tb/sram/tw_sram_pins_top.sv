// ============================================================================
// tw_sram_pins_top.sv : controller on its pins for the packing check
// ============================================================================

module tw_sram_pins_top (
  input  logic        dp_clock,
  input  logic        sram_clock_in,
  input  logic        capture_clock,
  input  logic        reset_n,
  output logic        led,

  output logic        sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n
);

  logic dp_reset, sram_reset;

  always_ff @(posedge dp_clock)      dp_reset   <= !reset_n;
  always_ff @(posedge sram_clock_in) sram_reset <= !reset_n;

  // ---------------------------------------------------------------- traffic
  logic [31:0] pattern;
  logic        row_ready, column_ready, mosaic_ready;
  logic [15:0] retired;
  logic        column_valid, mosaic_valid, sram_ready;
  logic [35:0] column_data, mosaic_data;
  logic [7:0]  column_tag, mosaic_tag;
  logic [31:0] counts [6];

  always_ff @(posedge dp_clock)
    pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0] ^ dp_reset};

  tw_sram_controller controller (
    .dp_clock                (dp_clock),
    .dp_reset                (dp_reset),
    .sram_clock              (sram_clock_in),
    .sram_reset              (sram_reset),
    .capture_clock           (capture_clock),
    .row_request_valid       (pattern[3]),
    .row_request_ready       (row_ready),
    .row_request_address     (pattern[20:0]),
    .row_request_data        ({pattern, pattern[3:0]}),
    .row_retired             (retired),
    .column_request_valid    (pattern[5]),
    .column_request_ready    (column_ready),
    .column_request_address  (pattern[27:7]),
    .column_request_tag      (pattern[7:0]),
    .column_response_valid   (column_valid),
    .column_response_data    (column_data),
    .column_response_tag     (column_tag),
    .mosaic_request_valid    (pattern[9]),
    .mosaic_request_ready    (mosaic_ready),
    .mosaic_request_write    (pattern[10]),
    .mosaic_request_address  (pattern[31:11]),
    .mosaic_request_data     ({pattern[3:0], pattern}),
    .mosaic_request_tag      (pattern[15:8]),
    .mosaic_response_valid   (mosaic_valid),
    .mosaic_response_data    (mosaic_data),
    .mosaic_response_tag     (mosaic_tag),
    .sram_ready              (sram_ready),
    .count_row_writes        (counts[0]),
    .count_column_reads      (counts[1]),
    .count_mosaic            (counts[2]),
    .count_turnarounds       (counts[3]),
    .count_idle              (counts[4]),
    .count_dropped_responses (counts[5]),
    .sram_clock_out          (sram_clock),
    .sram_address            (sram_address),
    .sram_dq                 (sram_dq),
    .sram_ce_n               (sram_ce_n),
    .sram_we_n               (sram_we_n),
    .sram_adv_ld_n           (sram_adv_ld_n),
    .sram_oe_n               (sram_oe_n)
  );

  // ---------------------------------------------------------------- observation
  logic dp_sum, sram_sum;

  always_ff @(posedge dp_clock)
    dp_sum <= ^{row_ready, column_ready, mosaic_ready, retired, column_valid, column_data,
                column_tag, mosaic_valid, mosaic_data, mosaic_tag, sram_ready};

  always_ff @(posedge sram_clock_in)
    sram_sum <= ^{counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]};

  assign led = dp_sum ^ sram_sum;

endmodule
