// ============================================================================
// boundary_pair.sv : two units, one with a RAM read leaving through logic
// ============================================================================

module boundary_source (
  input  logic       clock,
  input  logic [5:0] address,
  input  logic [7:0] write_data,
  input  logic       write_enable,
  output logic [7:0] raw_read,
  output logic       read_zero,
  output logic [7:0] held
);

  logic [7:0] memory [256];
  logic [7:0] read_word;

  always_ff @(posedge clock) begin
    if (write_enable) memory[{2'b00, address}] <= write_data;
    read_word <= memory[{2'b00, address}];
    held      <= write_data;
  end

  assign raw_read  = read_word;
  assign read_zero = read_word == 8'd0;

endmodule

module boundary_sink (
  input  logic       clock,
  input  logic       zero,
  input  logic [7:0] word,
  input  logic [7:0] plain,
  output logic [7:0] total,
  output logic [7:0] copy
);

  always_ff @(posedge clock) begin
    if (zero) total <= total + word;
    copy <= plain;
  end

endmodule

module boundary_pair (
  input  logic       clock,
  input  logic [5:0] address,
  input  logic [7:0] write_data,
  input  logic       write_enable,
  output logic [7:0] total,
  output logic [7:0] copy
);

  logic [7:0] raw_read, held;
  logic       read_zero;

  boundary_source source (.clock, .address, .write_data, .write_enable, .raw_read, .read_zero, .held);
  boundary_sink   sink   (.clock, .zero(read_zero), .word(raw_read), .plain(held), .total, .copy);

endmodule
