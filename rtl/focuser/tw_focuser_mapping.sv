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

  // ---------------------------------------------------------------- shift-and-add multiply, low 64 bits
  // Both products are -2 c times an unsigned factor, pitch over 32 steps and
  // line time over 48. Only bits 63:0 reach the results, so a negative line
  // time is corrected by subtracting the multiplicand at bit 48.
  typedef enum logic [2:0] {IDLE, STEP, PITCH_DONE, TIME_CORRECT, TIME_DONE} state_t;

  state_t      state;
  logic [63:0] multiplicand, accumulator;
  logic [47:0] factor, held_time, held_centroid;
  logic [5:0]  step, last_step;
  logic        second;

  assign busy = state != IDLE;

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
          factor        <= {pitch, 16'd0};
          held_time     <= line_time;
          held_centroid <= centroid;
          accumulator   <= '0;
          step          <= '0;
          last_step     <= 6'd31;
          second        <= 1'b0;
          state         <= STEP;
        end
        STEP: begin
          accumulator <= {accumulator[62:0], 1'b0} + (factor[47] ? multiplicand : 64'd0);
          factor      <= {factor[46:0], 1'b0};
          step        <= step + 6'd1;
          if (step == last_step) state <= second ? TIME_CORRECT : PITCH_DONE;
        end
        PITCH_DONE: begin
          line_step   <= rounded(accumulator[63:15]);
          factor      <= held_time;
          accumulator <= '0;
          step        <= '0;
          last_step   <= 6'd47;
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
