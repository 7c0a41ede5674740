// ============================================================================
// tw_eth_packet_ram.sv : byte-wide packet buffer, one clock per port
// ============================================================================

module tw_eth_packet_ram #(
  parameter int ADDRESS_BITS    = 12,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic                    write_clock,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [7:0]              write_data,

  input  logic                    read_clock,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [7:0]              read_data
);

  logic [7:0] bytes [1 << ADDRESS_BITS];

  always_ff @(posedge write_clock)
    if (write_enable) bytes[write_address] <= write_data;

  logic [7:0] array_data;

  always_ff @(posedge read_clock)
    array_data <= bytes[read_address];

  // The block RAM's own clock-to-output is over half a 165 MHz period, so
  // the transmit side takes a second register and one more clock of latency.
  if (OUTPUT_REGISTER) begin : output_stage
    always_ff @(posedge read_clock) read_data <= array_data;
  end else begin : direct
    assign read_data = array_data;
  end

endmodule
