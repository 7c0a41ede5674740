// ============================================================================
// tw_range_rotate.sv : W8 and quarter-turn factors of a radix-2^3 group
// ============================================================================

module tw_range_rotate #(
  parameter int DEPTH   = 1024,
  parameter int STEPS   = 3,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [35:0] in_data,

  output logic        out_valid,
  output logic [35:0] out_data
);

  localparam int COUNT_BITS = $clog2(2 * DEPTH);
  localparam int LATENCY    = (STEPS == 3) ? 4 : 1;

  // ------------------------------------------------------------------------
  // Exact quarter turn, -j forward and +j inverse
  // ------------------------------------------------------------------------
  function automatic logic [17:0] negate(input logic [17:0] value);
    if (value == 18'h20000) return 18'h1FFFF;
    else                    return -value;
  endfunction

  function automatic logic [35:0] quarter(input logic [35:0] value);
    if (INVERSE) return {negate(value[17:0]), value[35:18]};
    else         return {value[17:0], negate(value[35:18])};
  endfunction

  // ------------------------------------------------------------------------
  // Factor of each sample
  // ------------------------------------------------------------------------
  // code counts eighths of a turn: 0 none, 1 W8, 2 quarter, 3 W8 and quarter
  logic [COUNT_BITS-1:0] position;
  logic [1:0]            code;

  always_ff @(posedge clock)
    if (reset)                    position <= '0;
    else if (advance && in_valid) position <= position + 1'b1;

  generate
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

  assign out_valid = valid_pipe[LATENCY-1];

  generate
    if (STEPS == 3) begin : g_w8

      // ----------------------------------------------------------------------
      // Multiply by 46341 and round
      // ----------------------------------------------------------------------
      // 46341 s = 257 (5 s) + 2^12 (16 s - 5 s). The rounding half sits in a
      // zero bit of 16 s (low = 11 s + 8), so no rounding adder is needed.
      logic signed [18:0] sum     [2];
      logic signed [21:0] five    [2];
      logic signed [21:0] spread  [2];
      logic signed [17:0] high    [2];
      logic signed [22:0] low     [2];
      logic signed [22:0] total   [2];
      logic        [35:0] sample_pipe [2];
      logic        [1:0]  code_pipe   [3];
      logic        [35:0] chosen;

      function automatic logic [17:0] limit(input logic [18:0] value);
        if (value[18:17] == 2'b01)      return 18'h1FFFF;
        else if (value[18:17] == 2'b10) return 18'h20000;
        else                            return value[17:0];
      endfunction

      always_comb
        for (int part = 0; part < 2; part++) begin
          five[part]   = 22'(sum[part]) + 22'($signed({sum[part], 2'b00}));
          spread[part] = five[part] + 22'($signed(five[part][21:8]));
          total[part]  = 23'(high[part]) + low[part];
        end

      always_ff @(posedge clock)
        if (advance) begin
          if (INVERSE) begin
            sum[0] <= 19'($signed(in_data[35:18])) - 19'($signed(in_data[17:0]));
            sum[1] <= 19'($signed(in_data[35:18])) + 19'($signed(in_data[17:0]));
          end else begin
            sum[0] <= 19'($signed(in_data[35:18])) + 19'($signed(in_data[17:0]));
            sum[1] <= 19'($signed(in_data[17:0])) - 19'($signed(in_data[35:18]));
          end

          for (int part = 0; part < 2; part++) begin
            high[part] <= spread[part][21:4];
            low[part]  <= {sum[part], 4'b1000} - 23'(five[part]);
          end

          sample_pipe[0] <= in_data;
          sample_pipe[1] <= sample_pipe[0];
          code_pipe[0]   <= code;
          code_pipe[1]   <= code_pipe[0];
          code_pipe[2]   <= code_pipe[1];

          chosen   <= code_pipe[1][0] ? {limit(total[0][22:4]), limit(total[1][22:4])} : sample_pipe[1];
          out_data <= code_pipe[2][1] ? quarter(chosen) : chosen;
        end

    end else begin : g_j

      always_ff @(posedge clock)
        if (advance) out_data <= (code != 2'd0) ? quarter(in_data) : in_data;

    end
  endgenerate

endmodule
