// ============================================================================
// tw_corner_turn.sv : echo ring, burst slots and column reader
// ============================================================================

module tw_corner_turn
  import tw_pkg::*;
#(
  parameter int ROW_WORDS   = RANGE_BINS,
  parameter int ROWS        = RING_ROWS,
  parameter int BUFFER_BITS = 6
) (
  input  logic              clock,
  input  logic              reset,

  // ---------------------------------------------------------------- burst control
  input  logic              open_valid,
  output logic              open_ready,
  input  burst_desc_t       open_descriptor,
  output logic [3:0]        open_tag,

  input  logic              close_valid,
  input  logic [3:0]        close_tag,
  input  logic              close_drop,
  input  logic [8:0]        close_echoes,

  output logic              ring_flush,

  input  logic [3:0]        descriptor_tag,
  output burst_desc_t       descriptor,

  // ---------------------------------------------------------------- range bins
  input  logic              bin_valid,
  output logic              bin_ready,
  input  logic [35:0]       bin_data,
  input  logic [11:0]       bin_index,
  input  logic [8:0]        bin_echo_index,
  input  logic [3:0]        bin_burst_tag,
  input  logic              bin_last,

  // ---------------------------------------------------------------- columns
  output logic              column_valid,
  input  logic              column_ready,
  output logic [35:0]       column_data,
  output logic [11:0]       column_index,
  output logic [8:0]        column_echo_index,
  output logic              column_first,
  output logic              column_last,
  output logic [3:0]        column_burst_tag,

  // ---------------------------------------------------------------- SRAM controller
  output logic              row_request_valid,
  input  logic              row_request_ready,
  output logic [20:0]       row_request_address,
  output logic [35:0]       row_request_data,
  input  logic [15:0]       row_retired,

  output logic              column_request_valid,
  input  logic              column_request_ready,
  output logic [20:0]       column_request_address,
  output logic [7:0]        column_request_tag,
  input  logic              column_response_valid,
  input  logic [35:0]       column_response_data,
  input  logic [7:0]        column_response_tag,

  input  logic              sram_ready,

  // ---------------------------------------------------------------- status
  output logic [9:0]        free_rows,
  output logic [15:0]       dropped_rows,
  output logic              protocol_error
);

  localparam int SLOTS         = 16;
  localparam int ROW_BITS      = $clog2(ROWS);
  localparam int BUFFER        = 1 << BUFFER_BITS;
  localparam int POSITION_BITS = 14;

  // The codes were chosen by packed size. Codes 0 to 5 in this order took
  // about 300 more TRELLIS_COMB.
  typedef enum logic [2:0] {
    SLOT_FREE = 3'b000, SLOT_OPEN = 3'b001, SLOT_WRITTEN = 3'b011, SLOT_READING = 3'b010,
    SLOT_DONE = 3'b110, SLOT_DROPPED = 3'b101
  } slot_state_t;

  typedef logic [ROW_BITS-1:0]      row_t;
  typedef logic [20:0]              address_t;
  typedef logic [POSITION_BITS-1:0] position_t;

  function automatic row_t row_add(row_t base, logic [8:0] offset);
    logic [ROW_BITS:0] sum;
    sum = {1'b0, base} + (ROW_BITS+1)'(offset);
    if (sum >= (ROW_BITS+1)'(ROWS)) sum = sum - (ROW_BITS+1)'(ROWS);
    return sum[ROW_BITS-1:0];
  endfunction

  // ==========================================================================
  // Slot table
  // ==========================================================================

  slot_state_t slot_state     [SLOTS];
  row_t        slot_base      [SLOTS];
  logic [8:0]  slot_length    [SLOTS];
  logic [8:0]  slot_seen      [SLOTS];
  logic [8:0]  slot_committed [SLOTS];
  logic        slot_closed    [SLOTS];
  logic [15:0] slot_last      [SLOTS];
  position_t   slot_start     [SLOTS];
  logic [15:0] slot_counted;
  logic [15:0] slot_written;

  burst_desc_t descriptor_table [SLOTS];

  logic [3:0]  next_slot;
  logic [3:0]  oldest_slot;
  row_t        head_row;
  position_t   head_position;
  position_t   free_position;
  position_t   taken_position;
  logic        flushing;
  logic        flush_start;
  logic [15:0] write_issued;

  // ---------------------------------------------------------------- flush
  // While the flush lasts, the issued count follows the retired count of the
  // controller, so a write of a new burst is never counted against a write
  // that the flush threw away.
  logic sram_ready_seen;
  logic sweeping;
  row_t sweep_row;

  assign flush_start = !sram_ready && !flushing;
  assign ring_flush  = flushing;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      flushing        <= 1'b1;
      sram_ready_seen <= 1'b0;
    end else begin
      sram_ready_seen <= sram_ready;
      if (!sram_ready)          flushing <= 1'b1;
      else if (sram_ready_seen) flushing <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- open
  logic open_accept;

  // The slot and flush part of ready is registered and falls for one cycle
  // after each open, so it is never judged on the slot that the open just
  // took. An open taken in the cycle a flush starts stays open, and the
  // burst timing unit drops it when it sees ring_flush.
  logic open_possible;

  assign open_ready  = open_possible && open_descriptor.echoes != '0;
  assign open_tag    = next_slot;
  assign open_accept = open_valid && open_ready;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      open_possible <= 1'b0;
    else
      open_possible <= !flushing && !flush_start && !sweeping && !open_accept
                       && slot_state[next_slot] == SLOT_FREE;
  end

  always_ff @(posedge clock) begin
    if (open_accept) descriptor_table[next_slot] <= open_descriptor;
  end

  assign descriptor = descriptor_table[descriptor_tag];

  // ==========================================================================
  // Row writes
  // ==========================================================================

  logic        held_valid;
  logic        held_write;
  logic        held_last;
  logic [3:0]  held_tag;
  row_t        held_row;
  logic [11:0] held_bin;
  logic [35:0] held_data;
  logic [8:0]  held_echo;
  position_t   held_end;
  logic        held_done;
  logic        bin_accept;
  logic        bin_expected;
  logic        held_room;
  logic        room;
  logic        room_stale;
  logic        bin_new_row;

  assign held_room  = room && !room_stale;
  assign held_done  = held_valid && (!held_write || (row_request_ready && held_room));
  assign bin_ready  = !held_valid || held_done;
  assign bin_accept = bin_valid && bin_ready;
  assign bin_expected = slot_state[bin_burst_tag] == SLOT_OPEN
                        || slot_state[bin_burst_tag] == SLOT_DROPPED;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_write <= 1'b0;
    end else begin
      if (bin_accept) begin
        held_valid <= 1'b1;
        held_write <= slot_state[bin_burst_tag] == SLOT_OPEN && !flushing && !flush_start;
      end else if (held_done) begin
        held_valid <= 1'b0;
      end else if (flush_start) begin
        // the FIFO behind the port is restarting, so the write is lost anyway
        held_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (bin_accept) begin
      held_last <= bin_last;
      held_tag  <= bin_burst_tag;
      held_echo <= bin_echo_index;
      held_row  <= row_add(slot_base[bin_burst_tag], bin_echo_index);
      held_end  <= slot_start[bin_burst_tag] + position_t'(bin_echo_index) + 1'b1;
      held_bin  <= bin_index;
      held_data <= bin_data;
    end
  end

  // ---------------------------------------------------------------- row room
  // A row is taken when its first write goes out, and only once every older
  // burst that held the row has been freed. The room flag is registered and
  // so judges the row held in the cycle before. It is trusted only while the
  // held bin stays in that row, which costs one cycle at the start of each
  // row. Room can only grow, because the free position only advances.
  assign bin_new_row = bin_index == '0 || held_last || bin_echo_index != held_echo
                       || bin_burst_tag != held_tag;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      room       <= 1'b0;
      room_stale <= 1'b1;
    end else begin
      room       <= (held_end - free_position) <= position_t'(ROWS);
      room_stale <= bin_accept ? bin_new_row : 1'b0;
    end
  end

  assign row_request_valid   = held_valid && held_write && held_room;
  assign row_request_address = address_t'(held_row * ROW_WORDS) + address_t'(held_bin);
  assign row_request_data    = held_data;

  // ==========================================================================
  // Row-valid mask
  // ==========================================================================

  // One bit per ring row, set when a row's last bin is written and cleared
  // as the row is freed. A row that never arrived reads as zero. After a
  // reset the whole mask is swept clear before the first burst opens.
  logic row_valid_memory [ROWS];
  logic row_valid_set;
  logic row_valid_clear;
  row_t row_valid_clear_row;
  row_t row_valid_read_row;
  logic row_valid_read_enable;
  logic row_valid_read;

  assign row_valid_set = held_done && held_write && held_last;

  always_ff @(posedge clock) begin
    if (row_valid_set)        row_valid_memory[held_row] <= 1'b1;
    else if (row_valid_clear) row_valid_memory[row_valid_clear_row] <= 1'b0;
    if (row_valid_read_enable) row_valid_read <= row_valid_memory[row_valid_read_row];
  end

  // ==========================================================================
  // Burst completion
  // ==========================================================================

  // The scan reads one slot per cycle and applies its result a cycle later.
  // A slot that qualifies stays qualified, because its seen count, its
  // committed count and the retired count only move toward completion.
  logic [3:0]  scan;
  logic [3:0]  scan_slot;
  slot_state_t scan_state;
  logic        scan_ready;
  logic [15:0] scan_last;
  logic        scan_written;
  logic        scan_complete;

  // only the sign of the modular difference is needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_margin;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock) begin
    scan_slot    <= scan;
    scan_state   <= slot_state[scan];
    scan_ready   <= slot_closed[scan]
                    && (slot_counted[scan] ? slot_seen[scan] : 9'd0) == slot_committed[scan];
    scan_last    <= slot_last[scan];
    scan_written <= slot_written[scan];
  end

  assign scan_margin   = row_retired - scan_last;
  assign scan_complete = scan_ready && !(scan_written && scan_margin[15]) && !flushing
                         && slot_state[scan_slot] == scan_state;

  // ==========================================================================
  // Column reader
  // ==========================================================================

  typedef enum logic [1:0] {READ_IDLE, READ_ISSUE, READ_DRAIN} reader_state_t;

  typedef struct packed {
    logic        row_valid;
    logic [11:0] column;
    logic [8:0]  echo;
    logic        first;
    logic        last;
    logic [3:0]  tag;
  } meta_t;

  reader_state_t reader;
  logic [3:0]    read_slot;
  logic [8:0]    read_length;
  row_t          read_base;
  logic [11:0]   read_column;
  logic [8:0]    read_echo;
  row_t          read_row;
  logic          read_start;
  logic          read_skip;
  logic          read_finish;
  logic          read_last_issue;

  // pipeline: counters, stage one (mask read), request register
  logic     stage_valid;
  address_t stage_address;
  meta_t    stage_meta;
  logic     request_valid;
  address_t request_address;
  meta_t    request_meta;
  logic     request_advance;
  logic     stage_load;

  // buffer pointers
  logic [BUFFER_BITS:0] reserved;
  logic [BUFFER_BITS:0] issue_pointer;
  logic [BUFFER_BITS:0] response_pointer;
  logic [BUFFER_BITS:0] output_pointer;
  logic                 output_accept;
  logic                 output_load;
  logic                 fetch_load;

  assign read_skip  = reader == READ_IDLE
                      && (slot_state[read_slot] == SLOT_DROPPED || slot_state[read_slot] == SLOT_DONE
                          || (slot_state[read_slot] == SLOT_FREE && read_slot != next_slot));
  // A burst is read only once every older burst is freed. Its rows that no
  // echo wrote may still hold an older burst's row-valid bits until then.
  assign read_start = reader == READ_IDLE && slot_state[read_slot] == SLOT_WRITTEN && !flushing
                      && read_slot == oldest_slot;

  assign request_advance = !request_valid || column_request_ready;
  assign stage_load      = reader == READ_ISSUE && request_advance
                           && reserved != (BUFFER_BITS+1)'(BUFFER) && !flushing;
  assign read_last_issue = read_column == 12'(ROW_WORDS - 1) && read_echo == read_length - 1'b1;
  assign read_finish     = reader == READ_DRAIN && !stage_valid && !request_valid
                           && response_pointer == issue_pointer;

  assign row_valid_read_enable = stage_load;
  assign row_valid_read_row    = read_row;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reader    <= READ_IDLE;
      read_slot <= '0;
    end else if (flush_start) begin
      reader    <= READ_IDLE;
    end else begin
      case (reader)
        READ_IDLE: begin
          if (read_start)     reader    <= READ_ISSUE;
          else if (read_skip) read_slot <= read_slot + 1'b1;
        end
        READ_ISSUE:
          if (stage_load && read_last_issue) reader <= READ_DRAIN;
        default:
          if (read_finish) begin
            reader    <= READ_IDLE;
            read_slot <= read_slot + 1'b1;
          end
      endcase
    end
  end

  // ---------------------------------------------------------------- address walk
  always_ff @(posedge clock) begin
    if (read_start) begin
      read_length    <= slot_length[read_slot];
      read_base      <= slot_base[read_slot];
      read_column    <= '0;
      read_echo      <= '0;
      read_row       <= slot_base[read_slot];
    end else if (stage_load) begin
      if (read_echo == read_length - 1'b1) begin
        read_echo   <= '0;
        read_column <= read_column + 1'b1;
        read_row    <= read_base;
      end else begin
        read_echo <= read_echo + 1'b1;
        read_row  <= row_add(read_row, 9'd1);
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      stage_valid   <= 1'b0;
      request_valid <= 1'b0;
    end else if (flush_start) begin
      stage_valid   <= 1'b0;
      request_valid <= 1'b0;
    end else if (request_advance) begin
      stage_valid   <= stage_load;
      request_valid <= stage_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (request_advance) begin
      stage_address         <= address_t'(read_row * ROW_WORDS) + address_t'(read_column);
      stage_meta.row_valid  <= 1'b0;
      stage_meta.column     <= read_column;
      stage_meta.echo       <= read_echo;
      stage_meta.first      <= read_echo == '0;
      stage_meta.last       <= read_echo == read_length - 1'b1;
      stage_meta.tag        <= read_slot;
      request_address       <= stage_address;
      request_meta          <= stage_meta;
      request_meta.row_valid <= row_valid_read;
    end
  end

  assign column_request_valid   = request_valid;
  assign column_request_address = request_address;
  assign column_request_tag     = 8'(issue_pointer);

  // ---------------------------------------------------------------- response buffer
  // The metadata is placed in block RAM, where it costs no logic. The
  // row-valid bit is kept in LUT RAM as well, because it chooses the data
  // register's zero fill in the same clock as the read.
  (* ram_style = "block" *)
  meta_t       meta_memory [BUFFER];
  logic        valid_memory [BUFFER];
  logic [35:0] data_memory [BUFFER];
  logic        request_accept;

  assign request_accept = request_valid && column_request_ready;

  always_ff @(posedge clock) begin
    if (request_accept) begin
      meta_memory[issue_pointer[BUFFER_BITS-1:0]]  <= request_meta;
      valid_memory[issue_pointer[BUFFER_BITS-1:0]] <= request_meta.row_valid;
    end
    if (column_response_valid && !flushing)
      data_memory[response_pointer[BUFFER_BITS-1:0]] <= column_response_data;
  end

  // The column outputs leave from fabric registers one stage after the
  // block RAM read, because the consumers sit far from the corner turn and
  // the RAM clock-to-output time left no room for their routing.
  logic fetch_valid;

  assign output_accept = column_valid && column_ready;
  assign output_load   = fetch_valid && (!column_valid || column_ready) && !flush_start && !flushing;
  assign fetch_load    = output_pointer != response_pointer && (!fetch_valid || output_load)
                         && !flush_start && !flushing;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reserved         <= '0;
      issue_pointer    <= '0;
      response_pointer <= '0;
      output_pointer   <= '0;
    end else if (flushing) begin
      reserved         <= '0;
      issue_pointer    <= '0;
      response_pointer <= '0;
      output_pointer   <= '0;
    end else begin
      reserved <= reserved + (BUFFER_BITS+1)'(stage_load) - (BUFFER_BITS+1)'(fetch_load);
      if (request_accept)        issue_pointer    <= issue_pointer + 1'b1;
      if (column_response_valid) response_pointer <= response_pointer + 1'b1;
      if (fetch_load)            output_pointer   <= output_pointer + 1'b1;
    end
  end

  // A flush drops the sample in the output register and the one fetched
  // behind it. The focuser restarts with the flush and would otherwise take
  // that sample as part of the next column. The row-valid bit of the
  // metadata is not used, because valid_memory gives it a clock earlier.
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t       fetch_meta;
  meta_t       output_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] fetch_data;

  assign column_index      = output_meta.column;
  assign column_echo_index = output_meta.echo;
  assign column_first      = output_meta.first;
  assign column_last       = output_meta.last;
  assign column_burst_tag  = output_meta.tag;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)                        fetch_valid <= 1'b0;
    else if (flush_start || flushing) fetch_valid <= 1'b0;
    else if (fetch_load)              fetch_valid <= 1'b1;
    else if (output_load)             fetch_valid <= 1'b0;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)              column_valid <= 1'b0;
    else if (flush_start)   column_valid <= 1'b0;
    else if (output_load)   column_valid <= 1'b1;
    else if (output_accept) column_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (fetch_load) begin
      fetch_meta <= meta_memory[output_pointer[BUFFER_BITS-1:0]];
      fetch_data <= valid_memory[output_pointer[BUFFER_BITS-1:0]] ? data_memory[output_pointer[BUFFER_BITS-1:0]] : '0;
    end
    if (output_load) begin
      output_meta <= fetch_meta;
      column_data <= fetch_data;
    end
  end

  // ==========================================================================
  // Row freeing
  // ==========================================================================

  logic       freeing;
  row_t       free_row;
  logic [8:0] free_left;

  assign row_valid_clear     = (freeing || sweeping) && !row_valid_set;
  assign row_valid_clear_row = sweeping ? sweep_row : free_row;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == row_t'(ROWS - 1)) sweeping <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot updates
  // ==========================================================================

  logic        response_unexpected;
  logic        close_accept, free_last;
  position_t   taken_minus_free;
  slot_state_t next_state [SLOTS];

  assign response_unexpected = column_response_valid && !flushing
                               && (response_pointer == issue_pointer
                                   || column_response_tag != 8'(response_pointer));
  assign close_accept = close_valid && !slot_closed[close_tag]
                        && (slot_state[close_tag] == SLOT_OPEN || slot_state[close_tag] == SLOT_DROPPED);
  assign free_last    = row_valid_clear && !sweeping && free_left == 9'd1;
  assign taken_minus_free = taken_position - free_position;

  // ---------------------------------------------------------------- slot states
  // Each slot decodes its own transitions, and a later line wins over an
  // earlier one in the same clock.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      next_state[s] = slot_state[s];
      if (open_accept && next_slot == 4'(s))
        next_state[s] = SLOT_OPEN;
      if (close_accept && close_drop && close_tag == 4'(s))
        next_state[s] = SLOT_DROPPED;
      if (scan_complete && scan_slot == 4'(s) && slot_state[s] == SLOT_OPEN)
        next_state[s] = SLOT_WRITTEN;
      if (scan_complete && scan_slot == 4'(s) && slot_state[s] == SLOT_DROPPED)
        next_state[s] = SLOT_DONE;
      if (read_start && read_slot == 4'(s))
        next_state[s] = SLOT_READING;
      if (read_finish && read_slot == 4'(s))
        next_state[s] = SLOT_DONE;
      if (free_last && oldest_slot == 4'(s))
        next_state[s] = SLOT_FREE;
      // flush drops every burst that still holds the ring
      if (flush_start && (slot_state[s] == SLOT_OPEN || slot_state[s] == SLOT_WRITTEN
                          || slot_state[s] == SLOT_READING))
        next_state[s] = SLOT_DROPPED;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      for (int s = 0; s < SLOTS; s++) slot_state[s] <= SLOT_FREE;
    end else begin
      for (int s = 0; s < SLOTS; s++) slot_state[s] <= next_state[s];
    end
  end

  // ---------------------------------------------------------------- slot fields
  always_ff @(posedge clock) begin
    if (open_accept) begin
      slot_base[next_slot]   <= head_row;
      slot_start[next_slot]  <= head_position;
      slot_length[next_slot] <= open_descriptor.echoes;
    end
    if (close_accept) slot_committed[close_tag] <= close_echoes;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      for (int s = 0; s < SLOTS; s++) slot_closed[s] <= 1'b0;
      slot_counted   <= '0;
      slot_written   <= '0;
      next_slot      <= '0;
      oldest_slot    <= '0;
      head_row       <= '0;
      head_position  <= '0;
      free_position  <= '0;
      taken_position <= '0;
      free_rows      <= 10'(ROWS);
      write_issued   <= '0;
      scan           <= '0;
      freeing        <= 1'b0;
      dropped_rows   <= '0;
      protocol_error <= 1'b0;
    end else begin
      scan <= scan + 1'b1;

      // open
      if (open_accept) begin
        slot_closed[next_slot]  <= 1'b0;
        slot_counted[next_slot] <= 1'b0;
        slot_written[next_slot] <= 1'b0;
        head_row      <= row_add(head_row, open_descriptor.echoes);
        head_position <= head_position + position_t'(open_descriptor.echoes);
        next_slot     <= next_slot + 1'b1;
      end

      // close
      if (close_accept)                 slot_closed[close_tag] <= 1'b1;
      if (close_valid && !close_accept) protocol_error <= 1'b1;

      // bins
      if (bin_accept && !bin_expected) protocol_error <= 1'b1;
      if (held_done) begin
        if (held_last) begin
          slot_counted[held_tag] <= 1'b1;
          if (!held_write) dropped_rows <= dropped_rows + 1'b1;
        end
        if (held_write) begin
          slot_written[held_tag] <= 1'b1;
          write_issued           <= write_issued + 1'b1;
          taken_position         <= held_end;
        end
      end

      // reader
      if (response_unexpected) protocol_error <= 1'b1;

      // freeing in allocation order
      if (!freeing && !sweeping && slot_state[oldest_slot] == SLOT_DONE) begin
        freeing   <= 1'b1;
        free_row  <= slot_base[oldest_slot];
        free_left <= slot_length[oldest_slot];
      end else if (row_valid_clear && !sweeping) begin
        free_row  <= row_add(free_row, 9'd1);
        free_left <= free_left - 1'b1;
        if (free_left == 9'd1) begin
          freeing     <= 1'b0;
          oldest_slot <= oldest_slot + 1'b1;
        end
      end
      if (free_last) free_position <= free_position + position_t'(slot_length[oldest_slot]);

      // rows in use run from the free position to the last row taken
      free_rows <= taken_minus_free[POSITION_BITS-1] ? 10'(ROWS)
                                                     : 10'(ROWS) - 10'(taken_minus_free);

      if (flush_start || flushing) begin
        slot_written <= '0;
        write_issued <= row_retired;
      end
    end
  end

  // ---------------------------------------------------------------- counts in LUT RAM
  // Each count has one write port, so an open does not clear it. The open
  // clears the slot's flag instead, and a count reads as zero until the
  // flag is set again. A slot without a write since its open, or since a
  // flush threw its writes away, has nothing to wait for.
  always_ff @(posedge clock) begin
    if (held_done && held_last)
      slot_seen[held_tag] <= (slot_counted[held_tag] ? slot_seen[held_tag] : 9'd0) + 1'b1;
    if (held_done && held_write)
      slot_last[held_tag] <= write_issued + 1'b1;
  end

endmodule
