// ============================================================================
// MULT18X18D.v : simulation model of the ECP5 18 x 18 multiplier
// ============================================================================

module MULT18X18D (
  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  SIGNEDP
);

  parameter REG_INPUTA_CLK   = "NONE";
  parameter REG_INPUTA_CE    = "CE0";
  parameter REG_INPUTA_RST   = "RST0";
  parameter REG_INPUTB_CLK   = "NONE";
  parameter REG_INPUTB_CE    = "CE0";
  parameter REG_INPUTB_RST   = "RST0";
  parameter REG_INPUTC_CLK   = "NONE";
  parameter REG_INPUTC_CE    = "CE0";
  parameter REG_INPUTC_RST   = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE  = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK   = "NONE";
  parameter REG_OUTPUT_CE    = "CE0";
  parameter REG_OUTPUT_RST   = "RST0";
  parameter CLK0_DIV         = "ENABLED";
  parameter CLK1_DIV         = "ENABLED";
  parameter CLK2_DIV         = "ENABLED";
  parameter CLK3_DIV         = "ENABLED";
  parameter HIGHSPEED_CLK    = "NONE";
  parameter GSR              = "ENABLED";
  parameter CAS_MATCH_REG    = "FALSE";
  parameter SOURCEB_MODE     = "B_SHIFT";
  parameter MULT_BYPASS      = "DISABLED";
  parameter RESETMODE        = "SYNC";

  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0;
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0;
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0;
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB;
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0;
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0;
  output SIGNEDP;

  // ---------------------------------------------------------------- port buses
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [3:0]  clocks  = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0]  enables = {CE3, CE2, CE1, CE0};
  wire [3:0]  resets  = {RST3, RST2, RST1, RST0};

  // The cascade inputs (SOURCEA, SOURCEB) and the C port are not modelled,
  // because the design never chains multipliers.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] c_unused = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire        source_unused = SOURCEA | SOURCEB;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic integer select(input [8*5-1:0] name);
    case (name)
      "CLK1", "CE1", "RST1": select = 1;
      "CLK2", "CE2", "RST2": select = 2;
      "CLK3", "CE3", "RST3": select = 3;
      default:               select = 0;
    endcase
  endfunction

  localparam integer A_CLOCK = select(REG_INPUTA_CLK),   A_ENABLE = select(REG_INPUTA_CE),   A_RESET = select(REG_INPUTA_RST);
  localparam integer B_CLOCK = select(REG_INPUTB_CLK),   B_ENABLE = select(REG_INPUTB_CE),   B_RESET = select(REG_INPUTB_RST);
  localparam integer M_CLOCK = select(REG_PIPELINE_CLK), M_ENABLE = select(REG_PIPELINE_CE), M_RESET = select(REG_PIPELINE_RST);
  localparam integer P_CLOCK = select(REG_OUTPUT_CLK),   P_ENABLE = select(REG_OUTPUT_CE),   P_RESET = select(REG_OUTPUT_RST);
  localparam ASYNC = RESETMODE == "ASYNC";

  // The four-state run starts every register unknown
`ifdef TW_UNKNOWN_START
  localparam START = 1'bx;
`else
  localparam START = 1'b0;
`endif

  // ---------------------------------------------------------------- input registers
  // The sign controls are registered with their operand.
  reg [18:0] a_register = {19{START}};
  reg [18:0] b_register = {19{START}};

  generate
    if (ASYNC) begin : async_inputs
      always @(posedge clocks[A_CLOCK] or posedge resets[A_RESET])
        if (resets[A_RESET])        a_register <= 19'd0;
        else if (enables[A_ENABLE]) a_register <= {SIGNEDA, a};
      always @(posedge clocks[B_CLOCK] or posedge resets[B_RESET])
        if (resets[B_RESET])        b_register <= 19'd0;
        else if (enables[B_ENABLE]) b_register <= {SIGNEDB, b};
    end else begin : sync_inputs
      always @(posedge clocks[A_CLOCK])
        if (resets[A_RESET])        a_register <= 19'd0;
        else if (enables[A_ENABLE]) a_register <= {SIGNEDA, a};
      always @(posedge clocks[B_CLOCK])
        if (resets[B_RESET])        b_register <= 19'd0;
        else if (enables[B_ENABLE]) b_register <= {SIGNEDB, b};
    end
  endgenerate

  wire [18:0] a_operand = (REG_INPUTA_CLK == "NONE") ? {SIGNEDA, a} : a_register;
  wire [18:0] b_operand = (REG_INPUTB_CLK == "NONE") ? {SIGNEDB, b} : b_register;

  // ---------------------------------------------------------------- product
  wire signed [18:0] a_extended = {a_operand[18] & a_operand[17], a_operand[17:0]};
  wire signed [18:0] b_extended = {b_operand[18] & b_operand[17], b_operand[17:0]};
  wire signed [37:0] full_product = a_extended * b_extended;
  wire        [36:0] product = {a_operand[18] | b_operand[18], full_product[35:0]};

  // ---------------------------------------------------------------- pipeline and output registers
  reg [36:0] pipeline_register = {37{START}};
  reg [36:0] output_register   = {37{START}};
  wire [36:0] pipeline_value = (REG_PIPELINE_CLK == "NONE") ? product : pipeline_register;

  generate
    if (ASYNC) begin : async_outputs
      always @(posedge clocks[M_CLOCK] or posedge resets[M_RESET])
        if (resets[M_RESET])        pipeline_register <= 37'd0;
        else if (enables[M_ENABLE]) pipeline_register <= product;
      always @(posedge clocks[P_CLOCK] or posedge resets[P_RESET])
        if (resets[P_RESET])        output_register <= 37'd0;
        else if (enables[P_ENABLE]) output_register <= pipeline_value;
    end else begin : sync_outputs
      always @(posedge clocks[M_CLOCK])
        if (resets[M_RESET])        pipeline_register <= 37'd0;
        else if (enables[M_ENABLE]) pipeline_register <= product;
      always @(posedge clocks[P_CLOCK])
        if (resets[P_RESET])        output_register <= 37'd0;
        else if (enables[P_ENABLE]) output_register <= pipeline_value;
    end
  endgenerate

  wire [36:0] result = (REG_OUTPUT_CLK == "NONE") ? pipeline_value : output_register;

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;

endmodule
