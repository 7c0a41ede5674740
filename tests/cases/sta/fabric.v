// ============================================================================
// fabric.v : the basic design for a run without global buffers
// ============================================================================

// Placed and routed with --no-promote-globals on seed 1, every clock runs in
// the fabric and nextpnr 0.11.1 prints hold violations at the block RAM
// inputs, which the hold test needs. Another tool version may place it
// without any, and that test then fails.
module sta_fabric (
  input  wire        reference_clock,
  input  wire [7:0]  data_in,
  output wire [7:0]  fast_out,
  output wire [3:0]  slow_out
);

  // ---------------------------------------------------------------- PLL, 100 and 50 MHz
  wire fast_clock, slow_clock;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (6),
    .CLKOP_CPHASE  (5),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (12),
    .CLKOS_CPHASE  (11),
    .CLKOS_FPHASE  (0)
  ) pll (
    .CLKI (reference_clock), .CLKFB (fast_clock), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (fast_clock), .CLKOS (slow_clock)
  );

  // ---------------------------------------------------------------- input registers and counter
  reg [7:0]  sample;
  reg [23:0] count;

  always @(posedge fast_clock) begin
    sample <= data_in;
    count  <= count + {16'd0, sample};
  end

  // ---------------------------------------------------------------- block RAM
  reg [15:0] memory [0:1023];
  reg [15:0] word;

  always @(posedge fast_clock) begin
    if (sample[0])
      memory[count[9:0]] <= count[23:8];
    word <= memory[count[19:10]];
  end

  // ---------------------------------------------------------------- multiplier, operand and product registers
  wire [35:0] product;

  MULT18X18D #(
    .REG_INPUTA_CLK ("CLK0"), .REG_INPUTA_CE ("CE0"), .REG_INPUTA_RST ("RST0"),
    .REG_INPUTB_CLK ("CLK0"), .REG_INPUTB_CE ("CE0"), .REG_INPUTB_RST ("RST0"),
    .REG_OUTPUT_CLK ("CLK0"), .REG_OUTPUT_CE ("CE0"), .REG_OUTPUT_RST ("RST0"),
    .GSR ("DISABLED"), .RESETMODE ("SYNC")
  ) multiplier (
    .A17 (word[15]), .A16 (word[15]), .A15 (word[15]), .A14 (word[14]), .A13 (word[13]), .A12 (word[12]),
    .A11 (word[11]), .A10 (word[10]), .A9 (word[9]), .A8 (word[8]), .A7 (word[7]), .A6 (word[6]),
    .A5 (word[5]), .A4 (word[4]), .A3 (word[3]), .A2 (word[2]), .A1 (word[1]), .A0 (word[0]),
    .B17 (count[17]), .B16 (count[16]), .B15 (count[15]), .B14 (count[14]), .B13 (count[13]), .B12 (count[12]),
    .B11 (count[11]), .B10 (count[10]), .B9 (count[9]), .B8 (count[8]), .B7 (count[7]), .B6 (count[6]),
    .B5 (count[5]), .B4 (count[4]), .B3 (count[3]), .B2 (count[2]), .B1 (count[1]), .B0 (count[0]),
    .SIGNEDA (1'b1), .SIGNEDB (1'b0), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (fast_clock), .CLK1 (1'b0), .CLK2 (1'b0), .CLK3 (1'b0),
    .CE0 (1'b1), .CE1 (1'b0), .CE2 (1'b0), .CE3 (1'b0),
    .RST0 (1'b0), .RST1 (1'b0), .RST2 (1'b0), .RST3 (1'b0),
    .P35 (product[35]), .P34 (product[34]), .P33 (product[33]), .P32 (product[32]),
    .P31 (product[31]), .P30 (product[30]), .P29 (product[29]), .P28 (product[28]),
    .P27 (product[27]), .P26 (product[26]), .P25 (product[25]), .P24 (product[24]),
    .P23 (product[23]), .P22 (product[22]), .P21 (product[21]), .P20 (product[20]),
    .P19 (product[19]), .P18 (product[18]), .P17 (product[17]), .P16 (product[16]),
    .P15 (product[15]), .P14 (product[14]), .P13 (product[13]), .P12 (product[12]),
    .P11 (product[11]), .P10 (product[10]), .P9 (product[9]), .P8 (product[8]),
    .P7 (product[7]), .P6 (product[6]), .P5 (product[5]), .P4 (product[4]),
    .P3 (product[3]), .P2 (product[2]), .P1 (product[1]), .P0 (product[0])
  );

  // ---------------------------------------------------------------- accumulator after the product
  reg [35:0] total;

  always @(posedge fast_clock)
    total <= total + product;

  assign fast_out = total[35:28] ^ total[7:0];

  // ---------------------------------------------------------------- slow side, synchronizer and plain crossing
  reg [1:0] flag_sync;
  reg [3:0] slow_count;

  always @(posedge slow_clock) begin
    flag_sync  <= {flag_sync[0], total[35]};
    slow_count <= slow_count + {3'd0, flag_sync[1]} + count[3:0];
  end

  assign slow_out = slow_count;

endmodule
