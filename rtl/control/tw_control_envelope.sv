// ============================================================================
// tw_control_envelope.sv : grid envelope check, one subswath at a time
// ============================================================================

module tw_control_envelope (
  input  logic             clock,
  input  logic             reset,

  input  logic             start,

  // ---------------------------------------------------------------- geometry words, two clocks after the address
  output logic [6:0]       read_address,
  input  logic [31:0]      read_data,

  output logic             done,
  output logic [10:0]      reasons
);

  localparam logic [23:0] MOSAIC_SHARE = 24'd11_000_000;
  localparam int          WIDE         = 66;

  typedef enum logic [3:0] {
    IDLE, SHARED, LOAD, WIDTH, LIMITS, PREPARE, SLOTS, SLOTS_CHECK, DEMAND, SPAN, SUPPLY,
    COMPARE, NEXT
  } state_t;

  state_t          state;
  logic [1:0]      index;
  logic [2:0]      fetch;
  logic [15:0]     prf;
  logic [31:0]     cycle, pitch;
  logic [WIDE-1:0] multiplicand, product, demand;
  logic [23:0]     multiplier;

  // ---------------------------------------------------------------- operands of one subswath, registered
  logic [8:0]         length;
  logic [47:0]        low, high;
  logic signed [48:0] width;
  logic signed [49:0] span;
  logic [34:0]        partial;

  // ---------------------------------------------------------------- word read for each fetch step
  always_comb begin
    case (fetch)
      3'd0:    read_address = 7'h40;
      3'd1:    read_address = 7'h41;
      default: read_address = 7'h45;
    endcase
    if (state == LOAD)
      case (fetch)
        3'd0:    read_address = {1'b0, index, 4'h0};
        3'd1:    read_address = {1'b0, index, 4'h9};
        3'd2:    read_address = {1'b0, index, 4'hA};
        3'd3:    read_address = {1'b0, index, 4'hB};
        default: read_address = {1'b0, index, 4'hC};
      endcase
  end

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
          fetch   <= '0;
          reasons <= '0;
          state   <= SHARED;
        end

        // PRF, cycle and pitch, then the zero test
        SHARED: begin
          fetch <= fetch + 3'd1;
          if (fetch == 3'd2) prf   <= read_data[15:0];
          if (fetch == 3'd3) cycle <= read_data;
          if (fetch == 3'd4) begin
            pitch <= read_data;
            fetch <= '0;
            state <= LOAD;
            if (read_data == '0 || prf == '0 || cycle == '0) begin
              reasons[10] <= 1'b1;
              done        <= 1'b1;
              state       <= IDLE;
            end
          end
        end

        LOAD: begin
          fetch <= fetch + 3'd1;
          if (fetch == 3'd2) length      <= read_data[8:0];
          if (fetch == 3'd3) low[31:0]   <= read_data;
          if (fetch == 3'd4) high[31:0]  <= read_data;
          if (fetch == 3'd5) low[47:32]  <= read_data[15:0];
          if (fetch == 3'd6) begin
            high[47:32] <= read_data[15:0];
            state       <= WIDTH;
          end
        end

        WIDTH: begin
          width <= $signed({high[47], high}) - $signed({low[47], low});
          state <= LIMITS;
        end

        // Limits that need no product. A window of 2^32 or more is refused,
        // so the products below take the width in 33 bits.
        LIMITS: begin
          span    <= 50'(width[32:0]) + $signed({2'b00, cycle, 16'h0000});
          partial <= 35'(width[32:0]) + 35'(pitch);
          state   <= PREPARE;
          if (length < 9'd64 || length > 9'd256) begin
            reasons[8] <= 1'b1;
            state      <= NEXT;
          end else if (width < 0 || width[48:32] != '0) begin
            reasons[9] <= 1'b1;
            state      <= NEXT;
          end
        end

        // 42 P on the multiplier, for the open-line limit
        PREPARE: begin
          multiplicand <= WIDE'(pitch);
          multiplier   <= 24'd42;
          product      <= '0;
          state        <= SLOTS;
        end

        SLOTS: begin
          product      <= sum;
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          if (multiplier[23:1] == '0) state <= SLOTS_CHECK;
        end

        SLOTS_CHECK: begin
          if (span >= $signed({12'b0, product[37:0]})) reasons[4 + index] <= 1'b1;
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
          fetch <= '0;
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
