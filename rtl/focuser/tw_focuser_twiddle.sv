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

  // ---------------------------------------------------------------- first quadrant of W_256
  // W_256^(m + 64) is W_256^m times -j exactly in the table, so only entries
  // 0 to 63 are held. Verilator refuses an image longer than its array, so
  // it loads the whole image and copies.
  logic [35:0] quarter [64];
`ifdef VERILATOR
  logic [35:0] image [256];
  initial begin
    $readmemh(TABLE, image);
    for (int entry = 0; entry < 64; entry++) quarter[entry] = image[entry];
  end
`else
  initial $readmemh(TABLE, quarter, 0, 63);
`endif

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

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
    logic [7:0]  exponent_0;
    logic [35:0] sample_0, entry_1, factor_2;
    logic [1:0]  quadrant_1;
    logic [35:0] sample_1, sample_2;
    logic [17:0] cosine, sine;

    assign cosine = entry_1[35:18];
    assign sine   = entry_1[17:0];

    always_ff @(posedge clk) begin
      exponent_0 <= exponent;
      sample_0   <= in_data[lane];

      entry_1    <= quarter[exponent_0[5:0]];
      quadrant_1 <= exponent_0[7:6];
      sample_1   <= sample_0;

      case (quadrant_1)
        2'd0:    factor_2 <= {cosine, sine};
        2'd1:    factor_2 <= {sine, 18'(-cosine)};
        2'd2:    factor_2 <= {18'(-cosine), 18'(-sine)};
        default: factor_2 <= {18'(-sine), cosine};
      endcase
      sample_2 <= sample_1;
    end

    // -------------------------------------------------------------- product, cmul(x, W, 16, 18)
    logic signed [35:0] real_real, imag_imag, real_imag, imag_real;
    logic signed [36:0] real_sum, imag_sum;

    always_ff @(posedge clk) begin
      real_real <= $signed(sample_2[35:18]) * $signed(factor_2[35:18]);
      imag_imag <= $signed(sample_2[17:0])  * $signed(factor_2[17:0]);
      real_imag <= $signed(sample_2[35:18]) * $signed(factor_2[17:0]);
      imag_real <= $signed(sample_2[17:0])  * $signed(factor_2[35:18]);

      real_sum  <= 37'(real_real) - 37'(imag_imag);
      imag_sum  <= 37'(real_imag) + 37'(imag_real);

      out_data[lane] <= {round_limit(48'(real_sum), 16), round_limit(48'(imag_sum), 16)};
    end

  end

endmodule
