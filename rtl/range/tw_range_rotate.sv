// ============================================================================
// tw_range_rotate.sv : W8 and quarter-turn factors of a radix-2^3 group
// ============================================================================

module tw_range_rotate #(
  parameter int DEPTH   = 1024,
  parameter int STEPS   = 3,
  parameter bit INVERSE = 1'b0,
  // low position bits taken from in_index, the rest counted here
  parameter int FOLLOW  = 0,
  // 0 when no input reaches -2^17 and no W8 product leaves 18 bits
  parameter bit SATURATES = 1'b1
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

  output logic        out_valid,
  output logic [35:0] out_data,
  output logic [11:0] out_index
);

  localparam int COUNT_BITS = $clog2(2 * DEPTH);
  localparam int LATENCY    = (STEPS == 3) ? 4 : 1;

  // ------------------------------------------------------------------------
  // Factor of each sample
  // ------------------------------------------------------------------------
  // code counts eighths of a turn: 0 none, 1 W8, 2 quarter, 3 W8 and quarter
  logic [COUNT_BITS-1:0] position;
  // bit 0 stays low in a quarter-turn unit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            code;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [COUNT_BITS-1:0] index_pipe [LATENCY];

  generate
    if (FOLLOW == 0) begin : g_count
      always_ff @(posedge clock)
        if (reset)                    position <= '0;
        else if (advance && in_valid) position <= position + 1'b1;
    end else if (FOLLOW == COUNT_BITS) begin : g_follow
      assign position = in_index[COUNT_BITS-1:0];
    end else begin : g_extend
      // the upper bits step when the followed bits wrap
      logic [COUNT_BITS-FOLLOW-1:0] upper;

      always_ff @(posedge clock)
        if (reset)                                         upper <= '0;
        else if (advance && in_valid && &in_index[FOLLOW-1:0]) upper <= upper + 1'b1;

      assign position = {upper, in_index[FOLLOW-1:0]};
    end

    if (STEPS == 3) begin : g_eighth
      assign code = position[COUNT_BITS-1] ? position[COUNT_BITS-2 -: 2] : 2'd0;
    end else begin : g_quarter
      assign code = {position[COUNT_BITS-1] & position[COUNT_BITS-2], 1'b0};
    end
  endgenerate

  logic [LATENCY-1:0] valid_pipe;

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

  // ------------------------------------------------------------------------
  // Exact quarter turn, -j forward and +j inverse
  // ------------------------------------------------------------------------
  // The negated part is ~x + 1 in a chain that also selects the unturned
  // part. The increment is dropped for x = -2^17, which leaves 2^17 - 1.
  logic        turn, turn_valid;
  logic [35:0] turn_in, turned;
  logic [17:0] source, partner, negated, moved;

  assign source  = INVERSE ? turn_in[17:0]  : turn_in[35:18];
  assign partner = INVERSE ? turn_in[35:18] : turn_in[17:0];
  assign moved   = turn ? partner : source;

  tw_range_chain #(
    .WIDTH     (18),
    .PROPAGATE (8'h5C),
    .GENERATE  (4'h0),
    .CARRY_PIN (1'b1)
  ) negate_chain (
    .a        (source),
    .b        (partner),
    .c        ({18{turn}}),
    .carry_in (turn && !(SATURATES && source == 18'h20000)),
    .sum      (negated)
  );

  assign turned = INVERSE ? {negated, moved} : {moved, negated};

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && advance && !SATURATES && turn_valid && turn && source == 18'h20000)
      $fatal(1, "tw_range_rotate: -2^17 reaches a quarter turn without limit");
`endif

  generate
    if (STEPS == 3) begin : g_w8

      // ----------------------------------------------------------------------
      // Multiply by 46341 and round
      // ----------------------------------------------------------------------
      // With five = 5 w and high = floor(257 five / 2^12), the rounded
      // product is w + floor((high - five + 8) / 16), because
      // 46341 w = 257 (5 w) + 2^12 (16 w - 5 w). A sample without W8 enters
      // as w = x with weight 0, so high and five are 0 and x leaves
      // unchanged. I and Q share each chain as two segments.
      logic [37:0] sum_new, sum, sum_late, weight, total;
      logic [39:0] five_high;
      logic [43:0] five, high, five_late;
      // bits below 2^4 only carry
      /* verilator lint_off UNUSEDSIGNAL */
      logic [43:0] spread, margin;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [1:0]  code_pipe [3];
      logic [35:0] chosen;

      function automatic logic [17:0] limit(input logic [18:0] value);
        if (!SATURATES)                 return value[17:0];
        else if (value[18:17] == 2'b01) return 18'h1FFFF;
        else if (value[18:17] == 2'b10) return 18'h20000;
        else                            return value[17:0];
      endfunction

      // x_I + x_Q and its counterpart, or x alone without W8. The
      // difference takes its carry in at the pin bit of its segment.
      tw_range_chain #(
        .WIDTH           (19),
        .SEGMENTS        (2),
        .PROPAGATE       (INVERSE ? 8'h6A : 8'h9A),
        .GENERATE        (4'hA),
        .CARRY_PIN       (1'b1),
        .PROPAGATE_UPPER (INVERSE ? 8'h9A : 8'h6A)
      ) sum_chain (
        .a        ({in_data[35], in_data[35:18], in_data[17], in_data[17:0]}),
        .b        ({in_data[17], in_data[17:0], in_data[35], in_data[35:18]}),
        .c        ({38{code[0]}}),
        .carry_in (INVERSE ? {code[0], 1'b0} : {1'b0, code[0]}),
        .sum      (sum_new)
      );

      // five = 4 (w + floor(w / 4)) + w[1:0]
      tw_range_chain #(
        .WIDTH     (20),
        .SEGMENTS  (2),
        .PROPAGATE (8'h66),
        .GENERATE  (4'hA)
      ) five_chain (
        .a        ({weight[37], weight[37:19], weight[18], weight[18:0]}),
        .b        ({{3{weight[37]}}, weight[37:21], {3{weight[18]}}, weight[18:2]}),
        .c        ('0),
        .carry_in ('0),
        .sum      (five_high)
      );

      assign five = {five_high[39:20], weight[20:19], five_high[19:0], weight[1:0]};

      // five + floor(five / 256), of which bits 21 to 4 are high
      tw_range_chain #(
        .WIDTH     (22),
        .SEGMENTS  (2),
        .PROPAGATE (8'h66),
        .GENERATE  (4'hA)
      ) spread_chain (
        .a        (five),
        .b        ({{8{five[43]}}, five[43:30], {8{five[21]}}, five[21:8]}),
        .c        ('0),
        .carry_in ('0),
        .sum      (spread)
      );

      tw_range_chain #(
        .WIDTH     (22),
        .SEGMENTS  (2),
        .PROPAGATE (8'h99),
        .GENERATE  (4'hA),
        .CARRY     (1'b1)
      ) margin_chain (
        .a        (high),
        .b        (five_late),
        .c        ('0),
        .carry_in ('0),
        .sum      (margin)
      );

      // w + floor(margin / 16) + margin[3]
      tw_range_chain #(
        .WIDTH     (19),
        .SEGMENTS  (2),
        .PROPAGATE (8'h66),
        .GENERATE  (4'hA),
        .CARRY_PIN (1'b1)
      ) total_chain (
        .a        (sum_late),
        .b        ({margin[43], margin[43:26], margin[21], margin[21:4]}),
        .c        ('0),
        .carry_in ({margin[25], margin[3]}),
        .sum      (total)
      );

      always_ff @(posedge clock)
        if (advance) begin
          sum       <= sum_new;
          weight    <= code[0] ? sum_new : '0;
          sum_late  <= sum;
          five_late <= five;
          high      <= {{4{spread[43]}}, spread[43:26], {4{spread[21]}}, spread[21:4]};

          code_pipe[0] <= code;
          code_pipe[1] <= code_pipe[0];
          code_pipe[2] <= code_pipe[1];

          chosen   <= {limit(total[37:19]), limit(total[18:0])};
          out_data <= turned;
        end

`ifndef SYNTHESIS
      always_ff @(posedge clock)
        if (!reset && advance && !SATURATES && valid_pipe[1] &&
            (total[37] != total[36] || total[18] != total[17]))
          $fatal(1, "tw_range_rotate: a W8 product without limit leaves 18 bits");
`endif

      assign turn       = code_pipe[2][1];
      assign turn_valid = valid_pipe[2];
      assign turn_in    = chosen;

    end else begin : g_j

      assign turn       = code[1];
      assign turn_valid = in_valid;
      assign turn_in    = in_data;

      always_ff @(posedge clock)
        if (advance) out_data <= turned;

    end
  endgenerate

endmodule
