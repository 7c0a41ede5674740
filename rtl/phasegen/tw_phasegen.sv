// ============================================================================
// tw_phasegen.sv : range-variant deramp phase generator, two chains
// ============================================================================

module tw_phasegen #(
  parameter string TABLE_FILE = "rtl/tables/sine_quarter.hex",
  parameter string SEED_FILE  = "rtl/phasegen/reciprocal_seed.hex"
) (
  input  logic             clk,
  input  logic [1:0]       chain_reset,

  // ---------------------------------------------------------------- column requests
  input  logic [1:0]       request_valid,
  output logic [1:0]       request_ready,
  input  logic [1:0][11:0] request_bin,
  input  logic [1:0][47:0] request_centroid,
  input  logic [1:0][7:0]  request_centre,
  input  logic [1:0][8:0]  request_echoes,
  input  logic [1:0][31:0] request_scale,
  input  logic [1:0][31:0] request_near_range,
  input  logic [1:0][31:0] request_spacing,

  // ---------------------------------------------------------------- rotations
  output logic [1:0]       phase_valid,
  input  logic [1:0]       phase_ready,
  output logic [1:0][35:0] phase_even,
  output logic [1:0][35:0] phase_odd,
  output logic [1:0]       phase_first,
  output logic [1:0]       phase_last,
  output logic [1:0][47:0] phase_rate
);

  logic [1:0]       rate_valid, rate_ready, result_valid;
  logic [1:0][11:0] rate_bin;
  logic [1:0][31:0] rate_scale, rate_near_range, rate_spacing;
  logic [47:0]      result_rate;

  tw_phasegen_rate #(.SEED_FILE(SEED_FILE)) rate (
    .clk, .chain_reset,
    .rate_valid, .rate_ready, .rate_bin, .rate_scale, .rate_near_range, .rate_spacing,
    .result_valid, .result_rate
  );

  for (genvar chain = 0; chain < 2; chain++) begin : chains
    tw_phasegen_chain #(.TABLE_FILE(TABLE_FILE)) context_unit (
      .clk,
      .reset              (chain_reset[chain]),
      .request_valid      (request_valid[chain]),
      .request_ready      (request_ready[chain]),
      .request_bin        (request_bin[chain]),
      .request_centroid   (request_centroid[chain]),
      .request_centre     (request_centre[chain]),
      .request_echoes     (request_echoes[chain]),
      .request_scale      (request_scale[chain]),
      .request_near_range (request_near_range[chain]),
      .request_spacing    (request_spacing[chain]),
      .rate_valid         (rate_valid[chain]),
      .rate_ready         (rate_ready[chain]),
      .rate_bin           (rate_bin[chain]),
      .rate_scale         (rate_scale[chain]),
      .rate_near_range    (rate_near_range[chain]),
      .rate_spacing       (rate_spacing[chain]),
      .result_valid       (result_valid[chain]),
      .result_rate        (result_rate),
      .phase_valid        (phase_valid[chain]),
      .phase_ready        (phase_ready[chain]),
      .phase_even         (phase_even[chain]),
      .phase_odd          (phase_odd[chain]),
      .phase_first        (phase_first[chain]),
      .phase_last         (phase_last[chain]),
      .phase_rate         (phase_rate[chain])
    );
  end

endmodule
