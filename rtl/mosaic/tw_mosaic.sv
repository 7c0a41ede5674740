// ============================================================================
// tw_mosaic.sv : mosaic look summation, line closing and readout
// ============================================================================

module tw_mosaic
#(
  parameter logic POLARIZATION = 1'b0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         ring_flush,

  input  logic [31:0]  grid_pitch,
  input  logic [7:0]   output_offset,

  input  logic         update_valid,
  output logic         update_ready,
  input  logic [35:0]  update_power,
  input  logic [31:0]  update_line,
  input  logic [11:0]  update_column,
  input  logic [1:0]   update_subswath,

  input  logic         event_valid,
  output logic         event_ready,
  input  logic         event_missing,
  input  logic [1:0]   event_subswath,
  input  logic [31:0]  event_first_line,
  input  logic [31:0]  event_last_line,
  input  logic [31:0]  event_close_line,
  input  logic [47:0]  event_line_time,
  input  logic [15:0]  event_replaced,
  input  logic [7:0]   event_version,

  output logic         request_valid,
  input  logic         request_ready,
  output logic         request_write,
  output logic [20:0]  request_address,
  output logic [35:0]  request_data,
  output logic [7:0]   request_tag,
  input  logic         response_valid,
  input  logic [35:0]  response_data,
  input  logic [7:0]   response_tag,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [7:0]   line_data,
  output logic         line_first,
  output logic         line_last,
  output logic [127:0] line_header,

  output logic         clearing,
  output logic [2:0]   errors
);

  localparam int ENTRIES = 16;
  localparam logic [5:0]  LAST_SLOT   = 6'(tw_pkg::LINE_SLOTS - 1);
  localparam logic [11:0] LAST_COLUMN = 12'(tw_pkg::RANGE_BINS - 1);
  localparam logic [31:0] SLOT_COUNT  = 32'(tw_pkg::LINE_SLOTS);

  // The fence read takes a word past the 42 slots of subswath 0, which only
  // the clear writes, so it never reads a word whose write is still in flight.
  localparam logic [18:0] FENCE_WORD  = 19'(tw_pkg::LINE_SLOTS * tw_pkg::RANGE_BINS);

  // ==========================================================================
  // Slot arithmetic
  // ==========================================================================
  // j mod 42 is formed from j mod 2 and j mod 21. Because 64 is 1 mod 21,
  // the sum of the 6-bit digits of j leaves the same remainder as j, and a
  // second fold and at most three subtractions of 21 finish it.
  function automatic logic [16:0] fold_partial(input logic [31:0] line);
    fold_partial = {line[0], 8'(line[5:0]) + 8'(line[11:6]) + 8'(line[17:12]),
                    8'(line[23:18]) + 8'(line[29:24]) + 8'(line[31:30])};
  endfunction

  function automatic logic [7:0] fold_finish(input logic [16:0] partial);
    logic [8:0] sum;
    sum = 9'(partial[15:8]) + 9'(partial[7:0]);
    fold_finish = {partial[16], 7'(sum[5:0]) + 7'(sum[8:6])};
  endfunction

  // folded = {j mod 2, a value of at most 67 that is j mod 21}
  function automatic logic [5:0] slot_of_fold(input logic [7:0] folded);
    logic [5:0] remainder;
    if      (folded[6:0] >= 7'd63) remainder = 6'(folded[6:0] - 7'd63);
    else if (folded[6:0] >= 7'd42) remainder = 6'(folded[6:0] - 7'd42);
    else if (folded[6:0] >= 7'd21) remainder = 6'(folded[6:0] - 7'd21);
    else                           remainder = 6'(folded[6:0]);
    slot_of_fold = remainder + (remainder[0] == folded[7] ? 6'd0 : 6'd21);
  endfunction

  function automatic logic [16:0] slot_offset(input logic [5:0] slot, input logic [11:0] column);
    slot_offset = {slot, 11'b0} + {1'b0, slot, 10'b0} + 17'(column);
  endfunction

  // key = {subswath, slot * 3072 + column}; the accumulator base fills bits 20:19
  function automatic logic [20:0] word_address(input logic [18:0] key);
    word_address = {2'b11, key};
  endfunction

  // ==========================================================================
  // Line state of each subswath
  // ==========================================================================
  logic [3:0]       started, drained;
  logic [3:0][31:0] next_line, close_line;
  logic [3:0][5:0]  next_slot;
  logic [3:0][47:0] line_time;
  logic [3:0][4:0]  mark;

  typedef enum logic [3:0] {EV_IDLE, EV_START, EV_PARTIAL, EV_FOLD, EV_SLOT, EV_CHECK, EV_LOOP, EV_READ,
                            EV_HOLD, EV_WRITE, EV_FINISH} event_state_t;
  typedef enum logic [2:0] {RO_IDLE, RO_RECORD, RO_HOLD, RO_HEADER, RO_LINE, RO_CONFIRM} readout_state_t;

  event_state_t   event_state;
  readout_state_t readout_state;
  logic [1:0]     es, readout_subswath;
  logic           event_enter, event_done;
  logic [31:0]    event_start_line;
  logic           readout_step, readout_advance;

  // ==========================================================================
  // Admission pipeline
  // ==========================================================================
  // Stages move only into an empty stage, so the pipeline takes an update
  // every second clock and stage C never acts while stage B compares.
  logic        a_valid, f_valid, g_valid, s_valid, b_valid, c_valid;
  logic [1:0]  a_subswath, f_subswath, g_subswath, s_subswath, b_subswath;
  logic [31:0] a_line, f_line, g_line, s_line, b_line;
  logic [11:0] a_column, f_column, g_column, s_column;
  logic [35:0] a_power, f_power, g_power, s_power, b_power, c_power;
  logic [16:0] f_partial;
  logic [7:0]  g_fold;
  logic [5:0]  s_slot;
  logic [18:0] b_key, c_key;
  logic        c_hit;
  logic [3:0]  c_index;

  logic        event_busy, pipeline_empty;
  logic        b_late, b_fits, b_stuck, b_checked, b_move, b_drop, b_load;
  logic        c_hit_now, c_full, c_act, c_allocate;
  logic [15:0] b_match;
  logic        b_hit;
  logic [3:0]  b_index;

  assign pipeline_empty = !(a_valid || f_valid || g_valid || s_valid || b_valid || c_valid);
  assign update_ready   = !reset && !a_valid && !event_valid && !event_busy && !clearing;

  always_ff @(posedge clock) begin
    if (reset) begin
      a_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (update_valid && update_ready) a_valid <= 1'b1;
      else if (!f_valid)                a_valid <= 1'b0;
      if (a_valid && !f_valid)          f_valid <= 1'b1;
      else if (!g_valid)                f_valid <= 1'b0;
      if (f_valid && !g_valid)          g_valid <= 1'b1;
      else if (!s_valid)                g_valid <= 1'b0;
      if (g_valid && !s_valid)          s_valid <= 1'b1;
      else if (b_load || !s_valid)     s_valid <= 1'b0;
    end

    if (update_valid && update_ready) begin
      a_subswath <= update_subswath;
      a_line     <= update_line;
      a_column   <= update_column;
      a_power    <= update_power;
    end
    if (a_valid && !f_valid) begin
      f_subswath <= a_subswath;
      f_line     <= a_line;
      f_column   <= a_column;
      f_power    <= a_power;
      f_partial  <= fold_partial(a_line);
    end
    if (f_valid && !g_valid) begin
      g_subswath <= f_subswath;
      g_line     <= f_line;
      g_column   <= f_column;
      g_power    <= f_power;
      g_fold     <= fold_finish(f_partial);
    end
    if (g_valid && !s_valid) begin
      s_subswath <= g_subswath;
      s_line     <= g_line;
      s_column   <= g_column;
      s_power    <= g_power;
      s_slot     <= slot_of_fold(g_fold);
    end
  end

  // stage B: slot rule, late check and table compare
  logic [15:0]      entry_open;
  logic [18:0]      entry_key   [ENTRIES];
  logic [4:0]       allocate_pointer, issue_pointer, return_pointer, head_pointer;

  // Line numbers are compared by their 32-bit difference, so that an empty
  // window at line 0 (last line -1) and a wrap of the count both compare right.
  function automatic logic earlier(input logic [31:0] line, input logic [31:0] limit);
    earlier = $signed(line - limit) < 0;
  endfunction

  // The checks are registered, and an update acts on them from its second
  // clock in stage B, which costs no throughput because stage C takes two
  // clocks per update. next_line only grows and close_line changes only
  // while the pipeline is empty, so a check one clock old can only delay an
  // update. The event engine runs only while the pipeline is empty, so it
  // keeps its line and subswath in b_line and b_subswath and uses the same
  // checks and read ports.
  assign b_drop = b_valid && b_checked && (b_late || (!b_fits && b_stuck));
  assign b_move = b_valid && b_checked && !b_late && b_fits && !c_valid;
  assign b_load = s_valid && (!b_valid || b_move || b_drop);

  // The slot bound is tested as a zero top and a 6-bit compare, because a
  // compare of the whole difference costs a second carry chain.
  function automatic logic within_slots(input logic [31:0] distance);
    within_slots = distance[31:6] == '0 && distance[5:0] < 6'(SLOT_COUNT);
  endfunction

  function automatic logic [2:0] line_checks(input logic [1:0] subswath, input logic [31:0] line);
    line_checks = {started[subswath] && earlier(line, close_line[subswath]),
                   !started[subswath] || within_slots(line - next_line[subswath]),
                   started[subswath] && next_line[subswath] == close_line[subswath]};
  endfunction

  always_ff @(posedge clock) begin
    {b_late, b_fits, b_stuck} <= line_checks(b_subswath, b_line);
    event_done <= earlier(event_last_line, b_line);
    b_checked <= b_valid && !b_load && !reset;
  end

  // At most one open entry holds a key, so the index is an OR of the matches
  always_comb begin
    b_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      b_match[entry] = entry_open[entry] && entry_key[entry] == b_key;
      b_index |= b_match[entry] ? 4'(entry) : 4'd0;
    end
    b_hit = |b_match;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      if (b_load)                b_valid <= 1'b1;
      else if (b_move || b_drop) b_valid <= 1'b0;
      if (b_move)     c_valid <= 1'b1;
      else if (c_act) c_valid <= 1'b0;
    end

    if (b_load) begin
      b_subswath <= s_subswath;
      b_power    <= s_power;
      b_key      <= {s_subswath, slot_offset(s_slot, s_column)};
    end
    if (event_enter) b_subswath <= es;

    if (b_load)                     b_line <= s_line;
    else if (event_state == EV_START) b_line <= event_start_line;
    else if (event_state == EV_WRITE) b_line <= b_line + 1'b1;
    if (b_move) begin
      c_key   <= b_key;
      c_power <= b_power;
      c_hit   <= b_hit;
      c_index <= b_index;
    end
  end

  // ==========================================================================
  // In-flight table
  // ==========================================================================
  // An entry stays open from its allocation until its write-back is formed.
  // Stage C checks the entry again, because the compare in stage B may have
  // seen an entry that closed on the same edge, and then allocates a new one.
  // Deltas and keys are kept in LUT RAM, one copy per read port, next to
  // the key registers that the compare needs all at once.
  logic [35:0] read_data [ENTRIES];
  logic [35:0] delta_at_merge [ENTRIES], delta_at_head [ENTRIES];
  logic [18:0] key_at_issue [ENTRIES], key_at_head [ENTRIES];
  logic        delta_write;
  logic [3:0]  delta_index;
  logic [35:0] delta_data;
  logic [36:0] merged, written;
  logic        merge_head, write_back;
  logic        w_valid, w_taken;
  logic [20:0] w_address;
  logic [35:0] w_data;
  logic        response_entry, response_expected;
  logic        clear_writes;

  assign c_hit_now  = c_valid && c_hit && entry_open[c_index] && !ring_flush;
  assign c_full     = allocate_pointer - head_pointer == 5'(ENTRIES);
  assign c_allocate = c_valid && !c_hit_now && !c_full && !ring_flush;
  assign c_act      = c_hit_now || c_allocate;
  assign merge_head = c_hit_now && c_index == head_pointer[3:0];
  assign merged     = {1'b0, delta_at_merge[c_index]} + {1'b0, c_power};
  assign written    = {1'b0, delta_at_head[head_pointer[3:0]]} + {1'b0, read_data[head_pointer[3:0]]};

  assign delta_write = c_hit_now || c_allocate;
  assign delta_index = c_hit_now ? c_index : allocate_pointer[3:0];
  assign delta_data  = !c_hit_now ? c_power : merged[36] ? '1 : merged[35:0];
  assign write_back = (!w_valid || w_taken) && head_pointer != return_pointer && !merge_head;

  assign response_entry    = response_valid && !response_tag[7] && !response_tag[6] && !clear_writes
                             && !ring_flush;
  assign response_expected = return_pointer != issue_pointer && response_tag[3:0] == return_pointer[3:0]
                             && response_tag[6:4] == '0;

  always_ff @(posedge clock) begin
    if (delta_write) begin
      delta_at_merge[delta_index] <= delta_data;
      delta_at_head[delta_index]  <= delta_data;
    end
    if (c_allocate) begin
      entry_key[allocate_pointer[3:0]]    <= c_key;
      key_at_issue[allocate_pointer[3:0]] <= c_key;
      key_at_head[allocate_pointer[3:0]]  <= c_key;
    end
    if (response_entry && response_expected) read_data[return_pointer[3:0]] <= response_data;
    if (write_back) begin
      w_address <= word_address(key_at_head[head_pointer[3:0]]);
      w_data    <= written[36] ? '1 : written[35:0];
    end
  end

  // A ring flush loses every request and response in flight, so the
  // table is emptied. Its updates belong to a burst that the flush drops,
  // because an event is taken only when the table is empty and confirmed.
  always_ff @(posedge clock) begin
    if (reset || ring_flush) begin
      entry_open       <= '0;
      allocate_pointer <= '0;
      return_pointer   <= '0;
      head_pointer     <= '0;
      w_valid          <= 1'b0;
    end else begin
      if (c_allocate) begin
        entry_open[allocate_pointer[3:0]] <= 1'b1;
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      if (response_entry && response_expected) return_pointer <= return_pointer + 1'b1;
      if (write_back) begin
        entry_open[head_pointer[3:0]] <= 1'b0;
        head_pointer <= head_pointer + 1'b1;
        w_valid      <= 1'b1;
      end else if (w_taken) begin
        w_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Write confirmation
  // ==========================================================================
  // The controller performs the mosaic queue in order, so a returned read
  // confirms every write that entered the request port before it. A target
  // is the number of the first read after a write. Where no read follows,
  // a fence read (tag 40h) is sent, and its response only counts.
  logic [7:0] reads_issued, reads_returned, table_target, zero_target, clear_target;
  logic       read_load, write_back_load, clear_last_load, table_empty, table_confirmed;

  function automatic logic reached(input logic [7:0] count, input logic [7:0] target);
    reached = 8'(count - target) < 8'd128;
  endfunction

  assign table_empty     = head_pointer == allocate_pointer && !w_valid;
  assign table_confirmed = reached(reads_returned, table_target);

  // ==========================================================================
  // Line records
  // ==========================================================================
  // looks 39:32, missing 31:24, replaced 23:8, version 7:0
  logic [39:0] records [256];
  logic [7:0]  record_read_address, record_write_address;
  logic        record_write;
  logic [39:0] record_write_data, record_out, record;

  // the second register is the output register of the block RAM
  always_ff @(posedge clock) begin
    if (record_write) records[record_write_address] <= record_write_data;
    record_out <= records[record_read_address];
    record     <= record_out;
  end

  // ==========================================================================
  // Event engine
  // ==========================================================================
  logic [5:0]  event_slot;
  logic [16:0] event_partial;
  logic [7:0]  event_fold;
  logic        event_go, event_first, event_opens;
  logic        burst_missing;
  logic [15:0] burst_replaced;
  logic [7:0]  burst_version;
  logic        overflow_error, late_error, response_error;
  logic [7:0]  looks, missing;
  logic [15:0] replaced;
  logic [16:0] replaced_sum;

  assign es          = event_subswath;
  assign event_busy  = event_state != EV_IDLE;
  assign event_ready = !reset && event_state == EV_FINISH;
  assign event_opens = !started[es];
  assign event_go    = event_state == EV_LOOP && !event_done && b_fits
                       && readout_state != RO_RECORD && readout_state != RO_HOLD
                       && readout_state != RO_HEADER;

  // An event starts only when no line advance follows in the next clock,
  // because the advance and the first line of a subswath share a write port.
  // It also waits until the write-backs of the table are confirmed, so that
  // a ring flush can lose only updates of a burst whose event has not been
  // taken.
  assign event_enter = event_state == EV_IDLE && event_valid && pipeline_empty && !clearing
                       && !readout_step && table_empty && table_confirmed && !ring_flush;
  assign event_start_line = !started[b_subswath] || earlier(close_line[b_subswath], event_first_line)
                            ? event_first_line : close_line[b_subswath];

  assign looks        = record[39:32];
  assign missing      = record[31:24];
  assign replaced_sum = {1'b0, record[23:8]} + {1'b0, burst_replaced};
  assign replaced     = replaced_sum[16] ? '1 : replaced_sum[15:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      event_state    <= EV_IDLE;
      started        <= '0;
      mark           <= '0;
      drained        <= '1;
      overflow_error <= 1'b0;
    end else begin
      case (event_state)
        EV_IDLE:
          if (event_enter) event_state <= EV_START;
        EV_START: begin
          event_first  <= event_opens;
          if (event_opens) started[es] <= 1'b1;
          event_state <= EV_PARTIAL;
        end
        EV_PARTIAL: begin
          event_partial <= fold_partial(b_line);
          event_state   <= EV_FOLD;
        end
        EV_FOLD: begin
          event_fold  <= fold_finish(event_partial);
          event_state <= EV_SLOT;
        end
        EV_SLOT:
          // the first slot of a subswath waits for a line advance to write
          if (!(event_first && readout_advance)) begin
            event_slot  <= slot_of_fold(event_fold);
            event_state <= EV_CHECK;
          end
        EV_CHECK:
          event_state <= EV_LOOP;
        EV_LOOP:
          if (event_done) begin
            event_state <= EV_FINISH;
          end else if (event_go) begin
            event_state <= EV_READ;
          end else if (!b_fits && b_stuck) begin
            // The window reaches past the slots even with every closed line
            // read out, which only a grid outside the envelope can do.
            overflow_error <= 1'b1;
            event_state    <= EV_FINISH;
          end else begin
            event_state <= EV_CHECK;
          end
        EV_READ:
          event_state <= EV_HOLD;
        EV_HOLD:
          event_state <= EV_WRITE;
        EV_WRITE: begin
          event_slot  <= event_slot == LAST_SLOT ? '0 : event_slot + 1'b1;
          event_state <= EV_CHECK;
        end
        EV_FINISH: begin
          mark[es]    <= allocate_pointer;
          drained[es] <= 1'b0;
          event_state <= EV_IDLE;
        end
        default:
          event_state <= EV_IDLE;
      endcase

      // drain marks, latched on the clock in which the head reaches them
      for (int s = 0; s < 4; s++)
        if (!drained[s] && head_pointer == mark[s] && !(event_state == EV_FINISH && es == 2'(s)))
          drained[s] <= 1'b1;
      if (ring_flush) drained <= '1;
    end
  end

  // A flush can turn the event of a focused burst into a missing one while
  // it is presented, so the fields that differ are taken at its start.
  always_ff @(posedge clock)
    if (event_enter) begin
      burst_missing  <= event_missing;
      burst_replaced <= event_replaced;
      burst_version  <= event_version;
    end

  // ==========================================================================
  // Subswath line registers
  // ==========================================================================
  // Each field has one write per clock, from the event engine or from the
  // line advance, so every register bit needs only its clock enable.
  logic        advance_write, close_write, slot_write;
  logic [1:0]  advance_index, slot_index;
  logic [31:0] next_line_data, close_line_data;
  logic [47:0] line_time_data;
  logic [5:0]  next_slot_data;

  assign advance_write   = readout_advance || (event_state == EV_START && event_opens);
  assign advance_index   = readout_advance ? readout_subswath : es;
  assign next_line_data  = readout_advance ? next_line[readout_subswath] + 1'b1 : event_first_line;
  assign line_time_data  = readout_advance ? line_time[readout_subswath] + 48'(grid_pitch) : event_line_time;

  assign close_write     = (event_state == EV_START && event_opens)
                           || (event_state == EV_FINISH && earlier(close_line[b_subswath], event_close_line));
  assign close_line_data = event_state == EV_START ? event_first_line : event_close_line;

  assign slot_write      = readout_advance || (event_state == EV_SLOT && event_first);
  assign slot_index      = readout_advance ? readout_subswath : es;
  assign next_slot_data  = !readout_advance                           ? slot_of_fold(event_fold)
                         : next_slot[readout_subswath] == LAST_SLOT   ? '0
                         :                                              next_slot[readout_subswath] + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      next_line  <= '0;
      close_line <= '0;
      next_slot  <= '0;
      line_time  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (advance_write && advance_index == 2'(s)) begin
          next_line[s] <= next_line_data;
          line_time[s] <= line_time_data;
        end
        if (close_write && es == 2'(s)) close_line[s] <= close_line_data;
        if (slot_write && slot_index == 2'(s)) next_slot[s] <= next_slot_data;
      end
    end
  end

  // ==========================================================================
  // Readout engine
  // ==========================================================================
  // A word is written with zero only after its read has returned, and a line
  // advances only when its last zero write is confirmed. A ring flush then
  // loses only reads of words that still hold their sums and zero writes that
  // are sent again, so the line in readout leaves complete.
  logic [1:0]   pick;
  logic         pick_valid;
  logic [12:0]  read_column, returned_column, zero_column;
  logic [16:0]  readout_base;
  logic         header_space, credit, readout_read, readout_zero, readout_last_zero;
  logic         readout_room, readout_return, want_zero, want_read;
  logic [127:0] header;

  // next_line never passes close_line, so a subswath has a closed line
  // waiting exactly when the two differ
  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int s = 3; s >= 0; s--)
      if (started[s] && drained[s] && next_line[s] != close_line[s]) begin
        pick_valid = 1'b1;
        pick       = 2'(s);
      end
  end

  assign header = {next_line[readout_subswath], readout_subswath, POLARIZATION, 5'b0,
                   record[39:32], record[31:24], record[23:8], record[7:0], 16'b0,
                   line_time[readout_subswath][47:16]};

  assign want_zero         = readout_state == RO_LINE && zero_column != returned_column;
  assign want_read         = readout_state == RO_LINE && read_column != 13'(tw_pkg::RANGE_BINS)
                             && readout_room;
  assign readout_last_zero = readout_zero && zero_column == 13'(LAST_COLUMN);

  // The line advance is applied one clock after the step, and no readout
  // starts in that clock, so a stale next_line is never read out.
  assign readout_step = readout_state == RO_CONFIRM && reached(reads_returned, zero_target) && !ring_flush;

  always_ff @(posedge clock)
    if (reset) readout_advance <= 1'b0;
    else       readout_advance <= readout_step;

  always_ff @(posedge clock) begin
    if (reset) begin
      readout_state    <= RO_IDLE;
      readout_subswath <= '0;
      read_column      <= '0;
      returned_column  <= '0;
      zero_column      <= '0;
    end else begin
      case (readout_state)
        RO_IDLE:
          if (pick_valid && header_space && !clearing && !event_go && !readout_advance
              && event_state != EV_READ && event_state != EV_HOLD && event_state != EV_WRITE) begin
            readout_subswath <= pick;
            readout_state    <= RO_RECORD;
          end
        RO_RECORD:
          readout_state <= RO_HOLD;
        RO_HOLD:
          readout_state <= RO_HEADER;
        RO_HEADER: begin
          readout_base  <= slot_offset(next_slot[readout_subswath], 12'd0);
          readout_state <= RO_LINE;
        end
        RO_LINE:
          if (readout_last_zero) readout_state <= RO_CONFIRM;
        RO_CONFIRM:
          if (readout_step) readout_state <= RO_IDLE;
        default:
          readout_state <= RO_IDLE;
      endcase

      if (readout_state == RO_HEADER) begin
        read_column     <= '0;
        returned_column <= '0;
        zero_column     <= '0;
      end else begin
        if (readout_read)   read_column     <= read_column + 1'b1;
        if (readout_return) returned_column <= returned_column + 1'b1;
        if (readout_zero)   zero_column     <= zero_column + 1'b1;
      end

      // reads in flight are read again and the line is zeroed again
      if (ring_flush && (readout_state == RO_LINE || readout_state == RO_CONFIRM)) begin
        read_column   <= returned_column;
        zero_column   <= '0;
        readout_state <= RO_LINE;
      end
    end
  end

  // record port: event read and write, readout read and clear
  logic [7:0] clear_record;
  always_comb begin
    record_read_address  = event_state == EV_READ ? {es, event_slot}
                                                  : {readout_subswath, next_slot[readout_subswath]};
    record_write         = 1'b0;
    record_write_address = {es, event_slot};
    record_write_data    = '0;
    if (clear_writes) begin
      record_write         = 1'b1;
      record_write_address = clear_record;
    end else if (event_state == EV_WRITE) begin
      record_write = 1'b1;
      if (burst_missing)
        record_write_data = {looks, missing == 8'hFF ? missing : missing + 1'b1, record[23:0]};
      else
        record_write_data = {looks == 8'hFF ? looks : looks + 1'b1, missing, replaced, burst_version};
    end else if (readout_state == RO_HEADER) begin
      record_write         = 1'b1;
      record_write_address = {readout_subswath, next_slot[readout_subswath]};
    end
  end

  // ==========================================================================
  // Request port
  // ==========================================================================
  // A write-back goes ahead of every later read, so a read of the same word
  // that was allocated after the write-back formed sees the sum. When both
  // wait, readout takes two requests for every new read. Readout then keeps
  // at least half of the mosaic share, which bounds the line latency, and
  // the table keeps a quarter for its reads and a quarter for write-backs.
  // A fence read goes last and only when a confirmation waits for a read.
  logic        request_free, request_pending, fence_want;
  logic [1:0]  readout_turns;
  logic        readout_want, read_want, read_issue, flight_room;
  logic [5:0]  readout_flight, flight_next;
  logic [4:0]  unissued;
  logic [18:0] clear_word;
  logic        clear_last, clear_settling;
  logic [16:0] read_offset, zero_offset;
  logic        port_open, choose_write, choose_readout, choose_read, choose_fence;

  // Outputs are held low while in reset, before the first edge clears them
  assign request_valid = request_pending && !reset;
  assign request_free  = !request_pending || request_ready;
  assign clear_last    = clear_word == '1;
  assign clearing      = clear_writes || clear_settling;
  assign w_taken       = request_free && choose_write;
  assign read_offset   = readout_base + 17'(read_column[11:0]);
  assign zero_offset   = readout_base + 17'(zero_column[11:0]);

  // The controller returns at most 64 reads per client, and the table holds
  // up to 16 of them, so readout keeps at most 47 reads in flight and one
  // fence read may follow them.
  assign readout_return = response_valid && response_tag[7] && !clear_writes && !ring_flush;
  assign flight_next    = readout_flight + 6'(readout_read) - 6'(readout_return);
  assign readout_room   = credit && flight_room;
  assign readout_want   = want_zero || want_read;
  assign read_want      = unissued != '0;
  assign fence_want     = (event_valid && event_state == EV_IDLE && pipeline_empty && table_empty
                           && !reached(reads_issued, table_target))
                        || (readout_state == RO_CONFIRM && !reached(reads_issued, zero_target))
                        || (clear_settling && !reached(reads_issued, clear_target));

  // source choice, apart from the port handshake
  assign port_open      = !clear_writes && !ring_flush;
  assign choose_write   = port_open && w_valid;
  assign choose_readout = port_open && !w_valid && readout_want && (!read_want || readout_turns != '0);
  assign choose_read    = port_open && !w_valid && read_want && (!readout_want || readout_turns == '0);
  assign choose_fence   = port_open && !w_valid && !readout_want && !read_want && fence_want;

  assign readout_zero    = request_free && choose_readout && want_zero;
  assign readout_read    = request_free && choose_readout && !want_zero;
  assign read_issue      = request_free && choose_read;
  assign read_load       = readout_read || read_issue || (request_free && choose_fence);
  assign write_back_load = request_free && choose_write;
  assign clear_last_load = request_free && clear_writes && clear_last && !ring_flush;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_pending <= 1'b0;
      readout_flight  <= '0;
      flight_room     <= 1'b1;
      unissued        <= '0;
      issue_pointer   <= '0;
      readout_turns   <= 2'd2;
      clear_writes    <= 1'b1;
      clear_settling  <= 1'b0;
      clear_word      <= '0;
      clear_record    <= '0;
    end else if (ring_flush) begin
      // A clear that a flush meets starts again, because its writes in
      // flight are lost.
      request_pending <= 1'b0;
      readout_flight  <= '0;
      flight_room     <= 1'b1;
      unissued        <= '0;
      issue_pointer   <= '0;
      if (clearing) begin
        clear_writes   <= 1'b1;
        clear_settling <= 1'b0;
        clear_word     <= '0;
      end
    end else begin
      if (clear_writes && clear_record != '1) clear_record <= clear_record + 1'b1;
      readout_flight <= flight_next;
      flight_room    <= flight_next < 6'd47;
      unissued       <= unissued + 5'(c_allocate) - 5'(read_issue);
      if (clear_settling && reached(reads_returned, clear_target)) clear_settling <= 1'b0;
      if (request_free) begin
        request_pending <= clear_writes || choose_write || choose_readout || choose_read || choose_fence;
        if (clear_writes) begin
          clear_word <= clear_word + 1'b1;
          if (clear_last) begin
            clear_writes   <= 1'b0;
            clear_settling <= 1'b1;
          end
        end
        if (choose_readout && readout_turns != '0) readout_turns <= readout_turns - 1'b1;
        if (choose_read) begin
          issue_pointer <= issue_pointer + 1'b1;
          readout_turns <= 2'd2;
        end
      end
    end
  end

  // Port fields load on every free clock, whatever the source
  always_ff @(posedge clock)
    if (request_free) begin
      request_write <= clear_writes || choose_write || (choose_readout && want_zero);
      request_data  <= choose_write ? w_data : '0;
      request_tag   <= choose_read ? {4'b0, issue_pointer[3:0]} : choose_readout ? 8'h80
                     : choose_fence ? 8'h40 : 8'h00;
      if (clear_writes)        request_address <= word_address(clear_word);
      else if (w_valid)        request_address <= w_address;
      else if (choose_readout) request_address <= word_address({readout_subswath,
                                                                want_zero ? zero_offset : read_offset});
      else if (choose_read)    request_address <= word_address(key_at_issue[issue_pointer[3:0]]);
      else                     request_address <= word_address(FENCE_WORD);
    end

  // Reads lost in a flush are forgotten, and the write-backs lost with them
  // belong to the dropped burst.
  always_ff @(posedge clock) begin
    if (reset) begin
      reads_issued   <= '0;
      reads_returned <= '0;
      table_target   <= '0;
      zero_target    <= '0;
      clear_target   <= '0;
    end else if (ring_flush) begin
      reads_returned <= reads_issued;
      table_target   <= reads_issued;
    end else begin
      if (read_load)                         reads_issued   <= reads_issued + 1'b1;
      if (response_valid && !clear_writes)   reads_returned <= reads_returned + 1'b1;

      // A reached target follows the response count, so that the 8-bit
      // distance never wraps while no write sets it again.
      if (write_back_load)                           table_target <= reads_issued + 1'b1;
      else if (table_confirmed)                      table_target <= reads_returned;
      if (readout_last_zero)                         zero_target  <= reads_issued + 1'b1;
      else if (reached(reads_returned, zero_target)) zero_target  <= reads_returned;
      if (clear_last_load)                           clear_target <= reads_issued + 1'b1;
      else if (reached(reads_returned, clear_target)) clear_target <= reads_returned;
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  always_ff @(posedge clock) begin
    if (reset) begin
      late_error     <= 1'b0;
      response_error <= 1'b0;
    end else begin
      if (b_drop) late_error <= 1'b1;
      if (response_entry && !response_expected) response_error <= 1'b1;
    end
  end

  assign errors = {response_error, overflow_error, late_error};

  // ==========================================================================
  // Line out
  // ==========================================================================
  tw_mosaic_line_out line_out (
    .clock, .reset, .output_offset,
    .readout_valid (readout_return),
    .readout_data  (response_data),
    .reserve       (readout_read),
    .release_count (ring_flush ? readout_flight : 6'd0),
    .credit,
    .header_push   (readout_state == RO_HEADER),
    .header_data   (header),
    .header_space,
    .line_valid, .line_ready, .line_data, .line_first, .line_last, .line_header
  );

endmodule
