// ============================================================================
// io.v : pin clock, edge clock and divider, I/O registers and DDR cells
// ============================================================================

module sta_io (
  input  wire       receive_clock,
  input  wire [1:0] receive_data,
  input  wire       forwarded_clock,
  input  wire       lane,
  output wire [1:0] transmit_data,
  output wire       transmit_clock,
  inout  wire       bus
);

  // ---------------------------------------------------------------- pin clock, DDR input and output
  wire [1:0] rise, fall;
  reg  [3:0] held;
  reg  [3:0] parity;

  IDDRX1F input_cell_0 (.D (receive_data[0]), .SCLK (receive_clock), .RST (1'b0), .Q0 (rise[0]), .Q1 (fall[0]));
  IDDRX1F input_cell_1 (.D (receive_data[1]), .SCLK (receive_clock), .RST (1'b0), .Q0 (rise[1]), .Q1 (fall[1]));

  always @(posedge receive_clock) begin
    held   <= {rise, fall};
    parity <= parity ^ held ^ {3'd0, falling};
  end

  // ---------------------------------------------------------------- half-cycle paths through a falling-edge register
  reg falling;

  always @(negedge receive_clock)
    falling <= ^held;

  ODDRX1F output_cell_0 (.D0 (parity[0]), .D1 (parity[1]), .SCLK (receive_clock), .RST (1'b0), .Q (transmit_data[0]));
  ODDRX1F output_cell_1 (.D0 (parity[2]), .D1 (parity[3]), .SCLK (receive_clock), .RST (1'b0), .Q (transmit_data[1]));
  ODDRX1F clock_cell    (.D0 (1'b1), .D1 (1'b0), .SCLK (receive_clock), .RST (1'b0), .Q (transmit_clock));

  // ---------------------------------------------------------------- edge clock, divider, 1:4 gearing
  wire edge_clock, link_clock;
  wire [3:0] lane_bits;
  reg  [3:0] lane_word;
  reg  [7:0] lane_count;

  ECLKSYNCB edge_sync (.ECLKI (forwarded_clock), .STOP (1'b0), .ECLKO (edge_clock));
  CLKDIVF #(.DIV ("2.0")) divider (.CLKI (edge_clock), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (link_clock));
  IDDRX2F gearing (.D (lane), .SCLK (link_clock), .ECLK (edge_clock), .RST (1'b0), .ALIGNWD (1'b0),
                   .Q0 (lane_bits[3]), .Q1 (lane_bits[2]), .Q2 (lane_bits[1]), .Q3 (lane_bits[0]));

  always @(posedge link_clock) begin
    lane_word  <= lane_bits;
    lane_count <= lane_count + lane_word;
  end

  // ---------------------------------------------------------------- registered tristate pin
  (* syn_useioff *) reg bus_out;
  (* syn_useioff *) reg bus_in;
  wire bus_enable_n, bus_read;

  always @(posedge link_clock) begin
    bus_out <= lane_count[7];
    bus_in  <= bus_read;
  end

  OFS1P3DX tristate_register (.D (lane_count[6]), .SP (1'b1), .SCLK (link_clock), .CD (1'b0), .Q (bus_enable_n));
  BB bus_buffer (.I (bus_out), .T (bus_enable_n), .O (bus_read), .B (bus));

endmodule
