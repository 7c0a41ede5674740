// ============================================================================
// tw_range_fft.sv : 4,096-point radix-2^3 delay-feedback transform
// ============================================================================

module tw_range_fft #(
  parameter bit    INVERSE       = 1'b0,
  parameter string TABLE         = "rtl/tables/twiddle_4096.hex",
  // value of every advance copy while reset is asserted
  parameter bit    ADVANCE_RESET = 1'b0
) (
  input  logic        clock,
  input  logic        reset,
  // advance of the next clock, registered here once per unit
  input  logic        advance_next,

  input  logic        in_valid,
  input  logic [35:0] in_data,
  // position of each input in the frame, only given to the forward transform
  input  logic [11:0] in_index,

  output logic        out_valid,
  output logic [35:0] out_data,
  // position of each output in the frame, only from the inverse transform
  output logic [11:0] out_index
);

  localparam int STAGES = 12;

  // Forward: stage, small factor, then the general twiddle after a group.
  // Inverse: general twiddle before a group, small factor, then the stage.
  logic        link_valid [STAGES+1];
  logic [35:0] link_data  [STAGES+1];
  // position of each sample in the output block of the unit before
  logic [11:0] link_index [STAGES+1];

  // twiddle units by size: 0 for 4,096 points, 1 for 512, 2 for 64
  logic [9:0]  table_address [3];
  logic [35:0] table_data    [3];
  // second port of the narrow table is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] spare_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign link_valid[0] = in_valid;
  assign link_data[0]  = in_data;
  assign link_index[0] = in_index;
  assign out_valid     = link_valid[STAGES];
  assign out_data      = link_data[STAGES];
  assign out_index     = link_index[STAGES];

  genvar index;
  generate
    for (index = 0; index < STAGES; index++) begin : g_stage
      localparam int  DEPTH   = INVERSE ? (1 << index) : (2048 >> index);
      localparam int  STEPS   = INVERSE ? (index % 3) + 1 : 3 - (index % 3);
      localparam bit  SCALED  = (index % 2) == 1;
      localparam int  GROUP   = index / 3;
      localparam bit  TWIDDLE = INVERSE ? (index % 3 == 0 && GROUP > 0)
                                        : (index % 3 == 2 && GROUP < 3);
      localparam int  POINTS  = 8 * DEPTH;
      localparam int  UNIT    = (POINTS == 4096) ? 0 : (POINTS == 512) ? 1 : 2;

      logic        stage_in_valid,  stage_out_valid;
      logic [35:0] stage_in_data,   stage_out_data;
      logic [11:0] stage_in_index,  stage_out_index;
      logic        factor_in_valid, factor_out_valid;
      logic [35:0] factor_in_data,  factor_out_data;
      logic [11:0] factor_in_index, factor_out_index;
      logic        twiddle_in_valid, twiddle_out_valid;
      logic [35:0] twiddle_in_data,  twiddle_out_data;
      logic [11:0] twiddle_out_index;
      logic [11:0] twiddle_in_index;

      // ----------------------------------------------------------------------
      // Order of the three units in this slot
      // ----------------------------------------------------------------------
      if (INVERSE) begin : g_order
        assign twiddle_in_valid = link_valid[index];
        assign twiddle_in_data  = link_data[index];
        assign twiddle_in_index = link_index[index];
        assign factor_in_valid  = twiddle_out_valid;
        assign factor_in_data   = twiddle_out_data;
        assign factor_in_index  = twiddle_out_index;
        assign stage_in_valid   = factor_out_valid;
        assign stage_in_data    = factor_out_data;
        assign stage_in_index   = factor_out_index;
        assign link_valid[index+1] = stage_out_valid;
        assign link_data[index+1]  = stage_out_data;
        assign link_index[index+1] = stage_out_index;
      end else begin : g_order
        assign stage_in_valid   = link_valid[index];
        assign stage_in_data    = link_data[index];
        assign stage_in_index   = link_index[index];
        assign factor_in_valid  = stage_out_valid;
        assign factor_in_data   = stage_out_data;
        assign factor_in_index  = stage_out_index;
        assign twiddle_in_valid = factor_out_valid;
        assign twiddle_in_data  = factor_out_data;
        assign twiddle_in_index = factor_out_index;
        assign link_valid[index+1] = twiddle_out_valid;
        assign link_data[index+1]  = twiddle_out_data;
        assign link_index[index+1] = twiddle_out_index;
      end

      // ----------------------------------------------------------------------
      // Butterfly stage
      // ----------------------------------------------------------------------
      // The first forward stage sees only 16-bit echo samples, so its results
      // stay within 2^16 in magnitude. The W8 or quarter turn after it keeps
      // them within 92,682, so the second stage never reaches its single
      // overflow case (2^17 - 1) - (-2^17), and the factors of the first two
      // stages never saturate. Every stage takes its position from the unit
      // before it, except the first inverse stage, which counts.
      localparam bit SATURATES = INVERSE || index > 1;

      (* keep *) logic stage_advance;

      always_ff @(posedge clock)
        if (reset) stage_advance <= ADVANCE_RESET;
        else       stage_advance <= advance_next;

      tw_range_stage #(
        .DEPTH     (DEPTH),
        .SCALED    (SCALED),
        .SATURATES (SATURATES),
        .COUNT     (INVERSE && index == 0)
      ) stage (
        .clock     (clock),
        .reset     (reset),
        .advance   (stage_advance),
        .in_valid  (stage_in_valid),
        .in_data   (stage_in_data),
        .in_index  (stage_in_index),
        .out_valid (stage_out_valid),
        .out_data  (stage_out_data),
        .out_index (stage_out_index)
      );

      // ----------------------------------------------------------------------
      // W8 or quarter-turn factors
      // ----------------------------------------------------------------------
      // A forward factor or twiddle follows its own stage and takes the
      // position of the stage, 12 - index bits. An inverse one follows the
      // stage before, which gives index bits, and counts the rest itself.
      localparam int FOLLOW = INVERSE ? index : 12 - index;

      if (STEPS > 1) begin : g_factor
        (* keep *) logic factor_advance;

        always_ff @(posedge clock)
          if (reset) factor_advance <= ADVANCE_RESET;
          else       factor_advance <= advance_next;

        tw_range_rotate #(
          .DEPTH     (DEPTH),
          .STEPS     (STEPS),
          .INVERSE   (INVERSE),
          .FOLLOW    (FOLLOW),
          .SATURATES (SATURATES)
        ) factor (
          .clock     (clock),
          .reset     (reset),
          .advance   (factor_advance),
          .in_valid  (factor_in_valid),
          .in_data   (factor_in_data),
          .in_index  (factor_in_index),
          .out_valid (factor_out_valid),
          .out_data  (factor_out_data),
          .out_index (factor_out_index)
        );
      end else begin : g_no_factor
        assign factor_out_valid = factor_in_valid;
        assign factor_out_data  = factor_in_data;
        assign factor_out_index = factor_in_index;
      end

      // ----------------------------------------------------------------------
      // General twiddle
      // ----------------------------------------------------------------------
      if (TWIDDLE) begin : g_twiddle
        (* keep *) logic twiddle_advance;

        always_ff @(posedge clock)
          if (reset) twiddle_advance <= ADVANCE_RESET;
          else       twiddle_advance <= advance_next;

        tw_range_twiddle #(
          .POINTS  (POINTS),
          .INVERSE (INVERSE),
          .FOLLOW  (FOLLOW)
        ) twiddle (
          .clock         (clock),
          .reset         (reset),
          .advance       (twiddle_advance),
          .in_valid      (twiddle_in_valid),
          .in_data       (twiddle_in_data),
          .in_index      (twiddle_in_index),
          .table_address (table_address[UNIT]),
          .table_data    (table_data[UNIT]),
          .out_valid     (twiddle_out_valid),
          .out_data      (twiddle_out_data),
          .out_index     (twiddle_out_index)
        );
      end else begin : g_no_twiddle
        assign twiddle_out_valid = twiddle_in_valid;
        assign twiddle_out_data  = twiddle_in_data;
        assign twiddle_out_index = twiddle_in_index;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Twiddle tables
  // --------------------------------------------------------------------------
  // The 4,096 and 512-point units share one dual-port block. The 64-point
  // unit reads only 16 entries, so its copy is built from logic.
  (* keep *) logic wide_table_advance;
  (* keep *) logic narrow_table_advance;

  always_ff @(posedge clock)
    if (reset) wide_table_advance <= ADVANCE_RESET;
    else       wide_table_advance <= advance_next;

  always_ff @(posedge clock)
    if (reset) narrow_table_advance <= ADVANCE_RESET;
    else       narrow_table_advance <= advance_next;

  tw_range_table #(
    .FILE  (TABLE),
    .LOGIC (1'b0)
  ) wide_table (
    .clock     (clock),
    .advance   (wide_table_advance),
    .address_a (table_address[0]),
    .address_b (table_address[1]),
    .data_a    (table_data[0]),
    .data_b    (table_data[1])
  );

  tw_range_table #(
    .FILE  (TABLE),
    .LOGIC (1'b1)
  ) narrow_table (
    .clock     (clock),
    .advance   (narrow_table_advance),
    .address_a (table_address[2]),
    .address_b (10'd0),
    .data_a    (table_data[2]),
    .data_b    (spare_data)
  );

endmodule
