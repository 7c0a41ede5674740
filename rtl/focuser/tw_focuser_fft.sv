// ============================================================================
// tw_focuser_fft.sv : 64/128/256-point transform at two samples per clock
// ============================================================================

module tw_focuser_fft #(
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

  // ---------------------------------------------------------------- size selection
  // The size changes only while the transform is empty, so its decoded
  // flags are registered. Pipeline stages 2, 4, 6 and 8 are the scaled ones
  // for every size.
  logic size_256, size_128, size_64;

  always_ff @(posedge clk) begin
    size_256 <= log2_fft == 4'd8;
    size_128 <= log2_fft == 4'd7;
    size_64  <= log2_fft != 4'd8 && log2_fft != 4'd7;
  end

  // ---------------------------------------------------------------- front group, 2 stages (256) or 1 (128)
  logic             first_valid, turn_valid, second_in_valid, second_valid, front_valid;
  logic [1:0][35:0] first_data, turn_data, second_in_data, second_data, front_data;

  tw_focuser_stage #(.DEPTH(64), .SCALED(1'b0)) first (
    .clk, .reset,
    .in_valid(in_valid && size_256), .in_data,
    .out_valid(first_valid), .out_data(first_data)
  );

  tw_focuser_rotate #(.SPAN(7), .STEPS(2)) first_turn (
    .clk, .reset,
    .in_valid(first_valid), .in_data(first_data),
    .out_valid(turn_valid), .out_data(turn_data)
  );

  assign second_in_valid = size_256 ? turn_valid : in_valid && size_128;
  assign second_in_data  = size_256 ? turn_data  : in_data;

  tw_focuser_stage #(.DEPTH(32), .SCALED(1'b1)) second (
    .clk, .reset,
    .in_valid(second_in_valid), .in_data(second_in_data),
    .out_valid(second_valid), .out_data(second_data)
  );

  tw_focuser_twiddle #(.FRONT(1'b1), .TABLE(TABLE)) front_twiddle (
    .clk, .reset, .log2_fft,
    .in_valid(second_valid), .in_data(second_data),
    .out_valid(front_valid), .out_data(front_data)
  );

  // ---------------------------------------------------------------- middle group of 64 points
  logic             middle_in_valid;
  logic [1:0][35:0] middle_in_data;
  logic [2:0]            middle_valid;
  logic [1:0]            middle_turn_valid;
  logic [2:0][1:0][35:0] middle_data;
  logic [1:0][1:0][35:0] middle_turn_data;
  logic             middle_out_valid;
  logic [1:0][35:0] middle_out_data;

  assign middle_in_valid = size_64 ? in_valid : front_valid;
  assign middle_in_data  = size_64 ? in_data  : front_data;

  tw_focuser_stage #(.DEPTH(16), .SCALED(1'b0)) third (
    .clk, .reset,
    .in_valid(middle_in_valid), .in_data(middle_in_data),
    .out_valid(middle_valid[0]), .out_data(middle_data[0])
  );

  tw_focuser_rotate #(.SPAN(5), .STEPS(3)) third_turn (
    .clk, .reset,
    .in_valid(middle_valid[0]), .in_data(middle_data[0]),
    .out_valid(middle_turn_valid[0]), .out_data(middle_turn_data[0])
  );

  tw_focuser_stage #(.DEPTH(8), .SCALED(1'b1)) fourth (
    .clk, .reset,
    .in_valid(middle_turn_valid[0]), .in_data(middle_turn_data[0]),
    .out_valid(middle_valid[1]), .out_data(middle_data[1])
  );

  tw_focuser_rotate #(.SPAN(4), .STEPS(2)) fourth_turn (
    .clk, .reset,
    .in_valid(middle_valid[1]), .in_data(middle_data[1]),
    .out_valid(middle_turn_valid[1]), .out_data(middle_turn_data[1])
  );

  tw_focuser_stage #(.DEPTH(4), .SCALED(1'b0)) fifth (
    .clk, .reset,
    .in_valid(middle_turn_valid[1]), .in_data(middle_turn_data[1]),
    .out_valid(middle_valid[2]), .out_data(middle_data[2])
  );

  tw_focuser_twiddle #(.FRONT(1'b0), .TABLE(TABLE)) middle_twiddle (
    .clk, .reset, .log2_fft,
    .in_valid(middle_valid[2]), .in_data(middle_data[2]),
    .out_valid(middle_out_valid), .out_data(middle_out_data)
  );

  // ---------------------------------------------------------------- last group of 8 points
  logic [1:0]            last_valid, last_turn_valid;
  logic [1:0][1:0][35:0] last_data, last_turn_data;

  tw_focuser_stage #(.DEPTH(2), .SCALED(1'b1)) sixth (
    .clk, .reset,
    .in_valid(middle_out_valid), .in_data(middle_out_data),
    .out_valid(last_valid[0]), .out_data(last_data[0])
  );

  tw_focuser_rotate #(.SPAN(2), .STEPS(3)) sixth_turn (
    .clk, .reset,
    .in_valid(last_valid[0]), .in_data(last_data[0]),
    .out_valid(last_turn_valid[0]), .out_data(last_turn_data[0])
  );

  tw_focuser_stage #(.DEPTH(1), .SCALED(1'b0)) seventh (
    .clk, .reset,
    .in_valid(last_turn_valid[0]), .in_data(last_turn_data[0]),
    .out_valid(last_valid[1]), .out_data(last_data[1])
  );

  tw_focuser_rotate #(.SPAN(1), .STEPS(2)) seventh_turn (
    .clk, .reset,
    .in_valid(last_valid[1]), .in_data(last_data[1]),
    .out_valid(last_turn_valid[1]), .out_data(last_turn_data[1])
  );

  tw_focuser_stage #(.DEPTH(0), .SCALED(1'b1)) eighth (
    .clk, .reset,
    .in_valid(last_turn_valid[1]), .in_data(last_turn_data[1]),
    .out_valid, .out_data
  );

endmodule
