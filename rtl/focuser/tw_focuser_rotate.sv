// ============================================================================
// tw_focuser_rotate.sv : W8 and quarter-turn factors, two lanes
// ============================================================================

module tw_focuser_rotate
  import tw_focuser_pkg::*;
#(
  parameter int SPAN  = 5,
  parameter int STEPS = 3
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [1:0][35:0] in_data,

  output logic             out_valid,
  output logic [1:0][35:0] out_data
);

  localparam int LATENCY = (STEPS == 3) ? 5 : 1;

  // ---------------------------------------------------------------- position
  // Position i is 2 t + lane. The factor of a difference output is set by
  // the bits of i just below the butterfly bit i[SPAN].
  logic [SPAN-1:0]      time_index;
  logic [1:0][1:0]      code;
  logic [LATENCY-1:0]   valid_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      time_index <= '0;
      valid_pipe <= '0;
    end else begin
      if (in_valid) time_index <= time_index + 1'b1;
      valid_pipe <= LATENCY'({valid_pipe, in_valid});
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [SPAN:0] position;
    assign position = {time_index, 1'(lane)};

    if (STEPS == 3) begin : g_eighth
      assign code[lane] = position[SPAN] ? position[SPAN-1 -: 2] : 2'd0;
    end else begin : g_quarter
      assign code[lane] = {position[SPAN] & position[SPAN-1], 1'b0};
    end

    if (STEPS == 3 && (SPAN > 2 || lane == 1)) begin : g_w8

      // ------------------------------------------------------------ multiply by 46341
      // 46341 s = 45 s 1024 + (s + 128) 256 + 5 s - 2^15, so the rounding
      // constant rides in the second term. The first two terms each take
      // two adds in one clock. A sample that is not turned by W8 skips the
      // product in the select after it, which also saturates.
      logic signed [18:0] base      [2];
      logic signed [18:0] base_2    [2];
      logic signed [18:0] base_3    [2];
      logic signed [21:0] five      [2];
      logic signed [25:0] forty_five[2];
      logic signed [28:0] low       [2];
      logic signed [35:0] product   [2];
      logic signed [35:0] product_next[2];
      logic               forced    [2];
      logic               chosen    [2];
      logic        [17:0] rounded   [2];
      logic        [1:0]  code_pipe [4];

      always_comb
        for (int part = 0; part < 2; part++) begin
          five[part]         = 22'(base[part]) + (22'(base[part]) <<< 2);
          product_next[part] = (36'(forty_five[part]) <<< 10) + 36'(low[part]);
        end

      always_ff @(posedge clk) begin
        base[0] <= code[lane][0] ? 19'($signed(in_data[lane][35:18])) + 19'($signed(in_data[lane][17:0]))
                                 : 19'($signed(in_data[lane][35:18]));
        base[1] <= code[lane][0] ? 19'($signed(in_data[lane][17:0])) - 19'($signed(in_data[lane][35:18]))
                                 : 19'($signed(in_data[lane][17:0]));

        // |46341 s| < 2^34, so the product fits 35 bits and bits 34:16 are
        // the unsaturated result.
        for (int part = 0; part < 2; part++) begin
          forty_five[part] <= 26'(five[part]) + (26'(five[part]) <<< 3);
          low[part]        <= ((29'(base[part]) + 29'sd128) <<< 8) + 29'(five[part]);
          base_2[part]     <= base[part];

          product[part]    <= product_next[part];
          forced[part]     <= code_pipe[1][0] && overflows(product_next[part][34:33]);
          chosen[part]     <= code_pipe[1][0] && !falls_below(product_next[part][34:33]);
          base_3[part]     <= base_2[part];

          rounded[part]    <= pick(product[part][34:16], base_3[part][17:0], forced[part], chosen[part]);
        end

        code_pipe[0] <= code[lane];
        for (int step = 1; step < 4; step++) code_pipe[step] <= code_pipe[step-1];

        out_data[lane] <= code_pipe[3][1] ? times_minus_j({rounded[0], rounded[1]})
                                          : {rounded[0], rounded[1]};
      end

    end else if (LATENCY == 1) begin : g_direct

      always_ff @(posedge clk)
        out_data[lane] <= code[lane][1] ? times_minus_j(in_data[lane]) : in_data[lane];

    end else begin : g_delay

      // ------------------------------------------------------------ quarter turn only
      logic [35:0] sample_pipe [LATENCY-1];
      logic [1:0]  code_pipe   [LATENCY-1];

      always_ff @(posedge clk) begin
        sample_pipe[0] <= in_data[lane];
        code_pipe[0]   <= code[lane];
        for (int step = 1; step < LATENCY - 1; step++) begin
          sample_pipe[step] <= sample_pipe[step-1];
          code_pipe[step]   <= code_pipe[step-1];
        end
        out_data[lane] <= code_pipe[LATENCY-2][1] ? times_minus_j(sample_pipe[LATENCY-2])
                                                  : sample_pipe[LATENCY-2];
      end

    end
  end

endmodule
