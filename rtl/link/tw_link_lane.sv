// ============================================================================
// tw_link_lane.sv : one lane of input delay and 1:4 gearing
// ============================================================================

module tw_link_lane (
  input  logic       pad,
  input  logic       edge_clock,
  input  logic       link_clock,
  input  logic       gearing_reset,
  input  logic       delay_load_n,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic [3:0] lane_bits
);

  logic delayed;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) input_delay (
    .A         (pad),
    .LOADN     (delay_load_n),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed),
    /* verilator lint_off PINCONNECTEMPTY */
    .CFLAG     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // bit 3 is the first bit in time
  IDDRX2F gearing (
    .D       (delayed),
    .SCLK    (link_clock),
    .ECLK    (edge_clock),
    .RST     (gearing_reset),
    .ALIGNWD (1'b0),
    .Q0      (lane_bits[3]),
    .Q1      (lane_bits[2]),
    .Q2      (lane_bits[1]),
    .Q3      (lane_bits[0])
  );

endmodule
