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
  input  logic        clock,
  input  logic        reset,
  input  logic        enable,
  input  logic        link_up,

  input  logic        geometry_active,
  input  geometry_t   geometry,
  input  grid_t       grid,

  // ---------------------------------------------------------------- echo stream, link side
  input  logic        link_echo_valid,
  output logic        link_echo_ready,
  input  logic        echo_first,
  input  logic        echo_last,
  // header word 1 bits 15:9 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] echo_header,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- echo stream, compressor side
  output logic        echo_valid,
  input  logic        echo_ready,
  output burst_desc_t echo_descriptor,
  output logic [3:0]  echo_burst_tag,

  // ---------------------------------------------------------------- corner turn slots
  output logic        open_valid,
  input  logic        open_ready,
  output burst_desc_t open_descriptor,
  output burst_info_t open_info,
  input  logic [3:0]  open_tag,

  output logic        close_valid,
  output logic [3:0]  close_tag,
  output logic        close_drop,
  output logic [8:0]  close_echoes,

  // ---------------------------------------------------------------- missing bursts
  output logic        missing_valid,
  input  logic        missing_ready,
  output burst_info_t missing_info,

  // ---------------------------------------------------------------- counter events
  output logic        echo_committed,
  output logic        burst_refused
);

  localparam logic [3:0] SETTLE_CLOCKS = 4'd8;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [4:0] {
    IDLE, DECIDE, CLOSE, SCHEDULE, ORDER, SETTLE, WALK, WALK_WAIT, WALK_ROUND,
    WINDOW_LOW, WINDOW_HIGH, WINDOW_CLOSE, WINDOW_DIVIDE, WINDOW_WAIT, WINDOW_EXACT, WINDOW_RESULT,
    WINDOW_APPLY,
    OPEN, PASS, DROP, LOST, MISSING_START, MISSING_SEND
  } state_t;

  state_t      state, settle_return, window_return, missing_back;
  logic [3:0]  settle_count;
  logic [2:0]  quiet;

  // ---------------------------------------------------------------- open burst
  logic        burst_open;
  logic [1:0]  burst_subswath;
  logic [11:0] burst_number;
  logic [8:0]  burst_echoes;
  logic [8:0]  burst_count;
  logic [3:0]  burst_tag;
  burst_info_t burst_info;

  // ---------------------------------------------------------------- schedule per subswath
  // Held in LUT RAM, with a second copy of the first echoes for the overdue scan
  logic [3:0]  started;
  logic [31:0] cycle_memory [SUBSWATHS];
  logic [31:0] first_memory [SUBSWATHS];
  logic [31:0] scan_memory  [SUBSWATHS];
  logic [31:0] next_cycle, next_first, scan_first;
  logic        schedule_write;

  // ---------------------------------------------------------------- rejoin and refusal
  logic        waiting;
  logic        lost;
  logic        link_seen, enable_seen;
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

  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      header_subswath <= echo_header[63:62];
      header_first    <= echo_header[61];
      header_last     <= echo_header[60];
      header_burst    <= echo_header[59:48];
      header_index    <= echo_header[40:32];
      header_number   <= echo_header[31:0];
    end
  end

  // ==========================================================================
  // Echo number estimate
  // ==========================================================================
  // Between echoes the estimate advances at the PRF, so a burst whose echoes
  // never come is still declared missing while the link is down.
  logic        estimate_valid;
  logic [31:0] estimate;
  logic [27:0] phase, phase_next;

  assign phase_next = phase + 28'(geometry.prf);

  always_ff @(posedge clock) begin
    if (reset || !enable) begin
      estimate_valid <= 1'b0;
      phase          <= '0;
    end else if (state == DECIDE) begin
      estimate_valid <= 1'b1;
      estimate       <= header_number;
      phase          <= '0;
    end else if (phase_next >= 28'(CLOCK_HZ)) begin
      phase    <= phase_next - 28'(CLOCK_HZ);
      estimate <= estimate + 32'd1;
    end else begin
      phase <= phase_next;
    end
  end

  // ---------------------------------------------------------------- overdue bursts, one subswath a clock
  // A burst is overdue two echoes after its first scheduled echo while the
  // link is down, and two echoes after its last one while the link is up.
  logic [1:0]  scan, scan_late, scan_due;
  logic [31:0] late_echo;
  logic        late_started, missing_due;

  always_ff @(posedge clock) begin
    if (reset) begin
      scan        <= '0;
      missing_due <= 1'b0;
    end else begin
      scan         <= scan + 2'd1;
      scan_late    <= scan;
      late_started <= started[scan];
      late_echo    <= scan_first + 32'(LATE_ECHOES)
                      + (link_up ? 32'(geometry.subswath[scan].echoes) : 32'd0);
      scan_due     <= scan_late;
      missing_due  <= estimate_valid && late_started && $signed(estimate - late_echo) >= 0;
    end
  end

  // ==========================================================================
  // Geometry of the burst being worked on
  // ==========================================================================
  subswath_geometry_t work;
  logic [31:0]        work_cycle, work_origin;
  logic [7:0]         work_version;
  grid_t              work_grid;
  logic [1:0]         work_subswath;
  logic [31:0]        work_first, work_number;
  logic [31:0]        window_first;

  // ---------------------------------------------------------------- derived values, settled in SETTLE_CLOCKS
  logic [3:0]         log2_fft;
  logic [7:0]         centre_index;
  logic [31:0]        centre, reference_offset;
  logic signed [51:0] window_base;

  function automatic logic [51:0] magnitude(input logic signed [51:0] value);
    return value[51] ? 52'(-value) : 52'(value);
  endfunction

  always_ff @(posedge clock) begin
    if (work.echoes <= 9'd64)       log2_fft <= 4'd6;
    else if (work.echoes <= 9'd128) log2_fft <= 4'd7;
    else                            log2_fft <= 4'd8;
    centre_index     <= work.echoes <= 9'd64  ? 8'(10'd32  - ((10'd64  - 10'(work.echoes)) >> 1))
                      : work.echoes <= 9'd128 ? 8'(10'd64  - ((10'd128 - 10'(work.echoes)) >> 1))
                      :                         8'(10'd128 - ((10'd256 - 10'(work.echoes)) >> 1));
    centre           <= window_first + 32'(centre_index);
    reference_offset <= centre - work.reference_echo;
    window_base      <= $signed({4'b0, centre, 16'h0000}) - $signed({4'b0, work_grid.origin});
  end

  // ==========================================================================
  // Divider and multiplier
  // ==========================================================================
  logic        divide_start, divide_done;
  logic [51:0] dividend, quotient;
  logic [31:0] divisor, remainder;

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

  // Shift-and-add with the multiplier in the low half of the product
  logic [63:0] product;
  logic [31:0] multiplicand;
  logic [32:0] partial_product;
  logic [43:0] rounded;
  logic [15:0] walk_columns;
  logic        product_negative;
  logic [5:0]  multiply_count;

  assign partial_product = {1'b0, product[63:32]} + (product[0] ? {1'b0, multiplicand} : 33'd0);
  assign rounded         = product_negative ? 44'h800_0000 - product[43:0]
                                          : product[43:0] + 44'h800_0000;

  function automatic logic [31:0] absolute(input logic [31:0] value);
    return value[31] ? 32'(-value) : value;
  endfunction

  // ---------------------------------------------------------------- division results
  typedef enum logic [1:0] {STEP_CYCLE, STEP_LOW, STEP_HIGH, STEP_CLOSE} step_t;

  step_t              window_step;
  logic signed [51:0] numerator;
  logic               numerator_negative, inexact, off_schedule;
  logic signed [52:0] ceiling;
  logic [31:0]        floor_line, excess;
  logic signed [47:0] low_offset;
  logic [31:0]        window_first_line, window_last_line, window_close_line;
  logic [47:0]        window_line_time;
  logic [7:0]         window_lines;
  burst_info_t        scheduled_info;

  // ---------------------------------------------------------------- place of the burst on its schedule
  // An opened burst and a missing one both move their subswath on by one
  // cycle, from the burst's own cycle and first echo.
  logic        order_started, order_behind, order_skipped;
  logic [1:0]  load_subswath;
  logic [31:0] following_cycle, following_first;

  subswath_geometry_t loaded;

  assign load_subswath   = state == IDLE ? scan_due : header_subswath;
  assign loaded          = geometry.subswath[load_subswath];
  assign following_cycle = (state == OPEN ? work_number : next_cycle) + 32'd1;
  assign following_first = (state == OPEN ? work_first : next_first) + work_cycle;

  assign next_cycle     = cycle_memory[work_subswath];
  assign next_first     = first_memory[work_subswath];
  assign scan_first     = scan_memory[scan];
  assign schedule_write = !reset && (state == OPEN ? open_valid && open_ready
                                                   : state == MISSING_SEND && !missing_valid);

  always_ff @(posedge clock) begin
    if (schedule_write) begin
      cycle_memory[work_subswath] <= following_cycle;
      first_memory[work_subswath] <= following_first;
      scan_memory[work_subswath]  <= following_first;
    end
  end

  always_ff @(posedge clock) begin
    order_started <= started[work_subswath];
    order_behind  <= $signed(work_number - next_cycle) < 0;
    order_skipped <= work_number != next_cycle;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic               echo_end;
  logic signed [33:0] schedule_offset;

  assign schedule_offset = $signed({2'b00, work_first}) - $signed({2'b00, work_origin})
                         - $signed({2'b00, work.burst_offset});

  assign echo_end = link_echo_valid && link_echo_ready && echo_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      state          <= IDLE;
      burst_open     <= 1'b0;
      started        <= '0;
      waiting        <= 1'b0;
      lost           <= 1'b0;
      link_seen      <= 1'b0;
      enable_seen    <= 1'b0;
      epoch          <= '0;
      refused_valid  <= 1'b0;
      open_valid     <= 1'b0;
      close_valid    <= 1'b0;
      missing_valid  <= 1'b0;
      divide_start   <= 1'b0;
      echo_committed <= 1'b0;
      burst_refused  <= 1'b0;
      quiet          <= '1;
    end else begin
      divide_start   <= 1'b0;
      close_valid    <= 1'b0;
      echo_committed <= 1'b0;
      burst_refused  <= 1'b0;
      link_seen      <= link_up;
      enable_seen    <= enable;

      // The overdue pipeline is three clocks long, so it is trusted again only
      // after it has seen the schedule that the last burst left.
      if (state != IDLE)   quiet <= '1;
      else if (quiet != 0) quiet <= quiet - 3'd1;

      // A loss is acted on at the next echo boundary, so no echo is cut
      if (link_seen && !link_up || enable_seen && !enable) lost <= 1'b1;

      case (state)
        IDLE: begin
          if (lost) begin
            state <= LOST;
          end else if (!enable) begin
            started       <= '0;
            waiting       <= 1'b0;
            refused_valid <= 1'b0;
          end else if (link_echo_valid && echo_first) begin
            state <= DECIDE;
          end else if (missing_due && quiet == 0 && geometry_active) begin
            work          <= loaded;
            work_cycle    <= geometry.cycle;
            work_grid     <= grid;
            work_subswath <= scan_due;
            missing_back  <= IDLE;
            state         <= MISSING_START;
          end
        end

        // ---------------------------------------------------------------- one committed echo
        // The geometry is taken in every case, so its load enable is the
        // state alone and not the outcome below.
        DECIDE: begin
          waiting       <= waiting && !header_first;
          work          <= loaded;
          work_cycle    <= geometry.cycle;
          work_origin   <= geometry.schedule_origin;
          work_version  <= geometry.version;
          work_grid     <= grid;
          work_subswath <= header_subswath;
          work_first    <= header_number - 32'(header_index);
          if (!geometry_active || waiting && !header_first) begin
            state <= DROP;
          end else if (refused_valid && refused_burst == {header_subswath, header_burst}) begin
            state <= DROP;
          end else if (burst_open && {burst_subswath, burst_number} != {header_subswath, header_burst}) begin
            state <= CLOSE;
          end else if (burst_open) begin
            state <= header_index < burst_echoes ? PASS : DROP;
          end else begin
            state <= SCHEDULE;
          end
        end

        CLOSE: begin
          close_valid  <= 1'b1;
          close_tag    <= burst_tag;
          close_drop   <= 1'b0;
          close_echoes <= burst_count;
          burst_open   <= 1'b0;
          state        <= DECIDE;
        end

        // ---------------------------------------------------------------- cycle number from the first echo
        SCHEDULE: begin
          numerator   <= 52'(schedule_offset);
          divisor     <= work_cycle;
          window_step <= STEP_CYCLE;
          state       <= WINDOW_DIVIDE;
        end

        // Bursts skipped on the schedule are declared first, one at a time
        ORDER: begin
          if (off_schedule || order_started && order_behind) begin
            refused_valid <= 1'b1;
            refused_burst <= {header_subswath, header_burst};
            burst_refused <= 1'b1;
            state         <= DROP;
          end else if (order_started && order_skipped) begin
            missing_back <= ORDER;
            state        <= MISSING_START;
          end else begin
            window_first  <= work_first;
            settle_count  <= SETTLE_CLOCKS;
            settle_return <= WALK;
            state         <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd0) state <= settle_return;
        end

        // ---------------------------------------------------------------- D_b = rnd(w (n_c - n_ref), 28)
        WALK: begin
          product_negative <= work.walk[31] ^ reference_offset[31];
          multiplicand     <= absolute(work.walk);
          product          <= {32'b0, absolute(reference_offset)};
          multiply_count   <= 6'd32;
          state            <= WALK_WAIT;
        end

        WALK_WAIT: begin
          if (multiply_count != 6'd0) product <= {partial_product, product[31:1]};
          multiply_count <= multiply_count - 6'd1;
          if (multiply_count == 6'd0) state <= WALK_ROUND;
        end

        WALK_ROUND: begin
          walk_columns  <= 16'(rounded >> 28);
          window_return <= OPEN;
          state         <= WINDOW_LOW;
        end

        // ---------------------------------------------------------------- line window and closing line
        // The closing line is divided before the last line, because its
        // numerator is the low one plus a cycle and one adder serves all three.
        WINDOW_LOW: begin
          numerator   <= window_base + 52'($signed(work.window_low));
          divisor     <= work_grid.pitch;
          window_step <= STEP_LOW;
          state       <= WINDOW_DIVIDE;
        end

        WINDOW_CLOSE: begin
          numerator   <= numerator + $signed({4'b0, work_cycle, 16'h0000});
          window_step <= STEP_CLOSE;
          state       <= WINDOW_DIVIDE;
        end

        WINDOW_HIGH: begin
          numerator   <= window_base + 52'($signed(work.window_high));
          window_step <= STEP_HIGH;
          state       <= WINDOW_DIVIDE;
        end

        WINDOW_DIVIDE: begin
          numerator_negative <= numerator < 0;
          dividend           <= magnitude(numerator);
          divide_start       <= 1'b1;
          state              <= WINDOW_WAIT;
        end

        WINDOW_WAIT: if (divide_done) state <= WINDOW_EXACT;

        WINDOW_EXACT: begin
          inexact <= remainder != '0;
          state   <= WINDOW_RESULT;
        end

        WINDOW_RESULT: begin
          ceiling    <= numerator_negative ? -$signed({1'b0, quotient})
                                           : $signed({1'b0, quotient}) + 53'(inexact);
          floor_line <= numerator_negative ? 32'(-quotient) - 32'(inexact) : quotient[31:0];
          excess     <= inexact ? divisor - remainder : 32'd0;
          low_offset <= 48'($signed(work.window_low) - numerator);
          state      <= WINDOW_APPLY;
          if (window_step == STEP_CYCLE) begin
            work_number   <= numerator_negative ? 32'(-quotient) : quotient[31:0];
            off_schedule  <= inexact;
            settle_count  <= 4'd2;
            settle_return <= ORDER;
            state         <= SETTLE;
          end
        end

        // A window that starts below line 0 starts at line 0, whose time
        // is T_0, so its offset from the centre is A_lo less the numerator.
        WINDOW_APPLY: begin
          case (window_step)
            STEP_LOW: begin
              window_first_line <= ceiling < 0 ? 32'd0 : 32'(ceiling);
              window_line_time  <= ceiling <= 0 ? low_offset
                                 : 48'($signed(work.window_low) + $signed({16'b0, excess}));
              state             <= WINDOW_CLOSE;
            end
            STEP_CLOSE: begin
              window_close_line <= ceiling < 0 ? 32'd0 : 32'(ceiling);
              state             <= WINDOW_HIGH;
            end
            default: begin
              window_last_line <= floor_line;
              window_lines     <= $signed(floor_line) < $signed(window_first_line) ? 8'd0
                                : 8'(floor_line - window_first_line + 32'd1);
              state            <= window_return;
            end
          endcase
        end

        // ---------------------------------------------------------------- slot in the corner turn
        OPEN: begin
          open_valid <= 1'b1;
          if (open_valid && open_ready) begin
            open_valid                <= 1'b0;
            burst_open                <= 1'b1;
            burst_subswath            <= work_subswath;
            burst_number              <= header_burst;
            burst_echoes              <= work.echoes;
            burst_count               <= '0;
            burst_tag                 <= open_tag;
            burst_info                <= open_info;
            for (int s = 0; s < SUBSWATHS; s++) begin
              if (work_subswath == 2'(s)) started[s] <= 1'b1;
            end
            echo_descriptor           <= open_descriptor;
            echo_burst_tag            <= open_tag;
            state                     <= header_index < work.echoes ? PASS : DROP;
          end
        end

        // ---------------------------------------------------------------- echo transfer
        PASS: begin
          if (link_echo_valid && link_echo_ready && echo_first) begin
            burst_count    <= burst_count + 9'd1;
            echo_committed <= 1'b1;
          end
          if (echo_end) begin
            state <= IDLE;
            if (header_last) begin
              close_valid  <= 1'b1;
              close_tag    <= burst_tag;
              close_drop   <= 1'b0;
              close_echoes <= burst_count + 9'(echo_first);
              burst_open   <= 1'b0;
            end
          end
        end

        DROP: if (echo_end) state <= IDLE;

        // ---------------------------------------------------------------- link lost or chain disabled
        LOST: begin
          lost       <= 1'b0;
          waiting    <= 1'b1;
          epoch      <= epoch + 8'd1;
          burst_open <= 1'b0;
          state      <= IDLE;
          if (burst_open) begin
            close_valid  <= 1'b1;
            close_tag    <= burst_tag;
            close_drop   <= 1'b1;
            close_echoes <= burst_count;
          end
          if (burst_open && enable) begin
            missing_info  <= burst_info;
            missing_valid <= 1'b1;
            missing_back  <= IDLE;
            state         <= MISSING_SEND;
          end
        end

        // ---------------------------------------------------------------- missing burst of the schedule
        MISSING_START: begin
          window_first  <= next_first;
          settle_count  <= SETTLE_CLOCKS;
          settle_return <= WINDOW_LOW;
          window_return <= MISSING_SEND;
          state         <= SETTLE;
        end

        default: begin
          if (!missing_valid) begin
            missing_info              <= scheduled_info;
            missing_valid             <= 1'b1;
          end else if (missing_ready) begin
            missing_valid <= 1'b0;
            settle_count  <= 4'd2;
            settle_return <= missing_back;
            state         <= SETTLE;
          end
        end
      endcase
    end
  end

  assign link_echo_ready = state == PASS ? echo_ready
                         : state == DROP || (state == IDLE && !echo_first && !lost);
  assign echo_valid      = state == PASS && link_echo_valid;

  // ==========================================================================
  // Burst records
  // ==========================================================================
  always_comb begin
    open_descriptor = '{
      subswath:           work_subswath,
      burst_number:       header_burst,
      echoes:             work.echoes,
      log2_fft:           log2_fft,
      first_echo_number:  work_first,
      centre_echo_number: centre,
      walk_columns:       walk_columns,
      walk:               work.walk,
      reference_echo:     work.reference_echo,
      geometry_version:   work_version,
      chain_epoch:        epoch
    };

    scheduled_info = '{
      subswath:      work_subswath,
      cycle_number:  next_cycle,
      first_line:    window_first_line,
      last_line:     window_last_line,
      lines:         window_lines,
      line_time:     window_lines == '0 ? 48'd0 : window_line_time,
      close_line:    window_close_line,
      pitch:         work_grid.pitch,
      host_centroid: work.centroid,
      rate:          work.rate,
      near_range:    work.near_range,
      bin_spacing:   work.bin_spacing,
      chain_epoch:   epoch
    };

    open_info              = scheduled_info;
    open_info.cycle_number = work_number;
  end

endmodule
