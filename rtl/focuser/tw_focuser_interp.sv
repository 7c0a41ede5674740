// ============================================================================
// tw_focuser_interp.sv : grid interpolation, detection and pixel updates
// ============================================================================

module tw_focuser_interp
  import tw_focuser_pkg::*;
#(
  parameter string KERNEL_FILE = "rtl/tables/interp_kernel.hex"
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       detection_shift,

  // ---------------------------------------------------------------- column context
  input  logic             column_valid,
  output logic             column_done,
  input  logic [1:0]       column_slot,
  input  logic [3:0]       column_log2_fft,
  input  logic [11:0]      column_bin,
  input  logic [1:0]       column_subswath,
  input  logic [15:0]      column_walk,
  input  logic [31:0]      column_first_line,
  input  logic [7:0]       column_lines,
  input  logic [47:0]      column_frequency,
  input  logic [47:0]      column_step,

  // ---------------------------------------------------------------- spectrum read, data one clock later
  output logic [1:0]       read_slot,
  output logic [6:0]       read_index,
  input  logic [1:0][35:0] read_data,

  // ---------------------------------------------------------------- pixel updates
  output logic             update_valid,
  input  logic             update_ready,
  output logic [35:0]      update_power,
  output logic [31:0]      update_line,
  output logic [11:0]      update_column,
  output logic [1:0]       update_subswath
);

  localparam int QUEUE_DEPTH = 16;

  // ================================================================ line sequence
  typedef enum logic [1:0] {IDLE, CHECK, LINE, TAPS} state_t;

  state_t             state;
  logic [47:0]        frequency, step;
  logic [7:0]         remaining;
  logic [31:0]        line;
  logic [3:0]         log2_fft;
  logic [7:0]         mask;
  logic [1:0]         subswath;
  logic signed [16:0] target;
  logic [13:0]        position;
  logic [7:0]         bin;
  logic [5:0]         fraction;
  logic [2:0]         tap;
  logic [4:0]         in_flight;
  logic [4:0]         queue_fill;
  logic               credit, line_start, issue, last_tap, push;

  assign credit     = 6'(in_flight) + 6'(queue_fill) < 6'(QUEUE_DEPTH);
  assign line_start = state == LINE && credit;
  assign issue      = state == TAPS;
  assign last_tap   = tap == 3'd7;

  // v = wrap(rnd(U, 42 - L), L + 6): the bits of U from 42 - L up, plus the
  // rounding bit below them
  always_comb begin
    case (log2_fft)
      4'd8:    position = frequency[47:34] + 14'(frequency[33]);
      4'd7:    position = 14'(frequency[47:35]) + 14'(frequency[34]);
      default: position = 14'(frequency[47:36]) + 14'(frequency[35]);
    endcase
  end

  always_ff @(posedge clk) begin
    column_done <= 1'b0;
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (column_valid && !column_done) begin
          frequency <= column_frequency;
          step      <= column_step;
          remaining <= column_lines;
          line      <= column_first_line;
          log2_fft  <= column_log2_fft;
          mask      <= 8'((9'd1 << column_log2_fft) - 9'd1);
          subswath  <= column_subswath;
          read_slot <= column_slot;
          target    <= $signed({5'd0, column_bin}) - $signed({column_walk[15], column_walk});
          state     <= CHECK;
        end
        CHECK: begin
          if (remaining == 8'd0 || target < 17'sd0 || target > 17'sd3071) begin
            column_done <= 1'b1;
            state       <= IDLE;
          end else begin
            state <= LINE;
          end
        end
        LINE: if (credit) begin
          bin       <= 8'(position >> 6) - 8'd3;
          fraction  <= position[5:0];
          frequency <= frequency + step;
          tap       <= '0;
          state     <= TAPS;
        end
        default: begin
          tap <= tap + 3'd1;
          if (last_tap) begin
            line      <= line + 32'd1;
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              column_done <= 1'b1;
              state       <= IDLE;
            end else begin
              state <= LINE;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- tap address
  logic [7:0] tap_bin;
  logic       upper_1;

  assign tap_bin    = (bin + 8'(tap)) & mask;
  assign read_index = 7'(tap_bin & (mask >> 1));

  // ================================================================ multiply and accumulate
  logic signed [17:0] kernel [512];
  logic signed [17:0] coefficient_1;
  logic [35:0]        tap_sample;
  logic [35:0]        product_real, product_imag;
  logic signed [38:0] sum_real, sum_imag;
  logic [17:0]        z_real, z_imag;

  initial $readmemh(KERNEL_FILE, kernel);

  // The selected tap and its coefficient are held in the operand registers
  // of the multiplier blocks
  assign tap_sample = upper_1 ? read_data[1] : read_data[0];

  tw_focuser_multiplier real_tap (
    .clk     (clk),
    .left    (tap_sample[35:18]),
    .right   (coefficient_1),
    .product (product_real)
  );

  tw_focuser_multiplier imag_tap (
    .clk     (clk),
    .left    (tap_sample[17:0]),
    .right   (coefficient_1),
    .product (product_imag)
  );

  localparam int DEPTH = 5;

  logic [DEPTH-1:0] valid_pipe, last_pipe;
  logic [2:0]       first_pipe;

  always_ff @(posedge clk) begin
    if (reset) valid_pipe <= '0;
    else       valid_pipe <= {valid_pipe[DEPTH-2:0], issue};
    first_pipe <= {first_pipe[1:0], tap == 3'd0};
    last_pipe  <= {last_pipe[DEPTH-2:0], last_tap};
  end

  // ---------------------------------------------------------------- line tags
  // Lines start at least nine clocks apart and are queued 18 clocks after
  // their start, so no more than two tags are live at a clock edge.
  logic [45:0] tags [4];
  logic [1:0]  tag_write, tag_read;

  always_ff @(posedge clk) begin
    if (line_start) tags[tag_write] <= {line, target[11:0], subswath};
    if (reset) begin
      tag_write <= '0;
      tag_read  <= '0;
    end else begin
      tag_write <= tag_write + 2'(line_start);
      tag_read  <= tag_read + 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    coefficient_1 <= kernel[{fraction, tap}];
    upper_1       <= 1'(tap_bin >> (log2_fft - 4'd1));

    // The rounding half of sat(rnd(., 17), 18) starts the sum, so the
    // accumulator needs no second adder.
    sum_real <= (first_pipe[2] ? 39'sd65536 : sum_real) + 39'($signed(product_real));
    sum_imag <= (first_pipe[2] ? 39'sd65536 : sum_imag) + 39'($signed(product_imag));

    if (last_pipe[3]) begin
      z_real <= limit(48'(sum_real >>> 17));
      z_imag <= limit(48'(sum_imag >>> 17));
    end
  end

  // ================================================================ detection
  // One multiplier squares I and Q on consecutive clocks, since lines are at
  // least nine clocks apart. The select is registered in both operand
  // registers of the block.
  logic               detect_1, detect_2, detect_3, detect_4, detect_5;
  logic [17:0]        square_input;
  logic [35:0]        square, square_real;
  logic [35:0]        power_sum, power;

  assign push = detect_5;

  assign square_input = detect_1 ? z_real : z_imag;

  tw_focuser_multiplier squarer (
    .clk     (clk),
    .left    (square_input),
    .right   (square_input),
    .product (square)
  );

  always_ff @(posedge clk) begin
    detect_1 <= !reset && valid_pipe[DEPTH-1] && last_pipe[DEPTH-1];
    detect_2 <= !reset && detect_1;
    detect_3 <= !reset && detect_2;
    detect_4 <= !reset && detect_3;
    detect_5 <= !reset && detect_4;

    square_real  <= square;
    power_sum    <= square_real + square;

    // rnd(p, s) as (({p, 0} >> s) + 1) >> 1, which also gives p for s = 0
    power <= 36'((({power_sum, 1'b0} >> detection_shift) + 37'd1) >> 1);
  end

  // ================================================================ update queue
  logic [81:0] queue [QUEUE_DEPTH];
  logic [3:0]  write_pointer, read_pointer;
  logic        pop;

  assign pop  = update_valid && update_ready;

  always_ff @(posedge clk) begin
    if (push) queue[write_pointer] <= {power, tags[tag_read]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_fill    <= '0;
      in_flight     <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer  <= read_pointer + 4'(pop);
      queue_fill    <= queue_fill + 5'(push) - 5'(pop);
      in_flight     <= in_flight + 5'(line_start) - 5'(push);
    end
  end

  assign update_valid = queue_fill != 5'd0 && !reset;
  assign {update_power, update_line, update_column, update_subswath} = queue[read_pointer];

endmodule
