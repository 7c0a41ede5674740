// ============================================================================
// tw_range_twiddle.sv : general twiddle multiply between radix-2^3 groups
// ============================================================================

module tw_range_twiddle #(
  parameter int POINTS  = 4096,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [35:0] in_data,

  output logic [9:0]  table_address,
  input  logic [35:0] table_data,

  output logic        out_valid,
  output logic [35:0] out_data
);

  localparam int POINT_BITS = $clog2(POINTS);
  localparam int SPAN_BITS  = POINT_BITS - 3;
  localparam int LATENCY    = 6;

  // ------------------------------------------------------------------------
  // Exponent a c of each sample
  // ------------------------------------------------------------------------
  // Sub-block u carries output c = bitrev(u) of the small transform, and the
  // exponent grows by c from one sample to the next within the sub-block.
  logic [POINT_BITS-1:0] position;
  logic [POINT_BITS-1:0] exponent_sum, exponent;
  logic [2:0]            row, column;
  logic [11:0]           exponent_4096;

  assign row           = position[POINT_BITS-1 -: 3];
  assign column        = {row[0], row[1], row[2]};
  assign exponent      = (position[SPAN_BITS-1:0] == '0) ? '0 : exponent_sum;
  assign exponent_4096 = 12'(exponent) << (12 - POINT_BITS);
  assign table_address = exponent_4096[9:0];

  always_ff @(posedge clock)
    if (reset) begin
      position     <= '0;
      exponent_sum <= '0;
    end else if (advance && in_valid) begin
      position     <= position + 1'b1;
      exponent_sum <= exponent + POINT_BITS'(column);
    end

  // ------------------------------------------------------------------------
  // Factor from the first quadrant
  // ------------------------------------------------------------------------
  // The block read is registered once more before the quarter turn,
  // because its clock-to-output delay leaves no time for the negation.
  logic [1:0]  quadrant_early, quadrant;
  logic [35:0] sample_early, sample_middle, sample_late, factor, table_late;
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
      sample_late    <= sample_middle;

      case ({INVERSE, quadrant})
        3'b000:  factor <= {cosine, sine};
        3'b001:  factor <= {sine, -cosine};
        3'b010:  factor <= {-cosine, -sine};
        3'b011:  factor <= {-sine, cosine};
        3'b100:  factor <= {cosine, -sine};
        3'b101:  factor <= {sine, cosine};
        3'b110:  factor <= {-cosine, sine};
        default: factor <= {-sine, -cosine};
      endcase
    end

  tw_range_cmul #(
    .SHIFT       (16),
    .FACTOR_BITS (18)
  ) multiply (
    .clock   (clock),
    .advance (advance),
    .sample  (sample_late),
    .factor  (factor),
    .product (out_data)
  );

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clock)
    if (reset)        valid_pipe <= '0;
    else if (advance) valid_pipe <= LATENCY'({valid_pipe, in_valid});

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
