// ============================================================================
// tw_range_cmul.sv : pipelined complex product with one rounding
// ============================================================================

module tw_range_cmul #(
  parameter int SHIFT       = 16,
  parameter int FACTOR_BITS = 18
) (
  input  logic                       clock,
  input  logic                       advance,
  input  logic [35:0]                sample,
  input  logic [2*FACTOR_BITS-1:0]   factor,
  output logic [35:0]                product
);

  // ------------------------------------------------------------------------
  // Four products, registered inside the multiplier blocks
  // ------------------------------------------------------------------------
  // Operand pairs: real real, imag imag, real imag, imag real. Both operand
  // registers and the product register are those of the MULT18X18D, so the
  // inputs arrive unregistered and the result leaves two clocks later.
  logic [17:0] left  [4];
  logic [17:0] right [4];
  logic [35:0] term  [4];

  assign left[0]  = sample[35:18];
  assign left[1]  = sample[17:0];
  assign left[2]  = sample[35:18];
  assign left[3]  = sample[17:0];
  assign right[0] = 18'($signed(factor[2*FACTOR_BITS-1:FACTOR_BITS]));
  assign right[1] = 18'($signed(factor[FACTOR_BITS-1:0]));
  assign right[2] = 18'($signed(factor[FACTOR_BITS-1:0]));
  assign right[3] = 18'($signed(factor[2*FACTOR_BITS-1:FACTOR_BITS]));

  genvar index;
  generate
    for (index = 0; index < 4; index++) begin : g_term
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
        .A17 (left[index][17]),  .A16 (left[index][16]),  .A15 (left[index][15]),
        .A14 (left[index][14]),  .A13 (left[index][13]),  .A12 (left[index][12]),
        .A11 (left[index][11]),  .A10 (left[index][10]),  .A9  (left[index][9]),
        .A8  (left[index][8]),   .A7  (left[index][7]),   .A6  (left[index][6]),
        .A5  (left[index][5]),   .A4  (left[index][4]),   .A3  (left[index][3]),
        .A2  (left[index][2]),   .A1  (left[index][1]),   .A0  (left[index][0]),
        .B17 (right[index][17]), .B16 (right[index][16]), .B15 (right[index][15]),
        .B14 (right[index][14]), .B13 (right[index][13]), .B12 (right[index][12]),
        .B11 (right[index][11]), .B10 (right[index][10]), .B9  (right[index][9]),
        .B8  (right[index][8]),  .B7  (right[index][7]),  .B6  (right[index][6]),
        .B5  (right[index][5]),  .B4  (right[index][4]),  .B3  (right[index][3]),
        .B2  (right[index][2]),  .B1  (right[index][1]),  .B0  (right[index][0]),
        .C17 (1'b0), .C16 (1'b0), .C15 (1'b0), .C14 (1'b0), .C13 (1'b0), .C12 (1'b0),
        .C11 (1'b0), .C10 (1'b0), .C9  (1'b0), .C8  (1'b0), .C7  (1'b0), .C6  (1'b0),
        .C5  (1'b0), .C4  (1'b0), .C3  (1'b0), .C2  (1'b0), .C1  (1'b0), .C0  (1'b0),
        .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
        .CLK0 (clock),   .CLK1 (1'b0), .CLK2 (1'b0), .CLK3 (1'b0),
        .CE0  (advance), .CE1  (1'b0), .CE2  (1'b0), .CE3  (1'b0),
        .RST0 (1'b0),    .RST1 (1'b0), .RST2 (1'b0), .RST3 (1'b0),
        .P35 (term[index][35]), .P34 (term[index][34]), .P33 (term[index][33]),
        .P32 (term[index][32]), .P31 (term[index][31]), .P30 (term[index][30]),
        .P29 (term[index][29]), .P28 (term[index][28]), .P27 (term[index][27]),
        .P26 (term[index][26]), .P25 (term[index][25]), .P24 (term[index][24]),
        .P23 (term[index][23]), .P22 (term[index][22]), .P21 (term[index][21]),
        .P20 (term[index][20]), .P19 (term[index][19]), .P18 (term[index][18]),
        .P17 (term[index][17]), .P16 (term[index][16]), .P15 (term[index][15]),
        .P14 (term[index][14]), .P13 (term[index][13]), .P12 (term[index][12]),
        .P11 (term[index][11]), .P10 (term[index][10]), .P9  (term[index][9]),
        .P8  (term[index][8]),  .P7  (term[index][7]),  .P6  (term[index][6]),
        .P5  (term[index][5]),  .P4  (term[index][4]),  .P3  (term[index][3]),
        .P2  (term[index][2]),  .P1  (term[index][1]),  .P0  (term[index][0])
      );
`else
      logic signed [17:0] left_held, right_held;

      always_ff @(posedge clock)
        if (advance) begin
          left_held   <= left[index];
          right_held  <= right[index];
          term[index] <= 36'(left_held * right_held);
        end
`endif
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Sums, then rounding on the way out
  // ------------------------------------------------------------------------
  // The rounded result is left unregistered. Each caller registers it, in
  // the next multiplier's operand register or in its own output register.
  logic signed [36:0] real_sum, imag_sum;

  always_ff @(posedge clock)
    if (advance) begin
      real_sum <= 37'($signed(term[0])) - 37'($signed(term[1]));
      imag_sum <= 37'($signed(term[2])) + 37'($signed(term[3]));
    end

  // Rounding adds bit SHIFT - 1 to the sum shifted down. The chain either
  // increments or puts out the saturated value. An increment of 2^17 - 1
  // is dropped, because 2^17 - 1 is also its saturated result.
  logic signed [36-SHIFT:0] high [2];
  logic [1:0]               sign, saturate, round_up;
  logic [35:0]              saturated;

  assign high[0] = imag_sum[36:SHIFT];
  assign high[1] = real_sum[36:SHIFT];

  always_comb
    for (int part = 0; part < 2; part++) begin
      sign[part]      = high[part][36-SHIFT];
      saturate[part]  = high[part][36-SHIFT:17] != '0 && high[part][36-SHIFT:17] != '1;
      saturated[18*part +: 18] = {sign[part], {17{!sign[part]}}};
    end

  assign round_up[0] = imag_sum[SHIFT-1] && !saturate[0] && high[0][17:0] != 18'h1FFFF;
  assign round_up[1] = real_sum[SHIFT-1] && !saturate[1] && high[1][17:0] != 18'h1FFFF;

  tw_range_chain #(
    .WIDTH     (18),
    .SEGMENTS  (2),
    .PROPAGATE (8'hCA),
    .GENERATE  (4'h0),
    .CARRY_PIN (1'b1)
  ) round_chain (
    .a        ({high[1][17:0], high[0][17:0]}),
    .b        (saturated),
    .c        ({{18{saturate[1]}}, {18{saturate[0]}}}),
    .carry_in (round_up),
    .sum      (product)
  );

endmodule
