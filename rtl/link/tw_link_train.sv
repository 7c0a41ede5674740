// ============================================================================
// tw_link_train.sv : tap search, word alignment and lane deskew
// ============================================================================

module tw_link_train #(
  parameter int SETTLE_CYCLES = 8,
  parameter int CHECK_WORDS   = 16,
  parameter int MINIMUM_EYE   = 10,
  parameter int RETRY_WAIT    = 128,
  parameter int RETRY_LIMIT   = 64
) (
  input  logic                link_clock,
  input  logic                restart,
  input  logic [3:0][3:0]     lane_bits,
  output logic [3:0]          delay_load_n,
  output logic [3:0]          delay_move,
  output logic [3:0]          delay_direction,
  output logic [3:0][6:0]     lane_delay,
  output logic                trained,
  output logic [15:0]         word,
  output logic                word_valid
);

  localparam logic [3:0] IDLE_NIBBLE = 4'b1100;

  // sync 0 (0x1ACF) as seen on lanes 3 to 0
  localparam logic [15:0] SYNC_NIBBLES = {4'b0111, 4'b0011, 4'b0101, 4'b1001};

  function automatic logic is_rotation(logic [3:0] nibble);
    return nibble == 4'b1100 || nibble == 4'b0110 || nibble == 4'b0011 || nibble == 4'b1001;
  endfunction

  // ==========================================================================
  // Lane registers and word alignment
  // ==========================================================================

  logic [3:0][3:0] raw;
  logic [3:0][3:0] raw_last;
  logic [3:0][1:0] slip;
  logic [3:0][3:0] aligned;
  logic [3:0][5:0][3:0] history;

  always_ff @(posedge link_clock) begin
    raw      <= lane_bits;
    raw_last <= raw;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] window;
      window        = {raw_last[lane], raw[lane]};
      aligned[lane] = window[7 - slip[lane] -: 4];
    end
  end

  // sync_miss[lane] is history[lane][0] against the lane's sync nibble,
  // compared as the nibble enters the history
  logic [3:0] sync_miss;

  always_ff @(posedge link_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      history[lane]   <= {history[lane][4:0], aligned[lane]};
      sync_miss[lane] <= aligned[lane] != SYNC_NIBBLES[4 * lane +: 4];
    end
  end

  // ==========================================================================
  // Training sequence
  // ==========================================================================

  typedef enum logic [4:0] {
    T_LOAD, T_SETTLE, T_CHECK, T_RECORD, T_RETRY, T_STEP, T_CENTRE_LOAD, T_CENTRE_MOVE,
    T_CENTRE_COUNT, T_CENTRE_TEST, T_CENTRE_WAIT, T_ALIGN, T_ALIGN_SETTLE, T_ALIGN_CHECK,
    T_ALIGN_RETRY, T_ARM, T_DESKEW, T_TRAINED
  } train_state_t;

  train_state_t    state;
  logic [8:0]      timer;
  logic            timer_done;
  logic            timer_load;
  logic [8:0]      timer_length;
  logic [6:0]      tap;
  logic            last_tap;
  logic [6:0]      retries;
  logic            retry_left;
  logic [3:0]      pass;
  logic [3:0]      pass_checked;
  logic            none_passed;
  logic [3:0][3:0] reference;
  logic [3:0][6:0] run_start;
  logic [3:0][7:0] run_length;
  logic [3:0]      run_longest;
  logic [3:0]      run_empty;
  logic [3:0][6:0] best_start;
  logic [3:0][7:0] best_length;
  logic [3:0][6:0] target;
  logic [3:0]      centred;
  logic            eye_small;
  logic [3:0]      lane_idle;
  logic            all_idle;
  logic [3:0]      departed;
  logic [3:0][2:0] age;
  logic [3:0][2:0] skew;

  // deskew decision
  logic [3:0]      departing;
  logic [3:0]      departed_next;
  logic            deciding;
  logic            deskew_fault;
  logic            decided;
  logic            faulted;

  always_comb begin
    departing    = '0;
    deskew_fault = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      departing[lane] = !departed[lane] && !lane_idle[lane];
      if (departing[lane] && sync_miss[lane]) deskew_fault = 1'b1;
      if (departed[lane] && age[lane] > 3'd2) deskew_fault = 1'b1;
    end
    departed_next = departed | departing;
    deciding      = departed_next == 4'b1111 && !deskew_fault;
  end

  // The decision is registered and acted on a clock later, so the deskew
  // flags reach only these two flops.
  always_ff @(posedge link_clock) begin
    decided <= state == T_DESKEW && deciding;
    faulted <= state == T_DESKEW && deskew_fault;
  end

  // Flags for the sequence below are registered a clock ahead, so every
  // transition depends on the state and one flop.
  always_ff @(posedge link_clock) begin
    eye_small  <= best_length[0] < 8'(MINIMUM_EYE) || best_length[1] < 8'(MINIMUM_EYE) ||
                  best_length[2] < 8'(MINIMUM_EYE) || best_length[3] < 8'(MINIMUM_EYE);
    last_tap   <= tap == 7'd127;
    retry_left <= retries != 7'(RETRY_LIMIT);
    all_idle   <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      run_longest[lane] <= run_length[lane] >= best_length[lane];
      run_empty[lane]   <= run_length[lane] == '0;
      centred[lane]     <= lane_delay[lane] == target[lane];
      lane_idle[lane]   <= aligned[lane] == IDLE_NIBBLE;
      if (aligned[lane] != IDLE_NIBBLE) all_idle <= 1'b0;
    end
  end

  // pass flags after this clock's check word
  always_comb
    for (int lane = 0; lane < 4; lane++)
      pass_checked[lane] = pass[lane] && raw[lane] == reference[lane] && is_rotation(reference[lane]);

  // ==========================================================================
  // Sequence timer
  // ==========================================================================

  // A timer started for n clocks is loaded with n - 2 and counts down to -1,
  // where it stops, so its sign bit is the done flag from the n-th clock
  // after the load on. The load follows the state and registered flags only,
  // and states that leave the timer unused load it anyway, to keep the deskew
  // decision off this path.
  function automatic logic [8:0] timer_count(input int cycles);
    return 9'(cycles - 2);
  endfunction

  if (SETTLE_CYCLES < 1 || SETTLE_CYCLES > 257 || CHECK_WORDS < 1 || CHECK_WORDS > 257
      || RETRY_WAIT < 1 || RETRY_WAIT > 257) begin : g_timer_range
    $error("tw_link_train: timer lengths must lie in 1 to 257");
  end

  assign timer_done = timer[8];

  always_comb begin
    timer_load   = 1'b0;
    timer_length = timer_count(SETTLE_CYCLES);
    case (state)
      T_LOAD, T_RETRY, T_STEP:
        timer_load = timer_done;

      T_SETTLE, T_ALIGN_SETTLE: begin
        timer_load   = timer_done;
        timer_length = timer_count(CHECK_WORDS);
      end

      T_RECORD: begin
        timer_load = 1'b1;
        if (none_passed && retry_left) timer_length = timer_count(RETRY_WAIT);
        else if (last_tap)             timer_length = timer_count(4);
        else                           timer_length = timer_count(2);
      end

      T_CENTRE_LOAD: begin
        timer_load   = timer_done;
        timer_length = timer_count(4);
      end

      T_CENTRE_TEST:
        timer_load = 1'b1;

      T_ALIGN: begin
        timer_load   = 1'b1;
        timer_length = timer_count(4);
      end

      T_ALIGN_CHECK: begin
        timer_load = !all_idle || timer_done;
        if (all_idle)        timer_length = timer_count(16);
        else if (retry_left) timer_length = timer_count(RETRY_WAIT);
        else                 timer_length = timer_count(4);
      end

      T_ARM: begin
        timer_load   = !all_idle;
        timer_length = timer_count(16);
      end

      T_DESKEW: begin
        timer_load   = 1'b1;
        timer_length = timer_count(16);
      end

      default: ;
    endcase
  end

  always_ff @(posedge link_clock)
    if (restart)          timer <= timer_count(4);
    else if (timer_load)  timer <= timer_length;
    else if (!timer_done) timer <= timer - 1'b1;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge link_clock) begin
    delay_move      <= '0;
    delay_direction <= '0;

    if (restart) begin
      state        <= T_LOAD;
      tap          <= '0;
      retries      <= '0;
      delay_load_n <= '0;
      slip         <= '0;
      skew         <= '0;
      trained      <= 1'b0;
      departed     <= '0;
      age          <= '0;
    end else begin
      case (state)
        // scan from tap 0
        T_LOAD: begin
          delay_load_n <= '0;
          tap          <= '0;
          run_length   <= '0;
          best_length  <= '0;
          if (timer_done) begin
            delay_load_n <= '1;
            state        <= T_SETTLE;
          end
        end

        T_SETTLE: begin
          pass        <= '1;
          none_passed <= 1'b0;
          reference   <= raw;
          if (timer_done) state <= T_CHECK;
        end

        T_CHECK: begin
          pass        <= pass_checked;
          none_passed <= pass_checked == '0;
          if (timer_done) state <= T_RECORD;
        end

        // When every lane fails at once a frame is the likely cause, because
        // the lane skews spread the eye edges. The tap is checked again in a
        // later idle gap, and the retries span more than one frame.
        T_RECORD: begin
          if (none_passed && retry_left) begin
            retries <= retries + 1'b1;
            state   <= T_RETRY;
          end else begin
            retries <= '0;
            for (int lane = 0; lane < 4; lane++) begin
              if (pass[lane]) begin
                run_length[lane] <= run_length[lane] + 1'b1;
                if (run_empty[lane]) run_start[lane] <= tap;
                if (run_longest[lane]) begin
                  best_length[lane] <= run_length[lane] + 1'b1;
                  best_start[lane]  <= run_empty[lane] ? tap : run_start[lane];
                end
              end else begin
                run_length[lane] <= '0;
              end
            end
            state <= last_tap ? T_CENTRE_LOAD : T_STEP;
          end
        end

        T_RETRY:
          if (timer_done) state <= T_SETTLE;

        // MOVE acts on its falling edge
        T_STEP: begin
          delay_move <= timer_done ? 4'b0000 : 4'b1111;
          if (timer_done) begin
            tap   <= tap + 1'b1;
            state <= T_SETTLE;
          end
        end

        // return to tap 0 and step each lane to the middle of its widest eye
        T_CENTRE_LOAD: begin
          for (int lane = 0; lane < 4; lane++)
            target[lane] <= best_start[lane] + 7'(best_length[lane] >> 1);
          delay_load_n <= '0;
          lane_delay   <= '0;
          if (timer_done) begin
            if (eye_small) begin
              state <= T_LOAD;
            end else begin
              delay_load_n <= '1;
              state        <= T_CENTRE_MOVE;
            end
          end
        end

        // one step every three clocks, so the centred flags are current
        T_CENTRE_MOVE: begin
          delay_move <= ~centred;
          state      <= T_CENTRE_COUNT;
        end

        T_CENTRE_COUNT: begin
          for (int lane = 0; lane < 4; lane++)
            if (!centred[lane]) lane_delay[lane] <= lane_delay[lane] + 1'b1;
          state <= T_CENTRE_TEST;
        end

        T_CENTRE_TEST:
          state <= (centred == 4'b1111) ? T_CENTRE_WAIT : T_CENTRE_MOVE;

        T_CENTRE_WAIT:
          if (timer_done) state <= T_ALIGN;

        // pick the slip that shows 1100 on every lane
        T_ALIGN: begin
          for (int lane = 0; lane < 4; lane++) begin
            logic [7:0] window;
            window = {raw[lane], raw[lane]};
            for (int offset = 0; offset < 4; offset++)
              if (window[7 - offset -: 4] == IDLE_NIBBLE) slip[lane] <= 2'(offset);
          end
          state <= T_ALIGN_SETTLE;
        end

        T_ALIGN_SETTLE:
          if (timer_done) state <= T_ALIGN_CHECK;

        T_ALIGN_CHECK:
          if (!all_idle) begin
            retries <= retries + 1'b1;
            state   <= retry_left ? T_ALIGN_RETRY : T_LOAD;
          end else if (timer_done) begin
            retries <= '0;
            state   <= T_ARM;
          end

        T_ALIGN_RETRY:
          if (timer_done) state <= T_ALIGN;

        // wait for idle on every lane, then for the first sync word
        T_ARM: begin
          departed <= '0;
          age      <= '0;
          if (all_idle && timer_done) state <= T_DESKEW;
        end

        T_DESKEW: begin
          departed <= departed_next;
          for (int lane = 0; lane < 4; lane++)
            if (departed[lane]) age[lane] <= age[lane] + 1'b1;
          if (faulted) begin
            state <= T_ARM;
          end else if (decided) begin
            for (int lane = 0; lane < 4; lane++) skew[lane] <= age[lane] + 3'd2;
            trained <= 1'b1;
            state   <= T_TRAINED;
          end
        end

        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Deskewed word
  // ==========================================================================

  // Lane l carries word bit 4 k + l in nibble bit k. The skew is set a clock
  // after the deciding clock, two words deeper than the sync nibbles sat on
  // the deciding clock, so the first sync word is the first word out.
  always_ff @(posedge link_clock) begin
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 4; k++) word[4 * k + lane] <= history[lane][skew[lane]][k];
    word_valid <= !restart && state == T_TRAINED;
  end

endmodule
