// ============================================================================
// tw_range_spectrum.sv : replica multiply and range-walk rotation
// ============================================================================

module tw_range_spectrum #(
  parameter string SINE          = "rtl/tables/sine_quarter.hex",
  // value of every advance copy while reset is asserted
  parameter bit    ADVANCE_RESET = 1'b0
) (
  input  logic        clock,
  input  logic        reset,
  // advance of the next clock, registered here once per group
  input  logic        advance_next,

  input  logic        replica_write,
  input  logic [11:0] replica_address,
  input  logic [31:0] replica_data,

  input  logic        constants_valid,
  input  logic [39:0] constants_tripled,
  input  logic [27:0] constants_offset,
  output logic        constants_taken,
  output logic        constants_missing,

  input  logic        in_valid,
  input  logic [35:0] in_data,

  output logic        out_valid,
  output logic [35:0] out_data
);

  localparam int LATENCY = 8;

  // ------------------------------------------------------------------------
  // Advance copies
  // ------------------------------------------------------------------------
  (* keep *) logic phase_advance;
  (* keep *) logic sine_advance;
  (* keep *) logic replica_advance;
  (* keep *) logic replica_product_advance;
  (* keep *) logic walk_product_advance;
  (* keep *) logic output_advance;

  always_ff @(posedge clock)
    if (reset) phase_advance <= ADVANCE_RESET;
    else       phase_advance <= advance_next;

  always_ff @(posedge clock)
    if (reset) sine_advance <= ADVANCE_RESET;
    else       sine_advance <= advance_next;

  always_ff @(posedge clock)
    if (reset) replica_advance <= ADVANCE_RESET;
    else       replica_advance <= advance_next;

  always_ff @(posedge clock)
    if (reset) replica_product_advance <= ADVANCE_RESET;
    else       replica_product_advance <= advance_next;

  always_ff @(posedge clock)
    if (reset) walk_product_advance <= ADVANCE_RESET;
    else       walk_product_advance <= advance_next;

  always_ff @(posedge clock)
    if (reset) output_advance <= ADVANCE_RESET;
    else       output_advance <= advance_next;

  // ------------------------------------------------------------------------
  // Spectrum position, bit-reversed bin order
  // ------------------------------------------------------------------------
  logic [11:0] position;
  logic [3:0]  trailing, trailing_next;
  logic [11:0] position_next;
  logic        consume, frame_end;

  assign consume       = phase_advance && in_valid;
  assign frame_end     = consume && &position;
  assign position_next = position + 1'b1;

  // The trailing ones of j + 1 are read from j, without waiting for the
  // increment: none when j is odd, otherwise one more than the ones that
  // follow bit 0 of j.
  always_comb begin
    trailing_next = 4'd12;
    for (int bit_index = 11; bit_index >= 1; bit_index--)
      if (!position[bit_index]) trailing_next = 4'(bit_index);
    if (position[0]) trailing_next = 4'd0;
  end

  always_ff @(posedge clock)
    if (reset) begin
      position <= '0;
      trailing <= '0;
    end else if (consume) begin
      position <= position_next;
      trailing <= trailing_next;
    end

  // ------------------------------------------------------------------------
  // Walk constants of the frame
  // ------------------------------------------------------------------------
  // The next frame's constants are taken on the last bin of the current
  // frame when they are ready, because its first bin may follow at once.
  logic        loaded;
  logic [39:0] tripled, shifted;

  assign constants_taken = (frame_end || !loaded) && constants_valid;

  always_ff @(posedge clock)
    if (reset) loaded <= 1'b0;
    else if (constants_taken) begin
      loaded  <= 1'b1;
      tripled <= constants_tripled;
      shifted <= {constants_offset, 12'd0};
    end else if (frame_end) loaded <= 1'b0;

  assign constants_missing = consume && position == '0 && !loaded;

  // ------------------------------------------------------------------------
  // Rotation phase
  // ------------------------------------------------------------------------
  // Bin k = bitrev(j) grows by 3 d 2^(11 - t) - 4,096 d from one position
  // to the next, t being the trailing ones of j. Two accumulators carry the
  // two terms, and the second starts at -2^27 to fold in the rounding.
  // Both restart on the last bin of a frame, so that they hold their start
  // values whenever the position is 0.
  localparam logic [39:0] DOWN_START = -40'(1 << 27);

  logic [39:0] phase_up, phase_down, step, theta_down_next;
  logic [39:0] theta_up, theta_down;
  logic [11:0] phase_index;

  assign step = tripled << (4'd11 - trailing);

  always_ff @(posedge clock)
    if (reset || frame_end) begin
      phase_up   <= '0;
      phase_down <= DOWN_START;
    end else if (consume) begin
      phase_up   <= phase_up + step;
      phase_down <= phase_down + shifted;
    end

  // phase_down + shifted at odd positions, phase_down otherwise
  tw_range_chain #(
    .WIDTH     (40),
    .PROPAGATE (8'h6A),
    .GENERATE  (4'hA)
  ) theta_chain (
    .a        (phase_down),
    .b        (shifted),
    .c        ({40{position[0]}}),
    .carry_in (1'b0),
    .sum      (theta_down_next)
  );

  always_ff @(posedge clock)
    if (phase_advance) begin
      theta_up    <= phase_up;
      theta_down  <= theta_down_next;
      phase_index <= 12'((theta_up - theta_down) >> 28);
    end

  // ------------------------------------------------------------------------
  // Quarter-wave sine table, sine and cosine ports
  // ------------------------------------------------------------------------
  // The sine reads are registered twice before the negation, because the
  // block clock-to-output delay is half the period.
  logic [17:0] sine_table [1024];
  initial $readmemh(SINE, sine_table);

  logic [11:0] cosine_index;
  logic [9:0]  sine_address, cosine_address;
  logic [17:0] sine_raw, cosine_raw, sine_late, cosine_late;
  logic        sine_negate, cosine_negate, sine_negate_late, cosine_negate_late;
  logic [35:0] rotation;

  // Negated as (x ^ mask) + 1 in one chain of two segments, with the mask
  // folded into the chain and the increment at the pin bit. The result goes
  // straight into the multiplier operand registers.
  tw_range_chain #(
    .WIDTH     (18),
    .SEGMENTS  (2),
    .PROPAGATE (8'h5A),
    .GENERATE  (4'h0),
    .CARRY_PIN (1'b1)
  ) negate_chain (
    .a        ({cosine_late, sine_late}),
    .b        ('0),
    .c        ({{18{cosine_negate_late}}, {18{sine_negate_late}}}),
    .carry_in ({cosine_negate_late, sine_negate_late}),
    .sum      (rotation)
  );

  assign cosine_index   = phase_index + 12'd1024;
  assign sine_address   = phase_index[10] ? ~phase_index[9:0] : phase_index[9:0];
  assign cosine_address = cosine_index[10] ? ~cosine_index[9:0] : cosine_index[9:0];

  always_ff @(posedge clock)
    if (sine_advance) begin
      sine_raw      <= sine_table[sine_address];
      cosine_raw    <= sine_table[cosine_address];
      sine_negate   <= phase_index[11];
      cosine_negate <= cosine_index[11];

      sine_late          <= sine_raw;
      cosine_late        <= cosine_raw;
      sine_negate_late   <= sine_negate;
      cosine_negate_late <= cosine_negate;
    end

  // ------------------------------------------------------------------------
  // Replica memory, held in bit-reversed bin order
  // ------------------------------------------------------------------------
  // Written only while no frame is in flight, so reads never collide. The
  // read goes straight to the multiplier operand registers, with only
  // routing after the block clock-to-output delay.
  (* no_rw_check *) logic [31:0] replica [4096];
  logic [31:0] replica_read;
  logic [11:0] replica_slot;
  logic [35:0] sample_early;

  always_comb
    for (int bit_index = 0; bit_index < 12; bit_index++)
      replica_slot[bit_index] = replica_address[11 - bit_index];

  always_ff @(posedge clock)
    if (replica_write) replica[replica_slot] <= replica_data;

  always_ff @(posedge clock)
    if (replica_advance) begin
      replica_read <= replica[position];
      sample_early <= in_data;
    end

  // ------------------------------------------------------------------------
  // Replica and rotation products
  // ------------------------------------------------------------------------
  // The replica product is registered only in the operand registers of the
  // rotation multipliers.
  logic [35:0] matched, rotated;

  tw_range_cmul #(
    .SHIFT       (15),
    .FACTOR_BITS (16)
  ) replica_product (
    .clock   (clock),
    .advance (replica_product_advance),
    .sample  (sample_early),
    .factor  (replica_read),
    .product (matched)
  );

  tw_range_cmul #(
    .SHIFT       (17),
    .FACTOR_BITS (18)
  ) walk_product (
    .clock   (clock),
    .advance (walk_product_advance),
    .sample  (matched),
    .factor  (rotation),
    .product (rotated)
  );

  always_ff @(posedge clock)
    if (output_advance) out_data <= rotated;

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clock)
    if (reset)        valid_pipe <= '0;
    else if (output_advance) valid_pipe <= LATENCY'({valid_pipe, in_valid});

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
