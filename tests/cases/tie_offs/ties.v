// ============================================================================
// ties.v : constant inputs on carries, multipliers and LUT memory
// ============================================================================

module ties (
  input             clock,
  input      [8:0]  a, b,
  input      [15:0] x, y,
  input      [7:0]  data,
  input      [1:0]  write_address, read_address,
  input             write,
  output     [9:0]  offset,
  output     [8:0]  difference,
  output     [31:0] signed_product,
  output     [31:0] unsigned_product,
  output     [7:0]  read_data
);

  reg [7:0] store [0:3];

  assign offset           = {1'b0, a} + 10'd300;
  assign difference       = a - b;
  assign signed_product   = $signed(x) * $signed(y);
  assign unsigned_product = x * y;

  always @(posedge clock)
    if (write) store[write_address] <= data;

  assign read_data = store[read_address];

endmodule
