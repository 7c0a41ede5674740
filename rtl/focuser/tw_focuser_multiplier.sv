// ============================================================================
// tw_focuser_multiplier.sv : signed 18x18 product inside MULT18X18D
// ============================================================================

module tw_focuser_multiplier (
  input  logic        clk,
  input  logic [17:0] left,
  input  logic [17:0] right,
  output logic [35:0] product
);

  // The operand and output registers are those of the block. Callers give
  // unregistered operands and take the product two clocks later. The
  // focuser pipelines have no enable, so CE0 is tied high.
`ifdef SYNTHESIS
  MULT18X18D #(
    .REG_INPUTA_CLK ("CLK0"),
    .REG_INPUTA_CE  ("CE0"),
    .REG_INPUTA_RST ("RST0"),
    .REG_INPUTB_CLK ("CLK0"),
    .REG_INPUTB_CE  ("CE0"),
    .REG_INPUTB_RST ("RST0"),
    .REG_OUTPUT_CLK ("CLK0"),
    .REG_OUTPUT_CE  ("CE0"),
    .REG_OUTPUT_RST ("RST0"),
    .GSR            ("DISABLED"),
    .RESETMODE      ("SYNC")
  ) multiplier (
    .A17 (left[17]),  .A16 (left[16]),  .A15 (left[15]),  .A14 (left[14]),  .A13 (left[13]),  .A12 (left[12]),
    .A11 (left[11]),  .A10 (left[10]),  .A9  (left[9]),   .A8  (left[8]),   .A7  (left[7]),   .A6  (left[6]),
    .A5  (left[5]),   .A4  (left[4]),   .A3  (left[3]),   .A2  (left[2]),   .A1  (left[1]),   .A0  (left[0]),
    .B17 (right[17]), .B16 (right[16]), .B15 (right[15]), .B14 (right[14]), .B13 (right[13]), .B12 (right[12]),
    .B11 (right[11]), .B10 (right[10]), .B9  (right[9]),  .B8  (right[8]),  .B7  (right[7]),  .B6  (right[6]),
    .B5  (right[5]),  .B4  (right[4]),  .B3  (right[3]),  .B2  (right[2]),  .B1  (right[1]),  .B0  (right[0]),
    .C17 (1'b0), .C16 (1'b0), .C15 (1'b0), .C14 (1'b0), .C13 (1'b0), .C12 (1'b0),
    .C11 (1'b0), .C10 (1'b0), .C9  (1'b0), .C8  (1'b0), .C7  (1'b0), .C6  (1'b0),
    .C5  (1'b0), .C4  (1'b0), .C3  (1'b0), .C2  (1'b0), .C1  (1'b0), .C0  (1'b0),
    .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (clk),  .CLK1 (1'b0), .CLK2 (1'b0), .CLK3 (1'b0),
    .CE0  (1'b1), .CE1  (1'b0), .CE2  (1'b0), .CE3  (1'b0),
    .RST0 (1'b0), .RST1 (1'b0), .RST2 (1'b0), .RST3 (1'b0),
    .P35 (product[35]), .P34 (product[34]), .P33 (product[33]), .P32 (product[32]),
    .P31 (product[31]), .P30 (product[30]), .P29 (product[29]), .P28 (product[28]),
    .P27 (product[27]), .P26 (product[26]), .P25 (product[25]), .P24 (product[24]),
    .P23 (product[23]), .P22 (product[22]), .P21 (product[21]), .P20 (product[20]),
    .P19 (product[19]), .P18 (product[18]), .P17 (product[17]), .P16 (product[16]),
    .P15 (product[15]), .P14 (product[14]), .P13 (product[13]), .P12 (product[12]),
    .P11 (product[11]), .P10 (product[10]), .P9  (product[9]),  .P8  (product[8]),
    .P7  (product[7]),  .P6  (product[6]),  .P5  (product[5]),  .P4  (product[4]),
    .P3  (product[3]),  .P2  (product[2]),  .P1  (product[1]),  .P0  (product[0])
  );
`else
  logic signed [17:0] left_held, right_held;

  always_ff @(posedge clk) begin
    left_held  <= left;
    right_held <= right;
    product    <= 36'(left_held * right_held);
  end
`endif

endmodule
