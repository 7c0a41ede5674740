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
  localparam int LATENCY    = (STEPS == 3) ? 6 : 1;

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
      // Multiply by 46341 as 5 (257 s) + 4096 (11 s), then round
      // ----------------------------------------------------------------------
      logic signed [18:0] sum      [2];
      logic signed [21:0] five     [2];
      logic signed [18:0] sum_late [2];
      logic signed [22:0] eleven   [2];
      logic signed [29:0] spread   [2];
      logic signed [35:0] product  [2];
      logic        [17:0] scaled   [2];
      logic        [35:0] sample_pipe [5];
      logic        [1:0]  code_pipe   [5];
      logic        [35:0] chosen;

      assign chosen = code_pipe[4][0] ? {scaled[0], scaled[1]} : sample_pipe[4];

      function automatic logic [17:0] round_limit(input logic signed [35:0] value);
        logic signed [20:0] shifted;
        shifted = 21'((value >>> 15) + 36'sd1) >>> 1;
        if (shifted > 21'sd131071)       return 18'h1FFFF;
        else if (shifted < -21'sd131072) return 18'h20000;
        else                             return shifted[17:0];
      endfunction

      always_ff @(posedge clock)
        if (advance) begin
          if (INVERSE) begin
            sum[0] <= 19'($signed(in_data[35:18])) - 19'($signed(in_data[17:0]));
            sum[1] <= 19'($signed(in_data[35:18])) + 19'($signed(in_data[17:0]));
          end else begin
            sum[0] <= 19'($signed(in_data[35:18])) + 19'($signed(in_data[17:0]));
            sum[1] <= 19'($signed(in_data[17:0])) - 19'($signed(in_data[35:18]));
          end

          // low bits that meet only zeros pass around each adder
          for (int part = 0; part < 2; part++) begin
            five[part]     <= {20'(sum[part]) + 20'($signed(sum[part][18:2])), sum[part][1:0]};
            sum_late[part] <= sum[part];
            eleven[part]   <= {22'(five[part]) + 22'($signed(sum_late[part][18:1])), sum_late[part][0]};
            spread[part]   <= {22'(five[part]) + 22'($signed(five[part][21:8])), five[part][7:0]};
            product[part]  <= {24'(eleven[part]) + 24'($signed(spread[part][29:12])), spread[part][11:0]};
            scaled[part]   <= round_limit(product[part]);
          end

          sample_pipe[0] <= in_data;
          code_pipe[0]   <= code;
          for (int step = 1; step < 5; step++) begin
            sample_pipe[step] <= sample_pipe[step-1];
            code_pipe[step]   <= code_pipe[step-1];
          end

          out_data <= code_pipe[4][1] ? quarter(chosen) : chosen;
        end

    end else begin : g_j

      always_ff @(posedge clock)
        if (advance) out_data <= (code != 2'd0) ? quarter(in_data) : in_data;

    end
  endgenerate

endmodule
