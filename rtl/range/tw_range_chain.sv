// ============================================================================
// tw_range_chain.sv : carry chain with a select folded into it
// ============================================================================

module tw_range_chain #(
  parameter int         WIDTH     = 18,
  parameter int         SEGMENTS  = 1,
  // propagate over {c, b, a} and generate over {b, a}, per bit
  parameter logic [7:0] PROPAGATE = 8'h66,
  parameter logic [3:0] GENERATE  = 4'hA,
  parameter bit         CARRY     = 1'b0,
  parameter bit         CARRY_PIN = 1'b0,
  // segments after the first may take other tables and carry
  parameter logic [7:0] PROPAGATE_UPPER = PROPAGATE,
  parameter logic [3:0] GENERATE_UPPER  = GENERATE,
  parameter bit         CARRY_UPPER     = CARRY
) (
  input  logic [SEGMENTS*WIDTH-1:0] a,
  input  logic [SEGMENTS*WIDTH-1:0] b,
  input  logic [SEGMENTS*WIDTH-1:0] c,
  // used only with CARRY_PIN, in place of CARRY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SEGMENTS-1:0]       carry_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SEGMENTS*WIDTH-1:0] sum
);

  // Each bit is sum = p ^ carry and carry out = p ? carry : g, as in one half
  // of a CCU2C. Every segment after the first, and the first with CARRY_PIN,
  // starts with a bit that only sets the carry. One chain of two segments
  // saves the two cells that the packer adds at the ends of every chain.
  localparam int FIRST = WIDTH + (CARRY_PIN ? 1 : 0);
  localparam int BITS  = FIRST + (SEGMENTS - 1) * (WIDTH + 1);
  localparam int CELLS = (BITS + 1) / 2;

  localparam logic [15:0] BODY         = {PROPAGATE, 4'h0, GENERATE};
  localparam logic [15:0] BODY_UPPER   = {PROPAGATE_UPPER, 4'h0, GENERATE_UPPER};
  localparam logic [15:0] SOURCE       = CARRY_PIN ? 16'h00AA : CARRY ? 16'h000F : 16'h0000;
  localparam logic [15:0] SOURCE_UPPER = CARRY_PIN ? 16'h00AA : CARRY_UPPER ? 16'h000F : 16'h0000;

  // first data bit of a segment, after its carry bit if it has one
  function automatic int start_of(input int segment);
    return (segment == 0) ? (CARRY_PIN ? 1 : 0) : FIRST + (segment - 1) * (WIDTH + 1) + 1;
  endfunction

  function automatic logic [15:0] init_of(input int bit_index);
    if (CARRY_PIN && bit_index == 0) return SOURCE;
    if (bit_index < FIRST) return BODY;
    for (int segment = 1; segment < SEGMENTS; segment++)
      if (bit_index == start_of(segment) - 1) return SOURCE_UPPER;
    return BODY_UPPER;
  endfunction

  logic [2*CELLS-1:0] chain_a, chain_b, chain_c;
  // the pad bit of an odd-length chain is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CELLS-1:0] chain_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    chain_a = '0;
    chain_b = '0;
    chain_c = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int base;
      base = start_of(segment);
      if (segment > 0 || CARRY_PIN) chain_a[base-1] = carry_in[segment];
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        chain_a[base+bit_index] = a[segment*WIDTH+bit_index];
        chain_b[base+bit_index] = b[segment*WIDTH+bit_index];
        chain_c[base+bit_index] = c[segment*WIDTH+bit_index];
      end
    end
  end

  always_comb
    for (int segment = 0; segment < SEGMENTS; segment++)
      sum[segment*WIDTH +: WIDTH] = chain_sum[start_of(segment) +: WIDTH];

`ifdef SYNTHESIS
  logic [CELLS:0] carry;
  assign carry[0] = CARRY;

  genvar index;
  generate
    for (index = 0; index < CELLS; index++) begin : g_cell
      CCU2C #(
        .INIT0     (init_of(2 * index)),
        .INIT1     (init_of(2 * index + 1)),
        .INJECT1_0 ("NO"),
        .INJECT1_1 ("NO")
      ) adder (
        .CIN  (carry[index]),
        .A0   (chain_a[2*index]),   .B0 (chain_b[2*index]),   .C0 (chain_c[2*index]),   .D0 (1'b1),
        .A1   (chain_a[2*index+1]), .B1 (chain_b[2*index+1]), .C1 (chain_c[2*index+1]), .D1 (1'b1),
        .S0   (chain_sum[2*index]),
        .S1   (chain_sum[2*index+1]),
        .COUT (carry[index+1])
      );
    end
  endgenerate
`else
  always_comb begin
    logic        carry, propagate;
    logic [15:0] init;
    carry = CARRY;
    for (int bit_index = 0; bit_index < 2 * CELLS; bit_index++) begin
      init                 = init_of(bit_index);
      propagate            = init[{1'b1, chain_c[bit_index], chain_b[bit_index], chain_a[bit_index]}];
      chain_sum[bit_index] = propagate ^ carry;
      carry                = propagate ? carry : init[{2'b00, chain_b[bit_index], chain_a[bit_index]}];
    end
  end
`endif

endmodule

// ============================================================================
// Synthesis stub of the carry cell
// ============================================================================
// cells_bb.v lacks CCU2C, so read_slang is given this black box and
// synth_ecp5 replaces it with its own cell. Verilator takes the model in
// tb/range instead.
`ifdef SYNTHESIS
`ifndef VERILATOR
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
endmodule
`endif
`endif
