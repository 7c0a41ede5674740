// ============================================================================
// tw_focuser_deramp.sv : column read, deramp, weighting and zero padding
// ============================================================================

module tw_focuser_deramp
  import tw_focuser_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // ---------------------------------------------------------------- column to transform
  input  logic             start,
  input  logic             start_slot,
  input  logic [8:0]       start_echoes,
  input  logic [7:0]       start_pairs,
  input  logic [7:0]       start_offset,
  input  logic [6:0]       start_last,
  input  logic [1:0]       start_subswath,
  output logic             busy,
  output logic             done,

  // ---------------------------------------------------------------- column buffer and weights, read one clock later
  output logic [7:0]       column_address,
  input  logic [1:0][35:0] column_word,
  output logic [8:0]       weight_address,
  input  logic [1:0][17:0] weight_word,

  // ---------------------------------------------------------------- rotations
  input  logic             phase_valid,
  output logic             phase_ready,
  input  logic [35:0]      phase_even,
  input  logic [35:0]      phase_odd,
  input  logic [47:0]      phase_rate,
  output logic             rate_valid,
  output logic [47:0]      rate,

  // ---------------------------------------------------------------- transform input
  output logic             out_valid,
  output logic [1:0][35:0] out_data
);

  // ---------------------------------------------------------------- transfer schedule
  // Transfer t carries transform inputs 2t and 2t + 1, which hold echoes
  // 2t - p0 and 2t + 1 - p0. Rotations come in echo pairs (2k, 2k + 1), so
  // for an odd p0 lane 0 takes the odd echo of the previous pair.
  // The flags of a transfer are registered one transfer ahead, so the
  // rotation handshake sees no arithmetic.
  logic              active, primed, slot, odd_offset, last;
  logic [6:0]        transfer, last_transfer;
  logic [8:0]        echoes;
  logic [7:0]        pairs;
  logic [1:0]        subswath;
  logic signed [9:0] pair, first_echo, next_pair, next_echo;
  logic              needs_pair, lane_0_echo, lane_1_echo, first_pair, issue, pop;

  function automatic logic [3:0] flags(input logic signed [9:0] pair_index, input logic signed [9:0] echo_index,
                                       input logic [7:0] pair_total, input logic [8:0] echo_total);
    logic signed [9:0] second;
    second = echo_index + 10'sd1;
    return {pair_index >= 10'sd0 && pair_index < $signed({2'b00, pair_total}),
            echo_index >= 10'sd0 && echo_index < $signed({1'b0, echo_total}),
            second >= 10'sd0 && second < $signed({1'b0, echo_total}),
            pair_index == 10'sd0};
  endfunction

  assign next_pair    = primed ? pair + 10'sd1 : pair;
  assign next_echo    = primed ? first_echo + 10'sd2 : first_echo;
  assign phase_ready  = primed && needs_pair;
  assign pop          = phase_ready && phase_valid;
  assign issue        = primed && (!needs_pair || phase_valid);
  assign busy         = active;

  assign column_address = {slot, pair[6:0]};

  // A column starts with one clock that only forms the flags of transfer 0
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      primed <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !active) begin
        active <= 1'b1;
      end else if (active && !primed) begin
        primed <= 1'b1;
      end else if (issue && last) begin
        active <= 1'b0;
        primed <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !active) begin
      slot          <= start_slot;
      echoes        <= start_echoes;
      subswath      <= start_subswath;
      pairs         <= start_pairs;
      odd_offset    <= start_offset[0];
      last_transfer <= start_last;
      transfer      <= '0;
      last          <= 1'b0;
      pair          <= -$signed({3'b000, start_offset[7:1]});
      first_echo    <= -$signed({2'b00, start_offset});
    end else if ((active && !primed) || issue) begin
      transfer      <= transfer + 7'(primed);
      last          <= transfer + 7'(primed) == last_transfer;
      pair          <= next_pair;
      first_echo    <= next_echo;
      {needs_pair, lane_0_echo, lane_1_echo, first_pair} <= flags(next_pair, next_echo, pairs, echoes);
    end
  end

  // ---------------------------------------------------------------- chirp rate of the column
  always_ff @(posedge clk) begin
    rate_valid <= !reset && pop && first_pair;
    if (pop && first_pair) rate <= phase_rate;
  end

  // ---------------------------------------------------------------- pipeline control
  localparam int DEPTH = 7;

  logic [DEPTH-1:0] valid_pipe, pair_pipe, lane_0_pipe, lane_1_pipe, odd_pipe;

  always_ff @(posedge clk) begin
    if (reset) valid_pipe <= '0;
    else       valid_pipe <= {valid_pipe[DEPTH-2:0], issue};
    pair_pipe   <= {pair_pipe[DEPTH-2:0], needs_pair};
    lane_0_pipe <= {lane_0_pipe[DEPTH-2:0], lane_0_echo};
    lane_1_pipe <= {lane_1_pipe[DEPTH-2:0], lane_1_echo};
    odd_pipe    <= {odd_pipe[DEPTH-2:0], odd_offset};
  end

  // ---------------------------------------------------------------- deramp, cmul(s, (cos, -sin), 17, 18)
  logic [1:0][35:0] rotation_1, deramped;
  logic [8:0]       weight_address_1, weight_address_2;
  logic [35:0]      real_scaled [2], imag_scaled [2];
  logic [1:0][17:0] weighted_real, weighted_imag;

  always_ff @(posedge clk) begin
    if (pop) rotation_1 <= {phase_odd, phase_even};

    // The weight is read three clocks after its sample, so it arrives with
    // the deramped value and needs no delay of its own.
    weight_address_1 <= {subswath, pair[6:0]};
    weight_address_2 <= weight_address_1;
    weight_address   <= weight_address_2;
  end

  // The column and weight words and the rounded deramp products are
  // registered only in the operand registers of the multiplier blocks.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    tw_focuser_cmul #(.SHIFT(17), .CONJUGATE(1'b1)) deramp_product (
      .clk     (clk),
      .sample  (column_word[lane]),
      .factor  (rotation_1[lane]),
      .product (deramped[lane])
    );

    // ------------------------------------------------------------ weighting
    tw_focuser_multiplier real_weighting (
      .clk     (clk),
      .left    (deramped[lane][35:18]),
      .right   ({1'b0, weight_word[lane][16:0]}),
      .product (real_scaled[lane])
    );

    tw_focuser_multiplier imag_weighting (
      .clk     (clk),
      .left    (deramped[lane][17:0]),
      .right   ({1'b0, weight_word[lane][16:0]}),
      .product (imag_scaled[lane])
    );

    always_ff @(posedge clk) begin
      weighted_real[lane] <= round_limit(48'($signed(real_scaled[lane])), 17);
      weighted_imag[lane] <= round_limit(48'($signed(imag_scaled[lane])), 17);
    end
  end

  // ---------------------------------------------------------------- placement and zero padding
  logic [35:0] held_odd, even_word, odd_word;

  assign even_word = {weighted_real[0], weighted_imag[0]};
  assign odd_word  = {weighted_real[1], weighted_imag[1]};

  always_ff @(posedge clk) begin
    out_valid <= !reset && valid_pipe[DEPTH-1];
    if (odd_pipe[DEPTH-1]) begin
      out_data[0] <= lane_0_pipe[DEPTH-1] ? held_odd  : '0;
      out_data[1] <= lane_1_pipe[DEPTH-1] ? even_word : '0;
    end else begin
      out_data[0] <= lane_0_pipe[DEPTH-1] ? even_word : '0;
      out_data[1] <= lane_1_pipe[DEPTH-1] ? odd_word  : '0;
    end
    if (valid_pipe[DEPTH-1] && pair_pipe[DEPTH-1]) held_odd <= odd_word;
  end

endmodule
