// ============================================================================
// tw_range_twiddle.sv : general twiddle multiply between radix-2^3 groups
// ============================================================================

module tw_range_twiddle #(
  parameter int POINTS  = 4096,
  parameter bit INVERSE = 1'b0,
  // low position bits taken from in_index, the rest counted here
  parameter int FOLLOW  = 0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [35:0] in_data,
  // only the low FOLLOW bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] in_index,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [9:0]  table_address,
  input  logic [35:0] table_data,

  output logic        out_valid,
  output logic [35:0] out_data,
  output logic [11:0] out_index
);

  localparam int POINT_BITS = $clog2(POINTS);
  localparam int SPAN_BITS  = POINT_BITS - 3;
  localparam int LATENCY    = 6;

  // ------------------------------------------------------------------------
  // Exponent a c of each sample
  // ------------------------------------------------------------------------
  // Sub-block u carries output c = bitrev(u) of the small transform, and the
  // exponent grows by c from one sample to the next within the sub-block.
  // It restarts at 0 after the last sample of each sub-block.
  logic [POINT_BITS-1:0] position;
  logic [POINT_BITS-1:0] exponent;
  logic [2:0]            row, column;
  logic [11:0]           exponent_4096;

  assign row           = position[POINT_BITS-1 -: 3];
  assign column        = {row[0], row[1], row[2]};
  assign exponent_4096 = 12'(exponent) << (12 - POINT_BITS);
  assign table_address = exponent_4096[9:0];

  always_ff @(posedge clock)
    if (reset) exponent <= '0;
    else if (advance && in_valid) begin
      if (&position[SPAN_BITS-1:0]) exponent <= '0;
      else                          exponent <= exponent + POINT_BITS'(column);
    end

  generate
    if (FOLLOW == 0) begin : g_count
      always_ff @(posedge clock)
        if (reset)                    position <= '0;
        else if (advance && in_valid) position <= position + 1'b1;
    end else begin : g_extend
      // the upper bits step when the followed bits wrap
      logic [POINT_BITS-FOLLOW-1:0] upper;

      always_ff @(posedge clock)
        if (reset)                                             upper <= '0;
        else if (advance && in_valid && &in_index[FOLLOW-1:0]) upper <= upper + 1'b1;

      assign position = {upper, in_index[FOLLOW-1:0]};
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Factor from the first quadrant
  // ------------------------------------------------------------------------
  // The block read is registered once more before the quarter turn,
  // because its clock-to-output delay leaves no time for the negation.
  // The factor then goes straight to the multiplier operand registers.
  logic [1:0]  quadrant_early, quadrant;
  logic [35:0] sample_early, sample_middle, factor, table_late, product;
  logic [17:0] cosine, sine;

  assign cosine = table_late[35:18];
  assign sine   = table_late[17:0];

  always_ff @(posedge clock)
    if (advance) begin
      quadrant_early <= exponent_4096[11:10];
      quadrant       <= quadrant_early;
      table_late     <= table_data;
      sample_early   <= in_data;
      sample_middle  <= sample_early;
    end

  // Each part picks cosine or sine and negates it as (x ^ mask) + 1, with
  // the increment taken at the pin bit of its chain segment.
  logic [1:0]  pick_sine, negate;
  logic [35:0] picked;

  assign pick_sine = {quadrant[0], !quadrant[0]};
  assign negate    = {quadrant[1], (quadrant[0] ^ quadrant[1]) ^ INVERSE};

  always_comb
    for (int part = 0; part < 2; part++)
      picked[18*part +: 18] = (pick_sine[part] ? sine : cosine) ^ {18{negate[part]}};

  tw_range_chain #(
    .WIDTH     (18),
    .SEGMENTS  (2),
    .PROPAGATE (8'hAA),
    .GENERATE  (4'h0),
    .CARRY_PIN (1'b1)
  ) negate_chain (
    .a        (picked),
    .b        ('0),
    .c        ('0),
    .carry_in (negate),
    .sum      (factor)
  );

  tw_range_cmul #(
    .SHIFT       (16),
    .FACTOR_BITS (18)
  ) multiply (
    .clock   (clock),
    .advance (advance),
    .sample  (sample_middle),
    .factor  (factor),
    .product (product)
  );

  always_ff @(posedge clock)
    if (advance) out_data <= product;

  logic [LATENCY-1:0]    valid_pipe;
  logic [POINT_BITS-1:0] index_pipe [LATENCY];

  always_ff @(posedge clock)
    if (reset)        valid_pipe <= '0;
    else if (advance) valid_pipe <= LATENCY'({valid_pipe, in_valid});

  always_ff @(posedge clock)
    if (advance) begin
      index_pipe[0] <= position;
      for (int step = 1; step < LATENCY; step++) index_pipe[step] <= index_pipe[step-1];
    end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_index = 12'(index_pipe[LATENCY-1]);

endmodule
