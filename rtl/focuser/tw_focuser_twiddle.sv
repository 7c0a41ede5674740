// ============================================================================
// tw_focuser_twiddle.sv : general twiddle between groups, two lanes
// ============================================================================

module tw_focuser_twiddle
  import tw_focuser_pkg::*;
#(
  parameter bit    FRONT = 1'b1,
  parameter string TABLE = "rtl/tables/twiddle_256.hex"
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       log2_fft,

  input  logic             in_valid,
  input  logic [1:0][35:0] in_data,

  output logic             out_valid,
  output logic [1:0][35:0] out_data
);

  localparam int LATENCY = 6;

  // ---------------------------------------------------------------- position
  // The size changes only while the transform is empty, so its decodes are
  // registered to keep the shared log2_fft off the exponent path.
  logic [6:0]         time_index, frame_mask;
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk)
    frame_mask <= (log2_fft == 4'd8) ? 7'h7F : (log2_fft == 4'd7) ? 7'h3F : 7'h1F;

  always_ff @(posedge clk) begin
    if (reset) begin
      time_index <= '0;
      valid_pipe <= '0;
    end else begin
      if (in_valid) time_index <= (time_index + 7'd1) & frame_mask;
      valid_pipe <= LATENCY'({valid_pipe, in_valid});
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // -------------------------------------------------------------- W_256 table, one block RAM a lane
    // The whole table is held, so no quadrant is folded and no factor is
    // negated.
    logic [35:0] factors [256];
    initial $readmemh(TABLE, factors);

    // -------------------------------------------------------------- exponent m of W_256
    logic [7:0] exponent;

    if (FRONT) begin : g_front
      // a = i mod 64 and c = bitrev(i >> 6) over 2 bits (256 points) or 1 bit (128)
      logic [7:0] position;
      logic [1:0] column;
      logic       size_256;
      always_ff @(posedge clk) size_256 <= log2_fft == 4'd8;
      assign position = {time_index, 1'(lane)};
      assign column   = size_256 ? {position[6], position[7]} : {1'b0, position[6]};
      logic [7:0] product;
      assign product  = (column[0] ? 8'(position[5:0]) : 8'd0) + (column[1] ? {1'b0, position[5:0], 1'b0} : 8'd0);
      assign exponent = size_256 ? product : {product[6:0], 1'b0};
    end else begin : g_middle
      // a = i mod 8 and c = bitrev(i[5:3]), W_64^(a c) = W_256^(4 a c)
      logic [5:0] position;
      logic [2:0] column;
      assign position = {time_index[4:0], 1'(lane)};
      assign column   = {position[3], position[4], position[5]};
      logic [5:0] product;
      assign product  = (column[0] ? 6'(position[2:0]) : 6'd0) + (column[1] ? 6'({position[2:0], 1'b0}) : 6'd0)
                        + (column[2] ? 6'({position[2:0], 2'b00}) : 6'd0);
      assign exponent = {product, 2'b00};
    end

    // -------------------------------------------------------------- factor
    // The block RAM word goes straight into the operand register of the
    // multiplier blocks, which takes its slow clock-to-out off the product.
    logic [7:0]  exponent_0;
    logic [35:0] sample_0, entry_1, sample_1, rounded;

    always_ff @(posedge clk) begin
      exponent_0 <= exponent;
      sample_0   <= in_data[lane];

      entry_1    <= factors[exponent_0];
      sample_1   <= sample_0;
    end

    // -------------------------------------------------------------- product, cmul(x, W, 16, 18)
    tw_focuser_cmul #(.SHIFT(16), .CONJUGATE(1'b0)) twiddle_product (
      .clk     (clk),
      .sample  (sample_1),
      .factor  (entry_1),
      .product (rounded)
    );

    always_ff @(posedge clk)
      out_data[lane] <= rounded;

  end

endmodule
