// ============================================================================
// tw_control_divider.sv : serial unsigned divider, one bit a clock
// ============================================================================

module tw_control_divider #(
  parameter int DIVIDEND = 52,
  parameter int DIVISOR  = 32
) (
  input  logic                clock,
  input  logic                reset,
  input  logic                start,
  input  logic [DIVIDEND-1:0] dividend,
  input  logic [DIVISOR-1:0]  divisor,
  output logic                done,
  output logic [DIVIDEND-1:0] quotient,
  output logic [DIVISOR-1:0]  remainder
);

  localparam int COUNT = $clog2(DIVIDEND + 1);

  logic [COUNT-1:0] remaining;
  logic [DIVISOR:0] partial;
  logic [DIVISOR:0] trial;

  assign partial = {remainder, quotient[DIVIDEND-1]};
  assign trial   = partial - {1'b0, divisor};

  always_ff @(posedge clock) begin
    if (reset) begin
      remaining <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        quotient  <= dividend;
        remainder <= '0;
        remaining <= COUNT'(DIVIDEND);
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
        quotient  <= {quotient[DIVIDEND-2:0], !trial[DIVISOR]};
        remainder <= trial[DIVISOR] ? partial[DIVISOR-1:0] : trial[DIVISOR-1:0];
        done      <= remaining == COUNT'(1);
      end
    end
  end

endmodule
