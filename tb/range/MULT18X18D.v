// ============================================================================
// MULT18X18D.v : simulation model of the ECP5 18x18 multiplier
// ============================================================================

// Only the modes used by tw_range_cmul are modelled: operand and output
// registers on CLK0, CE0 and RST0, or none, with signed or unsigned
// operands. Any other setting stops the simulation.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter GSR              = "ENABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // ------------------------------------------------------------------------
  // Supported settings
  // ------------------------------------------------------------------------
  initial begin
    if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
        (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
        (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0") ||
        REG_PIPELINE_CLK != "NONE" ||
        REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_OUTPUT_CE != "CE0" ||
        REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_OUTPUT_RST != "RST0" ||
        RESETMODE != "SYNC")
      $fatal(1, "MULT18X18D: setting not modelled");
  end

  // ------------------------------------------------------------------------
  // Operand registers, product, output register
  // ------------------------------------------------------------------------
  reg  [17:0] a_held = 18'd0, b_held = 18'd0;
  reg  [35:0] p_held = 36'd0;
  wire [17:0] a_used = (REG_INPUTA_CLK == "CLK0") ? a_held : a;
  wire [17:0] b_used = (REG_INPUTB_CLK == "CLK0") ? b_held : b;
  wire [35:0] p_now;
  wire [35:0] p;

  assign p_now = $signed({SIGNEDA & a_used[17], a_used}) * $signed({SIGNEDB & b_used[17], b_used});
  assign p     = (REG_OUTPUT_CLK == "CLK0") ? p_held : p_now;

  always @(posedge CLK0) begin
    if (RST0) begin
      a_held <= 18'd0;
      b_held <= 18'd0;
      p_held <= 36'd0;
    end else if (CE0) begin
      a_held <= a;
      b_held <= b;
      p_held <= p_now;
    end
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

endmodule
