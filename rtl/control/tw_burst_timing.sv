// ============================================================================
// tw_burst_timing.sv : burst descriptors, schedule and missing bursts
// ============================================================================

module tw_burst_timing
  import tw_pkg::*;
  import tw_control_pkg::*;
#(
  parameter int CLOCK_HZ    = 90_000_000,
  parameter int LATE_ECHOES = 2
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             enable,
  input  logic             link_up,
  input  logic             ring_flush,

  // ---------------------------------------------------------------- active geometry copy of this chain
  input  logic             geometry_active,
  input  logic             geometry_bank,
  input  logic [15:0]      geometry_prf,
  output logic             geometry_reading,
  output logic [7:0]       geometry_address,
  input  logic [31:0]      geometry_data,

  // ---------------------------------------------------------------- echo stream, link side
  input  logic             link_echo_valid,
  output logic             link_echo_ready,
  input  logic             echo_first,
  input  logic             echo_last,
  // header word 1 bits 15:9 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      echo_header,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- echo stream, compressor side
  output logic             echo_valid,
  input  logic             echo_ready,
  output burst_desc_t      echo_descriptor,
  output logic [3:0]       echo_burst_tag,

  // ---------------------------------------------------------------- corner turn slots
  output logic             open_valid,
  input  logic             open_ready,
  output burst_desc_t      open_descriptor,
  input  logic [3:0]       open_tag,
  output logic             open_defer,
  output logic             open_release,

  output logic             close_valid,
  output logic [3:0]       close_tag,
  output logic             close_drop,
  output logic             close_missing,
  output logic [8:0]       close_echoes,

  // ---------------------------------------------------------------- missing bursts
  output logic             missing_valid,
  input  logic             missing_ready,

  // ---------------------------------------------------------------- record of the open or missing burst
  output burst_info_t      burst_record,

  // ---------------------------------------------------------------- counter events
  output logic             echo_committed,
  output logic             burst_refused
);

  localparam logic [4:0] LOAD_DELAY = 5'd3;
  localparam logic [4:0] LOAD_WORDS = 5'd19;
  localparam logic [4:0] FILE_WORDS = 5'd17;

  // ---------------------------------------------------------------- operand file slots
  // Slots 0 to 15 take the words of the geometry copy in load order, and
  // the pitch takes the place of the burst length in slot 0. The upper
  // halves of the line window, loaded last, go to registers only. Slots 20
  // to 23 hold the next expected cycle and 24 to 27 its first echo, one per
  // subswath.
  localparam logic [4:0] SLOT_PITCH     = 5'd0;
  localparam logic [4:0] SLOT_OFFSET    = 5'd1;
  localparam logic [4:0] SLOT_REFERENCE = 5'd3;
  localparam logic [4:0] SLOT_CYCLE     = 5'd11;
  localparam logic [4:0] SLOT_ORIGIN    = 5'd12;
  localparam logic [4:0] SLOT_GRID_LOW  = 5'd14;
  localparam logic [4:0] SLOT_GRID_HIGH = 5'd15;
  localparam logic [4:0] SLOT_FIRST     = 5'd16;
  localparam logic [4:0] SLOT_NUMBER    = 5'd17;
  localparam logic [4:0] SLOT_CENTRE    = 5'd18;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [3:0] {
    IDLE, DECIDE, CLOSE, LOAD, RUN, OPEN, PASS, DROP, LOST, MISSING_SEND
  } state_t;

  state_t      state;
  logic [2:0]  quiet;

  // ---------------------------------------------------------------- open burst
  logic        burst_open;
  logic [1:0]  burst_subswath;
  logic [11:0] burst_number;
  logic [8:0]  burst_echoes;
  logic [8:0]  burst_count;
  logic [3:0]  burst_tag;

  // ---------------------------------------------------------------- rejoin and refusal
  logic [3:0]  started;
  logic        waiting;
  logic        lost;
  logic        link_seen, enable_seen, stopped, disabled, flush_seen;
  logic [7:0]  epoch;
  logic        refused_valid;
  logic [13:0] refused_burst;

  // ==========================================================================
  // Header fields
  // ==========================================================================
  logic [1:0]  header_subswath;
  logic        header_first;
  logic        header_last;
  logic [11:0] header_burst;
  logic [8:0]  header_index;
  logic [31:0] header_number;
  logic        header_inside, header_same, header_refused;

  // The comparisons of the echo decision are registered with the header,
  // so DECIDE sees flags only. The open burst and the refused burst never
  // change in the IDLE clock that leads to DECIDE.
  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      header_subswath <= echo_header[63:62];
      header_first    <= echo_header[61];
      header_last     <= echo_header[60];
      header_burst    <= echo_header[59:48];
      header_index    <= echo_header[40:32];
      header_number   <= echo_header[31:0];
      header_inside   <= echo_header[40:32] < burst_echoes;
      header_same     <= {echo_header[63:62], echo_header[59:48]} == {burst_subswath, burst_number};
      header_refused  <= refused_valid && {echo_header[63:62], echo_header[59:48]} == refused_burst;
    end
  end

  // ==========================================================================
  // Echo number estimate
  // ==========================================================================
  // Between echoes the estimate advances at the PRF, so a burst whose echoes
  // never come is still declared missing while the link is down. The phase
  // counts down from CLOCK_HZ - 1, so the sign of one subtraction tells
  // when an echo period has passed.
  logic               estimate_valid;
  logic [31:0]        estimate;
  logic signed [28:0] phase, phase_next;

  assign phase_next = phase - 29'(geometry_prf);

  always_ff @(posedge clock) begin
    if (reset || !enable) begin
      estimate_valid <= 1'b0;
      phase          <= 29'(CLOCK_HZ - 1);
    end else if (state == DECIDE) begin
      estimate_valid <= 1'b1;
      estimate       <= header_number;
      phase          <= 29'(CLOCK_HZ - 1);
    end else if (phase_next < 0) begin
      phase    <= phase_next + 29'(CLOCK_HZ);
      estimate <= estimate + 32'd1;
    end else begin
      phase <= phase_next;
    end
  end

  // ---------------------------------------------------------------- overdue bursts, one subswath a clock
  // A burst is overdue two echoes after its first scheduled echo while the
  // link is down, and two echoes after its last one while the link is up.
  // Both echo numbers are kept per subswath, with the link state as the
  // upper address bit.
  logic [31:0] late_memory [2 * SUBSWATHS];
  logic [1:0]  scan, scan_late, scan_due;
  logic        late_started, missing_due;

  always_ff @(posedge clock) begin
    if (reset) begin
      scan        <= '0;
      missing_due <= 1'b0;
    end else begin
      scan         <= scan + 2'd1;
      scan_late    <= scan;
      late_started <= started[scan] && $signed(estimate - late_memory[{link_up, scan}]) >= 0;
      scan_due     <= scan_late;
      missing_due  <= estimate_valid && late_started;
    end
  end

  // ==========================================================================
  // Geometry of the burst being worked on
  // ==========================================================================
  // Words are read from the bank that was active on the decision edge. The
  // bank stays readable until the last word has arrived, because the control
  // block does not start a copy into a bank that a chain is reading.
  logic        load_bank;
  logic [4:0]  load_count, load_arrived;
  logic [6:0]  load_address;

  logic [8:0]  work_echoes;
  logic [31:0] work_walk, work_reference;
  logic [47:0] work_centroid;
  logic [31:0] work_rate, work_near_range, work_spacing;
  logic [7:0]  work_version;
  logic [31:0] work_pitch;
  logic [1:0]  work_subswath;
  logic [31:0] work_first;
  logic [47:0] work_low, work_high;

  assign load_arrived     = load_count - LOAD_DELAY;
  assign geometry_address = {load_bank, load_address};

  always_ff @(posedge clock) begin
    case (load_count)
      5'd11:   load_address <= 7'h41;
      5'd12:   load_address <= 7'h42;
      5'd13:   load_address <= 7'h4F;
      5'd14:   load_address <= 7'h43;
      5'd15:   load_address <= 7'h44;
      5'd16:   load_address <= 7'h45;
      5'd17:   load_address <= {1'b0, work_subswath, 4'hB};
      5'd18:   load_address <= {1'b0, work_subswath, 4'hC};
      default: load_address <= {1'b0, work_subswath, load_count[3:0]};
    endcase
  end

  always_ff @(posedge clock) begin
    if (state == LOAD)
      case (load_arrived)
        5'd0:    work_echoes          <= geometry_data[8:0];
        5'd2:    work_walk            <= geometry_data;
        5'd3:    work_reference       <= geometry_data;
        5'd4:    work_centroid[31:0]  <= geometry_data;
        5'd5:    work_centroid[47:32] <= geometry_data[15:0];
        5'd6:    work_rate            <= geometry_data;
        5'd7:    work_near_range      <= geometry_data;
        5'd8:    work_spacing         <= geometry_data;
        5'd9:    work_low[31:0]       <= geometry_data;
        5'd10:   work_high[31:0]      <= geometry_data;
        5'd13:   work_version         <= geometry_data[7:0];
        5'd16:   work_pitch           <= geometry_data;
        5'd17:   work_low[47:32]      <= geometry_data[15:0];
        5'd18:   work_high[47:32]     <= geometry_data[15:0];
        default: ;
      endcase
  end

  // ---------------------------------------------------------------- burst length in the transform
  logic [3:0] log2_fft;
  logic [7:0] centre_index;

  always_ff @(posedge clock) begin
    if (work_echoes <= 9'd64)       log2_fft <= 4'd6;
    else if (work_echoes <= 9'd128) log2_fft <= 4'd7;
    else                            log2_fft <= 4'd8;
    centre_index <= work_echoes <= 9'd64  ? 8'(10'd32  - ((10'd64  - 10'(work_echoes)) >> 1))
                  : work_echoes <= 9'd128 ? 8'(10'd64  - ((10'd128 - 10'(work_echoes)) >> 1))
                  :                         8'(10'd128 - ((10'd256 - 10'(work_echoes)) >> 1));
  end

  // ==========================================================================
  // Operand file and accumulator
  // ==========================================================================
  // The once-per-burst arithmetic runs as a short program on one 52-bit
  // accumulator. Its operands are the loaded words, the first echo, the
  // running values and the schedule of the four subswaths, all held in one
  // LUT RAM of 32 words. The 48-bit line window comes from its registers.
  typedef enum logic [1:0] {SOURCE_FILE, SOURCE_LINE, SOURCE_INCREMENT, SOURCE_WINDOW} source_t;
  typedef enum logic [1:0] {EXTEND_ZERO, EXTEND_SHIFT, EXTEND_HIGH} extend_t;
  typedef enum logic [1:0] {ACC_HOLD, ACC_LOAD, ACC_ADD, ACC_SUB} operation_t;

  logic [31:0]        file_memory [32];
  logic [4:0]         file_address, file_write_address;
  logic [31:0]        file_write_data, file_read;
  logic               file_write;

  source_t            source, source_next;
  extend_t            extend, extend_next;
  operation_t         operation, operation_next;
  logic [4:0]         file_address_next;
  logic [8:0]         increment, increment_next;
  logic               upper, upper_next;
  logic [31:0]        operand_word;
  logic signed [51:0] operand, operand_next, acc, acc_sum;
  logic [31:0]        line;

  assign file_read = file_memory[file_address];

  always_ff @(posedge clock) begin
    if (file_write) file_memory[file_write_address] <= file_write_data;
  end

  assign operand_next = source == SOURCE_WINDOW ? 52'($signed(upper ? work_high : work_low))
                      : extend == EXTEND_HIGH    ? 52'({4'b0, operand_word[15:0], 32'h0000_0000})
                      : extend == EXTEND_SHIFT   ? 52'({4'b0, operand_word, 16'h0000})
                      :                            52'(operand_word);

  always_comb begin
    case (source)
      SOURCE_FILE: operand_word = file_read;
      SOURCE_LINE: operand_word = line;
      default:     operand_word = 32'(increment);
    endcase
  end

  // A load clears the accumulator in the operand clock and adds to zero,
  // and a subtraction takes the operand inverted, so the adder has no
  // select in front of it.
  assign acc_sum = acc + operand + 52'(operation == ACC_SUB);

  // ==========================================================================
  // Divider and multiplier
  // ==========================================================================
  logic        divide_start, divide_done;
  logic [51:0] dividend;
  logic [31:0] divisor, remainder;

  // Lines and cycles are kept modulo 2^32, as in the descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [51:0] quotient;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_control_divider #(.DIVIDEND(52), .DIVISOR(32)) divider (
    .clock     (clock),
    .reset     (reset),
    .start     (divide_start),
    .dividend  (dividend),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient),
    .remainder (remainder)
  );

  // Signed shift-and-add, with the multiplier in the low half of the
  // product. The upper half starts at 2^27, which is the rounding term, and
  // the sign bit of the multiplier is subtracted in the last step.
  logic signed [32:0] product_high, partial_product;
  logic [31:0]        product_low;
  logic [5:0]         multiply_count;
  logic               multiply_start;
  logic [32:0]        multiplicand;

  assign multiplicand    = (multiply_count == 6'd1 ? ~33'($signed(work_walk)) : 33'($signed(work_walk)))
                         & {33{product_low[0]}};
  assign partial_product = product_high + multiplicand + 33'(multiply_count == 6'd1 && product_low[0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      multiply_count <= '0;
    end else if (multiply_start) begin
      product_high   <= 33'h0_0800_0000;
      product_low    <= acc[31:0];
      multiply_count <= 6'd32;
    end else if (multiply_count != 6'd0) begin
      {product_high, product_low} <= {partial_product[32], partial_product, product_low[31:1]};
      multiply_count              <= multiply_count - 6'd1;
    end
  end

  // ---------------------------------------------------------------- division results
  // The dividend is the ones' complement of a negative numerator, |n| - 1,
  // so its quotient q' rounds every negative case without a negation:
  // floor(n / d) = ~q', ceil(n / d) <= 0, and n / d is exact when the
  // remainder is d - 1. The first and closing lines round up, the cycle
  // and the last line round down.
  logic        numerator_negative, round_up, remainder_zero, inexact, off_schedule;
  logic [31:0] excess;
  logic [1:0]  result_count;

  assign inexact = numerator_negative ? excess != 32'd1 : !remainder_zero;

  // ==========================================================================
  // Program
  // ==========================================================================
  typedef enum logic [5:0] {
    SCHEDULE_FIRST, SCHEDULE_INDEX, SCHEDULE_STORE, SCHEDULE_RELOAD, SCHEDULE_ORIGIN, SCHEDULE_OFFSET, SCHEDULE_DIVIDE, SCHEDULE_CYCLE,
    ORDER_COMPARE, ORDER_DECIDE, ORDER_RELOAD,
    MISSING_CYCLE,
    WINDOW_FIRST, WINDOW_CENTRE, WINDOW_REFERENCE, WINDOW_BASE, WINDOW_GRID_LOW, WINDOW_GRID_HIGH,
    WINDOW_LOW,
    WINDOW_LOW_DIVIDE, WINDOW_LOW_LINE, WINDOW_CLOSE, WINDOW_CLOSE_DIVIDE, WINDOW_CLOSE_LINE,
    WINDOW_LESS_LOW, WINDOW_HIGH, WINDOW_HIGH_DIVIDE, WINDOW_HIGH_LINE,
    ADVANCE_CYCLE, ADVANCE_NEXT, ADVANCE_FIRST, ADVANCE_CYCLE_LENGTH, ADVANCE_STORE,
    ADVANCE_LATE_DOWN, ADVANCE_LATE_UP
  } step_t;

  step_t       step;
  logic        decoded, fetched, fetch, dividing, missing_work, missing_from_order;
  logic        deferring, early, early_keep, pass_state, drop_state;
  logic [31:0] record_cycle;
  logic [31:0] window_first_line, window_last_line, window_close_line, centre;
  logic [47:0] window_line_time;
  logic [7:0]  window_lines;
  logic [4:0]  next_cycle_slot, next_first_slot;
  logic        line_empty, index_fits;

  assign fetch           = decoded && !fetched;
  assign multiply_start  = state == RUN && fetch && step == WINDOW_BASE;
  assign next_cycle_slot = {3'b101, work_subswath};
  assign next_first_slot = {3'b110, work_subswath};

  // line settles two clocks before the step that reads line_empty, and the
  // header and the burst length long before the open
  always_ff @(posedge clock) begin
    line_empty <= $signed(line) < $signed(window_first_line);
    index_fits <= header_index < work_echoes;
  end

  // ---------------------------------------------------------------- operand of each step
  // The decoded step is registered before the operand is read, so the
  // operand select does not depend on the step number directly.
  always_comb begin
    file_address_next = SLOT_FIRST;
    source_next       = SOURCE_FILE;
    extend_next       = EXTEND_ZERO;
    operation_next    = ACC_HOLD;
    upper_next        = 1'b0;
    increment_next    = 9'(centre_index);
    case (step)
      SCHEDULE_FIRST:       begin file_address_next = SLOT_FIRST;      operation_next = ACC_LOAD; end
      SCHEDULE_INDEX:       begin source_next       = SOURCE_INCREMENT; operation_next = ACC_SUB;
                                  increment_next    = header_index; end
      SCHEDULE_RELOAD:      begin file_address_next = SLOT_FIRST;      operation_next = ACC_LOAD; end
      SCHEDULE_ORIGIN:      begin file_address_next = SLOT_ORIGIN;     operation_next = ACC_SUB;  end
      SCHEDULE_OFFSET:      begin file_address_next = SLOT_OFFSET;     operation_next = ACC_SUB;  end
      SCHEDULE_DIVIDE:      begin file_address_next = SLOT_CYCLE;                                 end
      SCHEDULE_CYCLE:       begin source_next       = SOURCE_LINE;     operation_next = ACC_LOAD; end
      ORDER_RELOAD:         begin file_address_next = SLOT_NUMBER;     operation_next = ACC_LOAD; end
      ORDER_COMPARE:        begin file_address_next = next_cycle_slot; operation_next = ACC_SUB;  end
      MISSING_CYCLE:        begin file_address_next = next_cycle_slot; operation_next = ACC_LOAD; end
      WINDOW_FIRST:         begin file_address_next = missing_work ? next_first_slot : SLOT_FIRST;
                                  operation_next    = ACC_LOAD; end
      WINDOW_CENTRE:        begin source_next       = SOURCE_INCREMENT; operation_next = ACC_ADD; end
      WINDOW_REFERENCE:     begin file_address_next = SLOT_REFERENCE;  operation_next = ACC_SUB;  end
      WINDOW_BASE:          begin file_address_next = SLOT_CENTRE;     operation_next = ACC_LOAD;
                                  extend_next       = EXTEND_SHIFT; end
      WINDOW_GRID_LOW:      begin file_address_next = SLOT_GRID_LOW;   operation_next = ACC_SUB;  end
      WINDOW_GRID_HIGH:     begin file_address_next = SLOT_GRID_HIGH;  operation_next = ACC_SUB;
                                  extend_next       = EXTEND_HIGH; end
      WINDOW_LOW:           begin source_next       = SOURCE_WINDOW;   operation_next = ACC_ADD;  end
      WINDOW_LOW_DIVIDE,
      WINDOW_CLOSE_DIVIDE,
      WINDOW_HIGH_DIVIDE:   begin file_address_next = SLOT_PITCH;                                 end
      WINDOW_LOW_LINE:      begin source_next       = SOURCE_WINDOW;                              end
      WINDOW_CLOSE:         begin file_address_next = SLOT_CYCLE;      operation_next = ACC_ADD;
                                  extend_next       = EXTEND_SHIFT; end
      WINDOW_CLOSE_LINE:    begin file_address_next = SLOT_CYCLE;      operation_next = ACC_SUB;
                                  extend_next       = EXTEND_SHIFT; end
      WINDOW_LESS_LOW:      begin source_next       = SOURCE_WINDOW;   operation_next = ACC_SUB;  end
      WINDOW_HIGH:          begin source_next       = SOURCE_WINDOW;   operation_next = ACC_ADD;
                                  upper_next        = 1'b1; end
      ADVANCE_CYCLE:        begin file_address_next = missing_work ? next_cycle_slot : SLOT_NUMBER;
                                  operation_next    = ACC_LOAD; end
      ADVANCE_NEXT:         begin source_next       = SOURCE_INCREMENT; operation_next = ACC_ADD;
                                  increment_next    = 9'd1; end
      ADVANCE_FIRST:        begin file_address_next = missing_work ? next_first_slot : SLOT_FIRST;
                                  operation_next    = ACC_LOAD; end
      ADVANCE_CYCLE_LENGTH: begin file_address_next = SLOT_CYCLE;      operation_next = ACC_ADD;  end
      ADVANCE_STORE:        begin source_next       = SOURCE_INCREMENT; operation_next = ACC_ADD;
                                  increment_next    = 9'(LATE_ECHOES); end
      ADVANCE_LATE_DOWN:    begin source_next       = SOURCE_INCREMENT; operation_next = ACC_ADD;
                                  increment_next    = work_echoes; end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------- file writes
  // The loaded words, the echo number of every decided echo and the stored
  // accumulator share the write port.
  always_comb begin
    file_write         = 1'b0;
    file_write_address = {1'b0, load_arrived[3:0]};
    file_write_data    = geometry_data;
    if (state == LOAD) begin
      file_write = load_arrived < FILE_WORDS;
    end else if (state == DECIDE) begin
      file_write         = 1'b1;
      file_write_address = SLOT_FIRST;
      file_write_data    = header_number;
    end else if (state == RUN && fetch) begin
      file_write_data = acc[31:0];
      case (step)
        SCHEDULE_STORE:   begin file_write = 1'b1; file_write_address = SLOT_FIRST; end
        ORDER_COMPARE:    begin file_write = 1'b1; file_write_address = SLOT_NUMBER; end
        WINDOW_REFERENCE: begin file_write = 1'b1; file_write_address = SLOT_CENTRE; end
        ADVANCE_FIRST:    begin file_write = 1'b1; file_write_address = next_cycle_slot; end
        ADVANCE_STORE:    begin file_write = 1'b1; file_write_address = next_first_slot; end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!decoded) begin
      file_address <= file_address_next;
      source       <= source_next;
      extend       <= extend_next;
      operation    <= operation_next;
      increment    <= increment_next;
      upper        <= upper_next;
    end
  end

  always_ff @(posedge clock) begin
    if (state == RUN && fetch && (step == ADVANCE_LATE_DOWN || step == ADVANCE_LATE_UP))
      late_memory[{step == ADVANCE_LATE_UP, work_subswath}] <= acc[31:0];
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic echo_end;

  assign echo_end = link_echo_valid && link_echo_ready && echo_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      state            <= IDLE;
      burst_open       <= 1'b0;
      started          <= '0;
      waiting          <= 1'b0;
      lost             <= 1'b0;
      link_seen        <= 1'b0;
      enable_seen      <= 1'b0;
      stopped          <= 1'b0;
      disabled         <= 1'b0;
      flush_seen       <= 1'b0;
      epoch            <= '0;
      refused_valid    <= 1'b0;
      geometry_reading <= 1'b0;
      open_valid       <= 1'b0;
      close_valid      <= 1'b0;
      missing_valid    <= 1'b0;
      divide_start     <= 1'b0;
      echo_committed   <= 1'b0;
      burst_refused    <= 1'b0;
      quiet            <= '1;
      deferring        <= 1'b0;
      early            <= 1'b0;
      open_release     <= 1'b0;
    end else begin
      divide_start   <= 1'b0;
      close_valid    <= 1'b0;
      echo_committed <= 1'b0;
      burst_refused  <= 1'b0;
      open_release   <= 1'b0;
      link_seen      <= link_up;
      enable_seen    <= enable;
      flush_seen     <= ring_flush;

      // The overdue pipeline is three clocks long, so it is trusted again only
      // after it has seen the schedule that the last burst left.
      if (state != IDLE)   quiet <= '1;
      else if (quiet != 0) quiet <= quiet - 3'd1;

      // ---------------------------------------------------------------- echo transfer
      // The first echo of a burst passes from its open handshake, while the
      // program goes on with the schedule and any skipped bursts.
      if (pass_state && link_echo_valid && link_echo_ready && echo_first) begin
        burst_count    <= burst_count + 9'd1;
        echo_committed <= 1'b1;
      end
      if (pass_state && echo_end && header_last) begin
        close_valid   <= 1'b1;
        close_tag     <= burst_tag;
        close_drop    <= 1'b0;
        close_missing <= 1'b0;
        close_echoes  <= burst_count + 9'(echo_first);
        burst_open    <= 1'b0;
      end
      if (echo_end) early <= 1'b0;

      case (state)
        IDLE: begin
          if (lost) begin
            state <= LOST;
          end else if (!enable) begin
            started       <= '0;
            waiting       <= 1'b0;
            refused_valid <= 1'b0;
            if (link_echo_valid && echo_first) state <= DROP;
          end else if (link_echo_valid && echo_first) begin
            state <= DECIDE;
          end else if (missing_due && quiet == 0 && geometry_active) begin
            load_bank          <= geometry_bank;
            load_count         <= '0;
            work_subswath      <= scan_due;
            missing_work       <= 1'b1;
            missing_from_order <= 1'b0;
            step               <= MISSING_CYCLE;
            geometry_reading   <= 1'b1;
            state              <= LOAD;
          end
        end

        // ---------------------------------------------------------------- one committed echo
        // The bank is latched in every case, so its load enable is the state
        // alone and not the outcome below.
        // No burst opens while a flush lasts, so the echo path never waits
        // for the corner turn to come back.
        DECIDE: begin
          waiting       <= ring_flush || waiting && !header_first;
          load_bank     <= geometry_bank;
          load_count    <= '0;
          work_subswath <= header_subswath;
          missing_work  <= 1'b0;
          step          <= SCHEDULE_FIRST;
          if (!geometry_active || ring_flush || waiting && !header_first || header_refused) begin
            state <= DROP;
          end else if (burst_open && !header_same) begin
            state <= CLOSE;
          end else if (burst_open) begin
            state <= header_inside ? PASS : DROP;
          end else begin
            geometry_reading <= 1'b1;
            state            <= LOAD;
          end
        end

        CLOSE: begin
          close_valid   <= 1'b1;
          close_tag     <= burst_tag;
          close_drop    <= 1'b0;
          close_missing <= 1'b0;
          close_echoes  <= burst_count;
          burst_open    <= 1'b0;
          state         <= DECIDE;
        end

        LOAD: begin
          load_count <= load_count + 5'd1;
          if (load_count == LOAD_WORDS + LOAD_DELAY - 5'd1) begin
            geometry_reading <= 1'b0;
            decoded          <= 1'b0;
            fetched          <= 1'b0;
            dividing         <= 1'b0;
            state            <= RUN;
          end
        end

        // ---------------------------------------------------------------- program
        // Every step is decoded in one clock, takes its operand in the next
        // and acts in the third, so the step decode, the LUT RAM read and the
        // 52-bit carry chain fall in different clocks.
        RUN: begin
          if (!decoded) begin
            decoded <= 1'b1;
          end else if (!fetched) begin
            operand <= operation == ACC_SUB ? ~operand_next : operand_next;
            if (operation == ACC_LOAD) acc <= '0;
            fetched <= 1'b1;

            // Values taken from the accumulator of the step before
            case (step)
              SCHEDULE_STORE:   work_first <= acc[31:0];
              SCHEDULE_CYCLE:   off_schedule <= inexact;
              ORDER_COMPARE:    record_cycle <= acc[31:0];
              WINDOW_FIRST:     if (missing_work) record_cycle <= acc[31:0];
              WINDOW_REFERENCE: centre <= acc[31:0];
              default: ;
            endcase
          end else if (dividing) begin
            // Quotient and remainder settle in two clocks after done
            if (divide_done) result_count <= 2'd1;
            else if (result_count == 2'd1) begin
              excess         <= divisor - remainder;
              remainder_zero <= remainder == '0;
              result_count   <= 2'd2;
            end else if (result_count == 2'd2) begin
              line         <= round_up && numerator_negative ? 32'd0
                            : (quotient[31:0] ^ {32{numerator_negative}}) + 32'(round_up && inexact);
              result_count <= 2'd0;
              dividing     <= 1'b0;
              decoded      <= 1'b0;
              fetched      <= 1'b0;
              step         <= step_t'(step + 1'b1);
            end
          end else begin
            acc     <= operation == ACC_HOLD ? acc : acc_sum;
            decoded <= 1'b0;
            fetched <= 1'b0;
            step    <= step_t'(step + 1'b1);
            case (step)
              SCHEDULE_DIVIDE, WINDOW_LOW_DIVIDE, WINDOW_CLOSE_DIVIDE, WINDOW_HIGH_DIVIDE: begin
                numerator_negative <= acc[51];
                round_up           <= step == WINDOW_LOW_DIVIDE || step == WINDOW_CLOSE_DIVIDE;
                dividend           <= acc ^ {52{acc[51]}};
                divisor            <= operand[31:0];
                divide_start       <= 1'b1;
                result_count       <= 2'd0;
                dividing           <= 1'b1;
                decoded            <= 1'b1;
                fetched            <= 1'b1;
                step               <= step;
              end

              // A window that starts below line 0 starts at line 0, whose
              // time is T_0, so its offset from the centre is A_lo - n.
              WINDOW_LOW_LINE: begin
                window_first_line <= line;
                window_line_time  <= operand[47:0] + 48'(numerator_negative)
                                   + (numerator_negative ? dividend[47:0] : {16'b0, excess & {32{inexact}}});
              end

              WINDOW_CLOSE_LINE: window_close_line <= line;

              WINDOW_HIGH_LINE: begin
                window_last_line <= line;
                window_lines     <= line_empty ? 8'd0 : 8'(line - window_first_line + 32'd1);
                state <= missing_work ? MISSING_SEND : OPEN;
              end

              // Bursts skipped on the schedule are declared after the open,
              // one at a time, so the echo is not held for them. The event
              // glue keeps the open's entry back until they are declared.
              ORDER_DECIDE: begin
                if (off_schedule || started[work_subswath] && acc[31]) begin
                  refused_valid <= 1'b1;
                  refused_burst <= {header_subswath, header_burst};
                  burst_refused <= 1'b1;
                  state         <= DROP;
                end else if (started[work_subswath] && acc[31:0] != '0 && deferring) begin
                  missing_work       <= 1'b1;
                  missing_from_order <= 1'b1;
                  step               <= MISSING_CYCLE;
                end else if (started[work_subswath] && acc[31:0] != '0) begin
                  deferring <= 1'b1;
                  step      <= WINDOW_FIRST;
                end else begin
                  step <= deferring ? ADVANCE_CYCLE : WINDOW_FIRST;
                end
              end

              ORDER_RELOAD:  step <= ORDER_COMPARE;
              MISSING_CYCLE: step <= WINDOW_FIRST;

              ADVANCE_LATE_UP: begin
                if (!missing_work) begin
                  state        <= !early || echo_end ? IDLE : early_keep ? PASS : DROP;
                  early        <= 1'b0;
                  deferring    <= 1'b0;
                  open_release <= deferring;
                end else if (missing_from_order) begin
                  missing_work <= 1'b0;
                  step         <= ORDER_RELOAD;
                end else begin
                  state <= IDLE;
                end
              end

              default: ;
            endcase
          end
        end

        // ---------------------------------------------------------------- slot in the corner turn
        OPEN: begin
          open_valid <= 1'b1;
          if (open_valid && open_ready) begin
            open_valid      <= 1'b0;
            burst_open      <= 1'b1;
            burst_count     <= '0;
            for (int s = 0; s < SUBSWATHS; s++) begin
              if (work_subswath == 2'(s)) started[s] <= 1'b1;
            end
            early           <= 1'b1;
            step            <= deferring ? ORDER_RELOAD : ADVANCE_CYCLE;
            decoded         <= 1'b0;
            fetched         <= 1'b0;
            state           <= RUN;
          end
        end

        PASS, DROP: if (echo_end) state <= IDLE;

        // ---------------------------------------------------------------- link lost or chain disabled
        // A lost burst is declared missing through its close, and the event
        // glue turns its own open record into the missing event. A disable
        // is acted on here even when the enable has already risen again, so
        // the schedule is forgotten and a host disable declares nothing.
        LOST: begin
          lost       <= 1'b0;
          disabled   <= 1'b0;
          waiting    <= !disabled;
          epoch      <= epoch + 8'd1;
          burst_open <= 1'b0;
          state      <= IDLE;
          if (disabled) begin
            started       <= '0;
            refused_valid <= 1'b0;
          end
          if (burst_open) begin
            close_valid   <= 1'b1;
            close_tag     <= burst_tag;
            close_drop    <= 1'b1;
            close_missing <= !disabled || stopped;
            close_echoes  <= burst_count;
          end
        end

        // ---------------------------------------------------------------- missing burst of the schedule
        default: begin
          missing_valid <= 1'b1;
          if (missing_valid && missing_ready) begin
            missing_valid <= 1'b0;
            step          <= ADVANCE_CYCLE;
            decoded       <= 1'b0;
            fetched       <= 1'b0;
            state         <= RUN;
          end
        end
      endcase

      // A loss is acted on at the next echo boundary, so no echo is cut. An
      // enable that falls together with the active set marks a control
      // reset, whose open burst is declared missing like a lost one. A ring
      // flush drops the open burst in the same way, but the link stays up
      // for the overdue rule. These come after LOST, so an event in its
      // clock is kept for the next pass.
      if (link_seen && !link_up || enable_seen && !enable || ring_flush && !flush_seen) lost <= 1'b1;
      if (enable_seen && !enable) begin
        stopped  <= !geometry_active;
        disabled <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- registers of the open burst
  // open_valid is high only in OPEN, so the handshake alone enables them
  always_ff @(posedge clock) begin
    if (!reset && open_valid && open_ready) begin
      burst_subswath  <= work_subswath;
      burst_number    <= header_burst;
      burst_echoes    <= work_echoes;
      burst_tag       <= open_tag;
      echo_descriptor <= open_descriptor;
      echo_burst_tag  <= open_tag;
      early_keep      <= index_fits;
    end
  end

  assign pass_state      = state == PASS || early && early_keep;
  assign drop_state      = state == DROP || early && !early_keep;
  assign link_echo_ready = pass_state ? echo_ready
                         : drop_state || (state == IDLE && !echo_first && !lost);
  assign echo_valid      = pass_state && link_echo_valid;
  assign open_defer      = deferring;

  // ==========================================================================
  // Burst records
  // ==========================================================================
  always_comb begin
    open_descriptor = '{
      subswath:           work_subswath,
      burst_number:       header_burst,
      echoes:             work_echoes,
      log2_fft:           log2_fft,
      first_echo_number:  work_first,
      centre_echo_number: centre,
      walk_columns:       {product_high[11:0], product_low[31:28]},
      walk:               work_walk,
      reference_echo:     work_reference,
      geometry_version:   work_version,
      chain_epoch:        epoch
    };

    burst_record = '{
      subswath:      work_subswath,
      cycle_number:  record_cycle,
      first_line:    window_first_line,
      last_line:     window_last_line,
      lines:         window_lines,
      line_time:     window_line_time,
      close_line:    window_close_line,
      pitch:         work_pitch,
      host_centroid: work_centroid,
      rate:          work_rate,
      near_range:    work_near_range,
      bin_spacing:   work_spacing,
      chain_epoch:   epoch
    };
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================
  // The decision flags are formed a clock or more before they are used,
  // from values that must not change in between.
`ifndef SYNTHESIS
  always_ff @(posedge clock) begin
    if (!reset && state == DECIDE
        && {header_inside, header_same, header_refused}
           != {header_index < burst_echoes, {header_subswath, header_burst} == {burst_subswath, burst_number},
               refused_valid && refused_burst == {header_subswath, header_burst}})
      $fatal(1, "tw_burst_timing: echo decision flags differ from the header");
    if (!reset && open_valid && (state != OPEN || index_fits != (header_index < work_echoes)))
      $fatal(1, "tw_burst_timing: open handshake outside OPEN or index flag stale");
    if (!reset && state == RUN && step == WINDOW_HIGH_LINE && fetched
        && line_empty != ($signed(line) < $signed(window_first_line)))
      $fatal(1, "tw_burst_timing: empty-window flag stale");
  end
`endif

endmodule
