// ============================================================================
// tw_phasegen_chain.sv : deramp phase context of one chain
// ============================================================================

module tw_phasegen_chain #(
  parameter string TABLE_FILE = "rtl/tables/sine_quarter.hex"
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [11:0] request_bin,
  input  logic [47:0] request_centroid,
  input  logic [7:0]  request_centre,
  input  logic [8:0]  request_echoes,
  input  logic [31:0] request_scale,
  input  logic [31:0] request_near_range,
  input  logic [31:0] request_spacing,

  output logic        rate_valid,
  input  logic        rate_ready,
  output logic [11:0] rate_bin,
  output logic [31:0] rate_scale,
  output logic [31:0] rate_near_range,
  output logic [31:0] rate_spacing,
  input  logic        result_valid,
  input  logic [47:0] result_rate,

  output logic        phase_valid,
  input  logic        phase_ready,
  output logic [35:0] phase_even,
  output logic [35:0] phase_odd,
  output logic        phase_first,
  output logic        phase_last,
  output logic [47:0] phase_rate
);

  localparam int DEPTH = 16;

  // ================================================================ column start
  typedef enum logic [2:0] {IDLE, RATE_REQUEST, RATE_WAIT, START, DONE} start_state_t;

  start_state_t state;
  logic [3:0]   step;
  logic [47:0]  centroid;
  logic [7:0]   centre;
  logic [8:0]   pairs;
  logic [47:0]  rate, tripled, tripled_source;
  logic [47:0]  linear, factor, square;
  logic [46:0]  difference;
  logic [47:0]  start_half;
  logic [1:0]   digit;
  logic         active_load;

  assign request_ready = state == IDLE && !reset;
  assign rate_valid    = state == RATE_REQUEST;

  function automatic logic [47:0] multiple(logic [1:0] select, logic [47:0] one, logic [47:0] three);
    case (select)
      2'd0:    return '0;
      2'd1:    return one;
      2'd2:    return {one[46:0], 1'b0};
      default: return three;
    endcase
  endfunction

  function automatic logic [47:0] triple(logic [47:0] value);
    return value + {value[46:0], 1'b0};
  endfunction

  // Radix-4 digits of the centre index, most significant first, for both
  // passes (steps 1 to 4 and 7 to 10).
  always_comb begin
    case (step)
      4'd1, 4'd7: digit = centre[7:6];
      4'd2, 4'd8: digit = centre[5:4];
      4'd3, 4'd9: digit = centre[3:2];
      default:    digit = centre[1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:         if (request_valid) state <= RATE_REQUEST;
        RATE_REQUEST: if (rate_ready) state <= RATE_WAIT;
        RATE_WAIT:    if (result_valid) state <= START;
        START:        if (step == 4'd10) state <= DONE;
        DONE:         if (active_load) state <= IDLE;
        default:      state <= IDLE;
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (request_ready && request_valid) begin
      rate_bin        <= request_bin;
      rate_scale      <= request_scale;
      rate_near_range <= request_near_range;
      rate_spacing    <= request_spacing;
      centroid        <= request_centroid;
      centre          <= request_centre;
      pairs           <= 9'(({1'b0, request_echoes} + 10'd1) >> 1);
    end
  end

  // one tripling adder for both passes
  assign tripled_source = step[2] ? factor : rate;

  // P0 = c u^2 - f u is formed as u (c u - f), so one product pass serves
  // both terms. F0 / 2 = f + 2 (c - c u) with u = -m0. The square pass
  // starts from 2^27, which leaves P0 + 2^35 after four radix-4 steps, so
  // the half-up rounding of the table index is paid once per column and
  // every later phase of the column carries it.
  always_ff @(posedge clk) begin
    if (state == RATE_WAIT) begin
      rate <= result_rate;
      step <= '0;
    end

    if (state == START) begin
      step <= step + 4'd1;
      case (step)
        4'd0: begin
          tripled <= triple(tripled_source);
          linear  <= '0;
        end
        4'd1, 4'd2, 4'd3, 4'd4: begin
          linear <= {linear[45:0], 2'b00} + multiple(digit, rate, tripled);
        end
        4'd5: begin
          factor     <= linear - centroid;
          difference <= 47'(rate - linear);
          square     <= 48'(1) << 27;
        end
        4'd6: begin
          tripled    <= triple(tripled_source);
          start_half <= centroid + {difference, 1'b0};
        end
        default: begin
          square <= {square[45:0], 2'b00} + multiple(digit, factor, tripled);
        end
      endcase
    end
  end

  // ================================================================ active column
  // A finished column waits in the start registers until the previous
  // column's last pair issues.
  logic        active_valid, active_first, active_last, issue;
  logic [8:0]  active_count;
  logic [47:0] active_phase, active_half, active_rate;
  logic [4:0]  occupancy;

  assign active_last = active_count == 9'd1;
  assign issue       = active_valid && occupancy < 5'(DEPTH);

  // A column never loads in the clock after its first pair issues, because
  // the upper halves read the start values from the active registers then.
  // A column of one pair therefore leaves a gap of one clock.
  assign active_load = state == DONE
                       && (!active_valid || (issue && active_last && !active_first));

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
    end else if (active_load) begin
      active_valid <= 1'b1;
    end else if (issue && active_last) begin
      active_valid <= 1'b0;
    end

    if (active_load) begin
      active_first <= 1'b1;
      active_count <= pairs;
      active_phase <= square;
      active_half  <= start_half;
      active_rate  <= rate;
    end else if (issue) begin
      active_first <= 1'b0;
      active_count <= active_count - 9'd1;
    end
  end

  // ================================================================ accumulators
  // The step F = 2 G is held as its half G, because F needs 49 bits to be
  // halved exactly for the odd sample. Each 48-bit loop is split into 24-bit
  // halves, and the upper halves run one clock behind the lower halves with
  // the lower carries taken from registers, so the sums stay exact.
  logic [23:0] phase_low, half_low, phase_high, half_high;
  logic        phase_carry, half_carry;
  logic [23:0] phase_low_in, half_low_in, phase_high_in, half_high_in;

  assign phase_low_in = active_first ? active_phase[23:0] : phase_low;
  assign half_low_in  = active_first ? active_half[23:0]  : half_low;

  always_ff @(posedge clk) begin
    if (issue) begin
      {phase_carry, phase_low} <= {1'b0, phase_low_in} + {1'b0, half_low_in[22:0], 1'b0};
      {half_carry, half_low}   <= {1'b0, half_low_in}  + {1'b0, active_rate[21:0], 2'b00};
    end
  end

  // Upper halves
  logic        valid_1, first_1, last_1;
  logic [23:0] phase_low_1, half_low_1, four_1;
  logic [47:0] rate_1;

  always_ff @(posedge clk) begin
    valid_1       <= issue && !reset;
    first_1       <= active_first;
    last_1        <= active_last;
    phase_low_1   <= phase_low_in;
    half_low_1    <= half_low_in;
    rate_1        <= active_rate;
  end

  assign four_1 = rate_1[45:22];

  assign phase_high_in = first_1 ? active_phase[47:24] : phase_high;
  assign half_high_in  = first_1 ? active_half[47:24]  : half_high;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      phase_high <= phase_high_in + {half_high_in[22:0], half_low_1[23]} + 24'(phase_carry);
      half_high  <= half_high_in + four_1 + 24'(half_carry);
    end
  end

  // ================================================================ phase pipeline
  logic        valid_2, valid_3;
  logic        first_2, first_3, last_2, last_3;
  logic [47:0] even_2, offset_2;
  logic [11:0] even_3, odd_3;

  // Only phase bits 47 to 36 reach the table index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] odd_2;
  /* verilator lint_on UNUSEDSIGNAL */

  assign odd_2 = even_2 + offset_2;

  always_ff @(posedge clk) begin
    valid_2  <= valid_1 && !reset;
    first_2  <= first_1;
    last_2   <= last_1;
    even_2   <= {phase_high_in, phase_low_1};
    offset_2 <= {half_high_in, half_low_1} - rate_1;

    valid_3  <= valid_2 && !reset;
    first_3  <= first_2;
    last_3   <= last_2;
    even_3   <= even_2[47:36];
    odd_3    <= odd_2[47:36];
  end

  // ---------------------------------------------------------------- table index
  logic [11:0] index_even, index_odd;
  logic [9:0]  sine_even_address, cosine_even_address, sine_odd_address, cosine_odd_address;

  assign index_even = even_3;
  assign index_odd  = odd_3;

  assign sine_even_address   = index_even[10] ? ~index_even[9:0] : index_even[9:0];
  assign cosine_even_address = index_even[10] ? index_even[9:0]  : ~index_even[9:0];
  assign sine_odd_address    = index_odd[10]  ? ~index_odd[9:0]  : index_odd[9:0];
  assign cosine_odd_address  = index_odd[10]  ? index_odd[9:0]   : ~index_odd[9:0];

  logic       valid_4, first_4, last_4;
  logic [3:0] negative_4;

  always_ff @(posedge clk) begin
    valid_4    <= valid_3 && !reset;
    first_4    <= first_3;
    last_4     <= last_3;
    negative_4 <= {index_even[11] ^ index_even[10], index_even[11],
                   index_odd[11] ^ index_odd[10], index_odd[11]};
  end

  // ---------------------------------------------------------------- quarter-wave tables
  logic [17:0] table_even [0:1023];
  logic [17:0] table_odd  [0:1023];
  logic [17:0] cosine_even_4, sine_even_4, cosine_odd_4, sine_odd_4;

  initial $readmemh(TABLE_FILE, table_even);
  initial $readmemh(TABLE_FILE, table_odd);

  always_ff @(posedge clk) begin
    cosine_even_4 <= table_even[cosine_even_address];
    sine_even_4   <= table_even[sine_even_address];
    cosine_odd_4  <= table_odd[cosine_odd_address];
    sine_odd_4    <= table_odd[sine_odd_address];
  end

  // EBR clock-to-out is long, so the table words are registered before the sign
  logic        valid_5, first_5, last_5;
  logic [3:0]  negative_5;
  logic [17:0] cosine_even_5, sine_even_5, cosine_odd_5, sine_odd_5;

  always_ff @(posedge clk) begin
    valid_5       <= valid_4 && !reset;
    first_5       <= first_4;
    last_5        <= last_4;
    negative_5    <= negative_4;
    cosine_even_5 <= cosine_even_4;
    sine_even_5   <= sine_even_4;
    cosine_odd_5  <= cosine_odd_4;
    sine_odd_5    <= sine_odd_4;
  end

  function automatic logic [17:0] apply_sign(logic negative, logic [17:0] value);
    return negative ? -value : value;
  endfunction

  // ================================================================ output queue
  localparam int WIDTH = 36 + 36 + 2;

  // The rate is written at issue into the slot that the pair will reach five
  // clocks later. The slot is free because fewer than DEPTH pairs are in
  // flight or queued at every issue.
  logic [WIDTH-1:0] queue      [0:DEPTH-1];
  logic [47:0]      rate_queue [0:DEPTH-1];
  logic [3:0]       write_pointer, read_pointer, issue_pointer;
  logic [4:0]       fill;
  logic             pop;

  assign pop = phase_valid && phase_ready;

  always_ff @(posedge clk) begin
    if (valid_5)
      queue[write_pointer] <= {apply_sign(negative_5[3], cosine_even_5),
                               apply_sign(negative_5[2], sine_even_5),
                               apply_sign(negative_5[1], cosine_odd_5),
                               apply_sign(negative_5[0], sine_odd_5),
                               first_5, last_5};
    if (issue)
      rate_queue[issue_pointer] <= active_rate;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      issue_pointer <= '0;
      fill          <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(valid_5);
      read_pointer  <= read_pointer + 4'(pop);
      issue_pointer <= issue_pointer + 4'(issue);
      fill          <= fill + 5'(valid_5) - 5'(pop);
      occupancy     <= occupancy + 5'(issue) - 5'(pop);
    end
  end

  assign phase_valid = fill != 5'd0;
  assign {phase_even, phase_odd, phase_first, phase_last} = queue[read_pointer];
  assign phase_rate = rate_queue[read_pointer];

endmodule
