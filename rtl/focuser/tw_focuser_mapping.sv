// ============================================================================
// tw_focuser_mapping.sv : grid frequency of the first line and line step
// ============================================================================

module tw_focuser_mapping (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [47:0] rate,
  input  logic [47:0] line_time,
  input  logic [31:0] pitch,
  input  logic [47:0] centroid,
  output logic        busy,

  output logic        done,
  output logic [47:0] first_frequency,
  output logic [47:0] line_step
);

  // ---------------------------------------------------------------- radix-4 multiply, low 64 bits
  // Both products are -2 c times a 48-bit factor. Only bits 63:0 reach the
  // results, so the factor is taken unsigned and a negative line time is
  // corrected by subtracting the multiplicand at bit 48.
  typedef enum logic [2:0] {IDLE, PREPARE, STEP, PITCH_DONE, TIME_CORRECT, TIME_DONE} state_t;

  state_t      state;
  logic [63:0] multiplicand, triple, accumulator, addend;
  logic [47:0] factor, held_time, held_centroid;
  logic [4:0]  step;
  logic        second;

  assign busy = state != IDLE;

  always_comb begin
    case (factor[47:46])
      2'd0:    addend = '0;
      2'd1:    addend = multiplicand;
      2'd2:    addend = {multiplicand[62:0], 1'b0};
      default: addend = triple;
    endcase
  end

  function automatic logic [47:0] rounded(input logic [63:15] product);
    return product[63:16] + 48'(product[15]);
  endfunction

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (start) begin
          multiplicand  <= -{{15{rate[47]}}, rate, 1'b0};
          factor        <= {16'd0, pitch};
          held_time     <= line_time;
          held_centroid <= centroid;
          second        <= 1'b0;
          state         <= PREPARE;
        end
        PREPARE: begin
          triple      <= multiplicand + {multiplicand[62:0], 1'b0};
          accumulator <= '0;
          step        <= '0;
          state       <= STEP;
        end
        STEP: begin
          accumulator <= {accumulator[61:0], 2'b00} + addend;
          factor      <= {factor[45:0], 2'b00};
          step        <= step + 5'd1;
          if (step == 5'd23) state <= second ? TIME_CORRECT : PITCH_DONE;
        end
        PITCH_DONE: begin
          line_step   <= rounded(accumulator[63:15]);
          factor      <= held_time;
          accumulator <= '0;
          step        <= '0;
          second      <= 1'b1;
          state       <= STEP;
        end
        TIME_CORRECT: begin
          if (held_time[47]) accumulator <= accumulator - {multiplicand[15:0], 48'd0};
          state <= TIME_DONE;
        end
        default: begin
          first_frequency <= rounded(accumulator[63:15]) - held_centroid;
          done            <= 1'b1;
          state           <= IDLE;
        end
      endcase
    end
  end

endmodule
