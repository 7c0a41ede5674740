// ============================================================================
// tw_focuser_reorder.sv : centring and bit-reversal spectrum buffer
// ============================================================================

module tw_focuser_reorder (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       log2_fft,

  // ---------------------------------------------------------------- transform output
  input  logic             in_valid,
  input  logic [1:0][35:0] in_data,
  input  logic [1:0]       write_slot,
  output logic             frame_done,

  // ---------------------------------------------------------------- interpolator read, data one clock later
  input  logic [1:0]       read_slot,
  input  logic [6:0]       read_index,
  output logic [1:0][35:0] read_data
);

  // ---------------------------------------------------------------- output position
  // Output t of a lane is bin k = bitrev(2 t + lane): lane 0 holds the lower
  // half of the spectrum and lane 1 the upper half, both at bitrev(t).
  logic [6:0] transfer, frame_mask, reversed;
  logic       last;

  assign frame_mask = (log2_fft == 4'd8) ? 7'h7F : (log2_fft == 4'd7) ? 7'h3F : 7'h1F;
  assign last       = transfer == frame_mask;

  always_comb
    for (int bit_index = 0; bit_index < 7; bit_index++) reversed[bit_index] = transfer[6 - bit_index];

  always_ff @(posedge clk) begin
    if (reset) transfer <= '0;
    else if (in_valid) transfer <= (transfer + 7'd1) & frame_mask;
  end

  // ---------------------------------------------------------------- centring, (-1)^k
  logic             write_valid, odd;
  logic [8:0]       write_address;
  logic [1:0][35:0] write_data;

  always_ff @(posedge clk) begin
    write_valid   <= in_valid && !reset;
    write_data    <= in_data;
    write_address <= {write_slot, reversed >> (4'd8 - log2_fft)};
    odd           <= (log2_fft == 4'd8) ? transfer[6] : (log2_fft == 4'd7) ? transfer[5] : transfer[4];
    frame_done    <= in_valid && last && !reset;
  end

  // sat(-x, 18) is formed as a - x with a = -1 for x = -2^17 and 0 otherwise,
  // and an even bin as a + x. Yosys then builds one carry chain with the
  // sign applied at its inputs, where a negation and a select after it take
  // about twice the LUTs.
  function automatic logic [17:0] flipped(input logic [17:0] value, input logic negative);
    logic [17:0] offset;
    offset = {18{negative && value == 18'h20000}};
    return negative ? offset - value : offset + value;
  endfunction

  function automatic logic [35:0] centred(input logic [35:0] value, input logic negative);
    return {flipped(value[35:18], negative), flipped(value[17:0], negative)};
  endfunction

  // ---------------------------------------------------------------- banks
  // The slot being written is never the slot being read, so no bypass is
  // built for a read and write of one word.
  (* no_rw_check *) logic [35:0] lower [512];
  (* no_rw_check *) logic [35:0] upper [512];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      lower[write_address] <= centred(write_data[0], odd);
      upper[write_address] <= centred(write_data[1], odd);
    end
  end

  always_ff @(posedge clk) begin
    read_data[0] <= lower[{read_slot, read_index}];
    read_data[1] <= upper[{read_slot, read_index}];
  end

endmodule
