// ============================================================================
// tw_phasegen_rate.sv : shared chirp-rate reciprocal pipeline
// ============================================================================

module tw_phasegen_rate #(
  parameter string SEED_FILE = "rtl/phasegen/reciprocal_seed.hex"
) (
  input  logic             clk,
  input  logic [1:0]       chain_reset,

  input  logic [1:0]       rate_valid,
  output logic [1:0]       rate_ready,
  input  logic [1:0][11:0] rate_bin,
  input  logic [1:0][31:0] rate_scale,
  input  logic [1:0][31:0] rate_near_range,
  input  logic [1:0][31:0] rate_spacing,

  output logic [1:0]       result_valid,
  output logic [47:0]      result_rate
);

  localparam int STAGES = 16;

  // ---------------------------------------------------------------- stage tags
  // A chain reset drops that chain's requests in flight, so the other chain
  // never waits and no stale rate reaches the chain after its reset.
  logic [STAGES:1] valid;
  logic [STAGES:1] chain;

  always_ff @(posedge clk) begin
    valid[1] <= rate_valid[0] ? !chain_reset[0] : rate_valid[1] && !chain_reset[1];
    chain[1] <= !rate_valid[0];
    for (int stage = 2; stage <= STAGES; stage++) begin
      valid[stage] <= valid[stage-1] && !chain_reset[chain[stage-1]];
      chain[stage] <= chain[stage-1];
    end
  end

  assign rate_ready = {!rate_valid[0], 1'b1};

  // ---------------------------------------------------------------- slant range
  // A chain holds its request fields until its rate returns, so each field
  // is read from the requesting chain at the stage that uses it instead of
  // riding down the pipeline. A request dropped by a chain reset returns no
  // rate, so a later request never meets it.
  logic [28:0] offset_low;
  logic [26:0] offset_high;
  logic [43:0] offset;
  logic [44:0] slant;
  logic [11:0] bin;
  logic [31:0] spacing, near_range;

  assign bin        = rate_bin[chain[1]];
  assign spacing    = rate_spacing[chain[1]];
  assign near_range = rate_near_range[chain[3]];

  always_ff @(posedge clk) begin
    offset_low  <= bin * spacing[16:0];
    offset_high <= bin * spacing[31:17];

    offset      <= {15'd0, offset_low} + {offset_high, 17'd0};

    slant       <= {1'b0, offset} + {3'd0, near_range, 10'd0};
  end

  // ---------------------------------------------------------------- clamp and normalize
  // Ranges outside 2^9 m to 2^18 m are clamped, so the shift stays 9 to 17.
  logic [41:0] clamped;
  logic [3:0]  shift_5;

  always_ff @(posedge clk) begin
    if (|slant[44:42]) begin
      clamped <= '1;
      shift_5 <= 4'd8;
    end else if (slant[41:33] == 9'd0) begin
      clamped <= 42'd1 << 33;
      shift_5 <= 4'd0;
    end else begin
      clamped <= slant[41:0];
      shift_5 <= 4'd0;
      for (int bit_index = 1; bit_index <= 8; bit_index++)
        if (slant[33 + bit_index]) shift_5 <= 4'(bit_index);
    end
  end

  logic [24:0] mantissa_6;
  logic [3:0]  shift_6;

  always_ff @(posedge clk) begin
    mantissa_6 <= 25'(clamped >> (9 + shift_5));
    shift_6    <= shift_5;
  end

  // ---------------------------------------------------------------- seed
  logic [16:0] seed_table [0:1023];
  logic [16:0] seed_7;
  logic [24:0] mantissa_7;
  logic [3:0]  shift_7;

  initial $readmemh(SEED_FILE, seed_table);

  always_ff @(posedge clk) begin
    seed_7     <= seed_table[mantissa_6[23:14]];
    mantissa_7 <= mantissa_6;
    shift_7    <= shift_6;
  end

  // EBR clock-to-out and the multiplier do not fit one clock
  logic [16:0] seed_8;
  logic [24:0] mantissa_8;
  logic [3:0]  shift_8;

  always_ff @(posedge clk) begin
    seed_8     <= seed_7;
    mantissa_8 <= mantissa_7;
    shift_8    <= shift_7;
  end

  // ---------------------------------------------------------------- Newton step
  logic [31:0] excess_low;
  logic [14:0] excess_high;
  logic [16:0] seed_9, seed_10, seed_11;
  logic [3:0]  shift_9, shift_10, shift_11, shift_12;
  logic [31:0] scale_12;
  // Bits below 14 of the excess and of the refined inverse only feed carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product_32;
  logic signed [35:0] correction;
  logic [43:0] refined;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] inverse;

  always_ff @(posedge clk) begin
    excess_low  <= 32'(mantissa_8[16:0] * seed_8);
    excess_high <= 15'(mantissa_8[24:17] * seed_8);
    seed_9      <= seed_8;
    shift_9     <= shift_8;

    product_32  <= excess_low + {excess_high, 17'd0};
    seed_10     <= seed_9;
    shift_10    <= shift_9;

    correction  <= $signed({1'b0, seed_10}) * $signed(product_32[31:14]);
    seed_11     <= seed_10;
    shift_11    <= shift_10;

    shift_12    <= shift_11;
  end

  assign scale_12 = rate_scale[chain[12]];

  // The constant 0x7fff folds the round-half-up of the correction into one
  // subtraction, rnd(y0 e, 16) subtracted equals this floor shift.
  assign refined = {seed_11, 27'h0007fff} - 44'(correction);

  always_ff @(posedge clk) inverse <= refined[43:16];

  // ---------------------------------------------------------------- rate product
  logic [33:0] product_ll;
  logic [27:0] product_lh;
  logic [31:0] product_hl;
  logic [25:0] product_hh;
  logic [44:0] sum_low;
  logic [42:0] sum_high;
  logic [59:0] product;
  logic [3:0]  shift_13, shift_14, shift_15;
  logic [47:0] truncated;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] negated;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    product_ll <= scale_12[16:0]  * inverse[16:0];
    product_lh <= scale_12[16:0]  * inverse[27:17];
    product_hl <= scale_12[31:17] * inverse[16:0];
    product_hh <= scale_12[31:17] * inverse[27:17];
    shift_13   <= shift_12;

    sum_low    <= {11'd0, product_ll} + {product_lh, 17'd0};
    sum_high   <= {11'd0, product_hl} + {product_hh, 17'd0};
    shift_14   <= shift_13;

    product    <= {15'd0, sum_low} + {sum_high, 17'd0};
    shift_15   <= shift_14;

    truncated  <= 48'(product >> (12 + shift_15));
  end

  // Negate and halve in one adder, since -((t + 1) >> 1) equals (-t) >>> 1.
  assign negated = {1'b1, ~truncated} + 49'd1;

  // ---------------------------------------------------------------- result
  always_ff @(posedge clk) begin
    result_rate  <= negated[48:1];
    result_valid <= '0;
    if (valid[STAGES] && !chain_reset[chain[STAGES]])
      result_valid[chain[STAGES]] <= 1'b1;
  end

endmodule
