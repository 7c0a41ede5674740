// ============================================================================
// tw_control_envelope.sv : grid envelope check, one subswath at a time
// ============================================================================

module tw_control_envelope (
  input  logic             clock,
  input  logic             reset,

  input  logic             start,
  input  logic [15:0]      prf,
  input  logic [31:0]      cycle,
  input  logic [31:0]      pitch,
  input  logic [3:0][8:0]  echoes,
  input  logic [3:0][31:0] window_low,
  input  logic [3:0][31:0] window_high,

  output logic             done,
  output logic [10:0]      reasons
);

  localparam logic [23:0] MOSAIC_SHARE = 24'd11_000_000;
  localparam int          WIDE         = 66;

  typedef enum logic [3:0] {
    IDLE, LOAD, WIDTH, LIMITS, PREPARE, DEMAND, SPAN, SUPPLY, COMPARE, NEXT
  } state_t;

  state_t          state;
  logic [1:0]      index;
  logic [WIDE-1:0] multiplicand, product, demand;
  logic [23:0]     multiplier;

  // ---------------------------------------------------------------- operands of one subswath, registered
  logic [8:0]         length;
  logic [31:0]        low, high;
  logic signed [32:0] width;
  logic signed [49:0] span;
  logic [34:0]        partial;
  logic [37:0]        slots;

  // The inputs hold still while a check runs, so 42 P settles before use
  always_ff @(posedge clock) slots <= {1'b0, pitch, 5'b0} + {3'b0, pitch, 3'b0} + {5'b0, pitch, 1'b0};

  // ---------------------------------------------------------------- shift-and-add step
  logic [WIDE-1:0] sum;
  assign sum = product + (multiplier[0] ? multiplicand : '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: if (start) begin
          index   <= 2'd0;
          reasons <= '0;
          if (pitch == '0 || prf == '0 || cycle == '0) begin
            reasons[10] <= 1'b1;
            done        <= 1'b1;
          end else begin
            state <= LOAD;
          end
        end

        LOAD: begin
          length <= echoes[index];
          low    <= window_low[index];
          high   <= window_high[index];
          state  <= WIDTH;
        end

        WIDTH: begin
          width <= $signed({high[31], high}) - $signed({low[31], low});
          state <= LIMITS;
        end

        // Limits that need no product
        LIMITS: begin
          span    <= 50'(width) + $signed({2'b00, cycle, 16'h0000});
          partial <= 35'(width) + 35'(pitch);
          state   <= PREPARE;
          if (length < 9'd64 || length > 9'd256) begin
            reasons[8] <= 1'b1;
            state      <= NEXT;
          end else if (width < 0) begin
            reasons[9] <= 1'b1;
            state      <= NEXT;
          end
        end

        PREPARE: begin
          if (span >= $signed({12'b0, slots})) reasons[4 + index] <= 1'b1;
          multiplicand <= WIDE'(partial) + WIDE'({length, 18'b0});
          multiplier   <= 24'({prf, 1'b0} + {1'b0, prf});
          product      <= '0;
          state        <= DEMAND;
        end

        // 6,144 PRF (W + P + 4 N 2^16)
        DEMAND: begin
          product      <= sum;
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          if (multiplier[23:1] == '0) begin
            demand       <= sum << 11;
            multiplicand <= WIDE'(pitch);
            multiplier   <= 24'(length);
            product      <= '0;
            state        <= SPAN;
          end
        end

        // N P, then times the mosaic share
        SPAN: begin
          product      <= sum;
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          if (multiplier[23:1] == '0) begin
            multiplicand <= sum;
            multiplier   <= MOSAIC_SHARE;
            product      <= '0;
            state        <= SUPPLY;
          end
        end

        SUPPLY: begin
          product      <= sum;
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          if (multiplier[23:1] == '0) state <= COMPARE;
        end

        COMPARE: begin
          if (demand > product) reasons[{2'b00, index}] <= 1'b1;
          state <= NEXT;
        end

        default: begin
          index <= index + 2'd1;
          state <= LOAD;
          if (index == 2'd3) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
