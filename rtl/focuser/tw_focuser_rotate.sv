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

  localparam int LATENCY = (STEPS == 3) ? 8 : 1;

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
      // 46341 = 256 (4 (9 (5 s)) + s) + 5 s. Low bits that meet only zeros
      // pass around each adder.
      logic signed [18:0] sum       [2];
      logic signed [18:0] sum_2     [2];
      logic signed [18:0] sum_3     [2];
      logic signed [21:0] five      [2];
      logic signed [21:0] five_3    [2];
      logic signed [21:0] five_4    [2];
      logic signed [24:0] nine_five [2];
      logic signed [26:0] h         [2];
      logic signed [34:0] product   [2];
      logic        [17:0] rounded   [2];
      logic        [35:0] sample_pipe [6];
      logic        [1:0]  code_pipe   [7];
      logic        [35:0] chosen;

      always_ff @(posedge clk) begin
        sum[0] <= 19'($signed(in_data[lane][35:18])) + 19'($signed(in_data[lane][17:0]));
        sum[1] <= 19'($signed(in_data[lane][17:0])) - 19'($signed(in_data[lane][35:18]));

        for (int part = 0; part < 2; part++) begin
          five[part]      <= {20'(sum[part]) + 20'(sum[part] >>> 2), sum[part][1:0]};
          sum_2[part]     <= sum[part];
          nine_five[part] <= {22'(five[part]) + 22'(five[part] >>> 3), five[part][2:0]};
          five_3[part]    <= five[part];
          sum_3[part]     <= sum_2[part];
          h[part]         <= {25'(nine_five[part]) + 25'(sum_3[part] >>> 2), sum_3[part][1:0]};
          five_4[part]    <= five_3[part];
          product[part]   <= {27'(h[part]) + 27'(five_4[part] >>> 8), five_4[part][7:0]};
          rounded[part]   <= round_limit(48'(product[part]), 16);
        end

        sample_pipe[0] <= in_data[lane];
        code_pipe[0]   <= code[lane];
        for (int step = 1; step < 6; step++) sample_pipe[step] <= sample_pipe[step-1];
        for (int step = 1; step < 7; step++) code_pipe[step] <= code_pipe[step-1];

        chosen         <= code_pipe[5][0] ? {rounded[0], rounded[1]} : sample_pipe[5];
        out_data[lane] <= code_pipe[6][1] ? times_minus_j(chosen) : chosen;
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
