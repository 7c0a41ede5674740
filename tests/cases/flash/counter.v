// ============================================================================
// counter.v : small design for the flash image target
// ============================================================================

module counter (
  input  wire clock,
  output reg  led
);

  reg [23:0] count = 24'd0;

  always @(posedge clock) begin
    count <= count + 24'd1;
    led   <= count[23];
  end

endmodule
