// ============================================================================
// tw_burst_events.sv : ordered focused and missing burst events
// ============================================================================

module tw_burst_events
  import tw_pkg::*;
  import tw_control_pkg::*;
#(
  parameter int ORDER_BITS = 4
) (
  input  logic        clock,
  input  logic        reset,

  // ---------------------------------------------------------------- burst control, burst timing side
  // Only the window, centre, version, walk and length fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        open_valid,
  output logic        open_ready,
  input  burst_desc_t open_descriptor,
  input  burst_info_t burst_record,

  // ---------------------------------------------------------------- burst control, corner turn side
  output logic        slot_open_valid,
  input  logic        slot_open_ready,
  input  logic [3:0]  open_tag,
  input  logic        open_defer,
  input  logic        open_release,

  input  logic        close_valid,
  input  logic [3:0]  close_tag,
  input  logic        close_drop,
  input  logic        close_missing,
  input  logic [8:0]  close_echoes,
  input  logic        ring_flush,

  input  logic        missing_valid,
  output logic        missing_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- echoes completed with zeros
  input  logic        replaced_valid,
  input  logic [3:0]  replaced_tag,

  // ---------------------------------------------------------------- column stream tap
  input  logic        column_transfer,
  input  logic [11:0] column_index,
  input  logic        column_first,
  input  logic        column_last,
  input  logic [3:0]  column_burst_tag,

  // ---------------------------------------------------------------- pixel update handshake
  input  logic        focuser_update_valid,
  output logic        focuser_update_ready,
  output logic        mosaic_update_valid,
  input  logic        mosaic_update_ready,

  // ---------------------------------------------------------------- mosaic events
  output logic        event_valid,
  input  logic        event_ready,
  output logic        event_missing,
  output logic [1:0]  event_subswath,
  output logic [31:0] event_first_line,
  output logic [31:0] event_last_line,
  output logic [31:0] event_close_line,
  output logic [47:0] event_line_time,
  output logic [15:0] event_replaced,
  output logic [7:0]  event_version,

  output logic        burst_focused,
  output logic        burst_missing
);

  localparam int ORDER_DEPTH = 1 << ORDER_BITS;
  localparam int DONE_DEPTH  = 4;

  // ==========================================================================
  // Event order
  // ==========================================================================
  typedef struct packed {
    logic        missing;
    logic [3:0]  tag;
    logic [1:0]  subswath;
    logic [31:0] first_line;
    logic [31:0] last_line;
    logic [31:0] close_line;
    logic [47:0] line_time;
    logic [7:0]  version;
  } order_t;

  order_t                order_memory [ORDER_DEPTH];
  order_t                head;
  logic [ORDER_BITS:0]   order_write, order_read, order_count;
  logic                  order_push, order_pop, order_room;
  order_t                order_entry, held_entry;
  logic                  open_push, missing_push;

  // Missing bursts may take only half of the queue, so an open always finds room
  assign order_count   = order_write - order_read;
  assign order_room    = order_count < (ORDER_BITS+1)'(ORDER_DEPTH);
  assign missing_ready = !reset && order_count < (ORDER_BITS+1)'(ORDER_DEPTH / 2);

  assign slot_open_valid = open_valid && order_room;
  assign open_ready      = slot_open_ready && order_room;
  assign open_push       = slot_open_valid && slot_open_ready;
  assign missing_push    = missing_valid && missing_ready;
  assign order_push      = open_push && !open_defer || missing_push || open_release;

  // Burst timing drives one record for an open and a missing burst alike,
  // so the entry needs no select. It gives the window start relative to
  // the burst centre, as the focuser wants it, and the mosaic takes the
  // absolute T_j, so the centre is added back here. A missing event can
  // start a subswath, so its time is used too. For a declared burst the
  // descriptor carries that burst's centre, from the same program.
  always_comb begin
    order_entry = '{
      missing:    !open_push,
      tag:        open_tag,
      subswath:   burst_record.subswath,
      first_line: burst_record.first_line,
      last_line:  burst_record.last_line,
      close_line: burst_record.close_line,
      line_time:  burst_record.line_time + {open_descriptor.centre_echo_number, 16'h0000},
      version:    open_descriptor.geometry_version
    };
  end

  // ---------------------------------------------------------------- deferred open
  // A burst that opens with skipped bursts of its subswath still to be
  // declared takes its slot at once, but its entry waits here until burst
  // timing has declared them, so the mosaic sees the bursts in cycle order.
  // Burst timing declares only those bursts and opens no other before the
  // release.
  always_ff @(posedge clock) begin
    if (open_push && open_defer) held_entry <= order_entry;
  end

  always_ff @(posedge clock) begin
    if (order_push) order_memory[order_write[ORDER_BITS-1:0]] <= open_release ? held_entry : order_entry;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      order_write <= '0;
      order_read  <= '0;
    end else begin
      if (order_push) order_write <= order_write + 1'b1;
      if (order_pop)  order_read  <= order_read + 1'b1;
    end
  end

  // The head entry is held in a register. After a pop, a reset or a write
  // into an empty queue it is read again from the LUT RAM in the next
  // clock, and the head is not offered in that clock (head_stale).
  logic head_stale;

  always_ff @(posedge clock) begin
    head       <= order_memory[order_read[ORDER_BITS-1:0]];
    head_stale <= reset || order_pop || order_push && order_write[ORDER_BITS-1:0] == order_read[ORDER_BITS-1:0];
  end

  // ==========================================================================
  // Slot records
  // ==========================================================================
  logic [7:0]  slot_lines    [16];
  logic [15:0] slot_walk     [16];
  logic [8:0]  slot_echoes   [16];
  logic [8:0]  slot_received [16];
  logic [8:0]  slot_cut      [16];
  logic [15:0] slot_skip, slot_skip_closed;
  logic [15:0] slot_lost, slot_lost_closed;
  logic [15:0] slot_flushed, slot_flushed_closed;
  logic        flush_seen;

  always_ff @(posedge clock) begin
    if (open_push) begin
      slot_lines[open_tag]  <= burst_record.lines;
      slot_walk[open_tag]   <= open_descriptor.walk_columns;
      slot_echoes[open_tag] <= open_descriptor.echoes;
    end
    if (close_valid) slot_received[close_tag] <= close_echoes;
  end

  always_ff @(posedge clock) begin
    if (open_push)
      slot_cut[open_tag] <= '0;
    else if (replaced_valid)
      slot_cut[replaced_tag] <= slot_cut[replaced_tag] + 9'd1;
  end

  // A burst that burst timing drops on a link loss, and every burst that a
  // flush drops from the ring, still closes its lines, so its own entry
  // goes out as a missing event. A burst dropped by a disable is skipped.
  always_comb begin
    slot_skip_closed    = slot_skip;
    slot_lost_closed    = slot_lost;
    slot_flushed_closed = slot_flushed;
    if (ring_flush && !flush_seen) slot_flushed_closed = '1;
    if (close_valid && close_drop) begin
      slot_skip_closed[close_tag] = !close_missing;
      slot_lost_closed[close_tag] = close_missing;
    end
    if (reset) begin
      slot_skip_closed    = '0;
      slot_lost_closed    = '0;
      slot_flushed_closed = '0;
    end
  end

  always_ff @(posedge clock) begin
    slot_skip    <= slot_skip_closed;
    slot_lost    <= slot_lost_closed;
    slot_flushed <= slot_flushed_closed;
    if (open_push) begin
      slot_skip[open_tag]    <= 1'b0;
      slot_lost[open_tag]    <= 1'b0;
      slot_flushed[open_tag] <= 1'b0;
    end
    flush_seen <= !reset && ring_flush;
  end

  // The flags of the head's slot are registered beside the head, from the
  // same LUT RAM read and the next state of the flags. The open enters last
  // because it arrives late from burst timing.
  logic [3:0] head_tag_next;
  logic       head_opened;
  logic       head_skip_flag, head_lost_flag, head_flushed_flag;

  assign head_tag_next = order_memory[order_read[ORDER_BITS-1:0]].tag;
  assign head_opened   = open_push && open_tag == head_tag_next;

  always_ff @(posedge clock) begin
    head_skip_flag    <= !head_opened && slot_skip_closed[head_tag_next];
    head_lost_flag    <= !head_opened && slot_lost_closed[head_tag_next];
    head_flushed_flag <= !head_opened && slot_flushed_closed[head_tag_next];
  end

  // ==========================================================================
  // Updates owed by each burst
  // ==========================================================================
  // The focuser sends one update per window line for every column whose
  // output column r - D_b lies in 0 to 3,071. The sum over the burst tells
  // when its last update has reached the mosaic.
  logic               column_start, burst_end;
  logic signed [16:0] target;
  logic [19:0]        owed, owed_sum;
  logic [15:0]        burst_replaced;

  assign column_start = column_transfer && column_first;
  assign burst_end    = column_transfer && column_last && column_index == 12'(RANGE_BINS - 1);

  // The owed count of a column is added two clocks after its first sample,
  // and the replaced count is read from the slot of the current sample a
  // clock late. Both are complete long before the burst's last sample,
  // because a column holds at least 64 samples and the slot counts do not
  // change while the burst is read.
  logic        start_read, start_sum, first_read, first_sum;
  logic [11:0] index_read;
  logic [15:0] walk_read;
  logic [7:0]  lines_read;
  logic [19:0] owed_read;

  assign target = $signed({5'd0, index_read}) - $signed({walk_read[15], walk_read});
  assign owed   = (target >= 0 && target < 17'sd3072) ? 20'(lines_read) : 20'd0;

  always_ff @(posedge clock) begin
    start_read     <= column_start;
    first_read     <= column_index == '0;
    index_read     <= column_index;
    walk_read      <= slot_walk[column_burst_tag];
    lines_read     <= slot_lines[column_burst_tag];
    start_sum      <= start_read;
    first_sum      <= first_read;
    owed_read      <= owed;
    burst_replaced <= 16'(slot_echoes[column_burst_tag]) - 16'(slot_received[column_burst_tag])
                      + 16'(slot_cut[column_burst_tag]);
    if (start_sum) owed_sum <= (first_sum ? 20'd0 : owed_sum) + owed_read;
  end

  // ---------------------------------------------------------------- finished bursts, in column order
  logic [19:0] done_owed     [DONE_DEPTH];
  logic [15:0] done_replaced [DONE_DEPTH];
  logic [2:0]  done_write, done_read;
  logic        done_pop, done_valid;
  logic [19:0] updates;

  always_ff @(posedge clock) begin
    if (burst_end) begin
      done_owed[done_write[1:0]]     <= owed_sum;
      done_replaced[done_write[1:0]] <= burst_replaced;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || (ring_flush && !flush_seen)) begin
      done_write <= '0;
      done_read  <= '0;
    end else begin
      if (burst_end) done_write <= done_write + 3'd1;
      if (done_pop)  done_read  <= done_read + 3'd1;
    end
  end

  assign done_valid = done_write != done_read;

  // ==========================================================================
  // Event release
  // ==========================================================================
  logic head_valid, head_skip, head_missing, head_focused, fence;
  logic owed_reached;

  assign head_valid   = order_count != '0 && !head_stale;
  assign head_skip    = head_valid && !head.missing && head_skip_flag;
  assign head_missing = head_valid && (head.missing || (head_flushed_flag || head_lost_flag) && !head_skip_flag);
  assign head_focused = head_valid && !head.missing && !head_skip_flag && !head_flushed_flag && !head_lost_flag
                        && done_valid && owed_reached;

  // The event leaves from registers, so the mosaic never sees the queue
  // read and the slot flags in the clock in which it decides. It is loaded
  // when the register is free or taken in the same clock.
  logic event_load, event_take, event_focused;

  assign event_take = event_valid && event_ready;
  assign event_load = (head_missing || head_focused) && (!event_valid || event_ready);

  always_ff @(posedge clock) begin
    if (reset)           event_valid <= 1'b0;
    else if (event_load) event_valid <= 1'b1;
    else if (event_take) event_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (event_load) begin
      event_missing    <= head_missing;
      event_focused    <= head_focused;
      event_subswath   <= head.subswath;
      event_first_line <= head.first_line;
      event_last_line  <= head.last_line;
      event_close_line <= head.close_line;
      event_line_time  <= head.line_time;
      event_replaced   <= head_missing ? 16'd0 : done_replaced[done_read[1:0]];
      event_version    <= head_missing ? 8'd0 : head.version;
    end
  end

  // Updates of the next burst wait until the mosaic has taken the event
  // of this one. While the head is read again the fence holds on the count
  // alone, because the head may be a burst whose updates are complete.
  assign fence                = head_focused || (event_valid && event_focused)
                                || head_stale && done_valid && owed_reached;
  assign mosaic_update_valid  = focuser_update_valid && !fence;
  assign focuser_update_ready = mosaic_update_ready && !fence;

  assign order_pop = head_skip || event_load;
  assign done_pop  = head_focused && event_load;

  always_ff @(posedge clock) begin
    if (reset || (ring_flush && !flush_seen)) begin
      updates <= '0;
    end else if (done_pop) begin
      updates <= '0;
    end else if (mosaic_update_valid && mosaic_update_ready) begin
      updates <= updates + 20'd1;
    end
  end

  // ---------------------------------------------------------------- update count against the head entry
  // owed_reached is updates == done_owed[done_read] for the next clock.
  // Every compare it may need is formed from registers, and the update
  // handshake and a write of the head entry only select among them,
  // because the fence that it drives reaches the focuser and the mosaic.
  // The pop is not among the selects. The flag is wrong in the clock after
  // a pop (done_popped). In that clock the head is stale, so the release
  // ignores the flag, and the event register holds the focused event, which
  // holds the fence on its own.
  logic [1:0]  read_here;
  logic [19:0] owed_here, owed_first;
  logic        match_here_sum, match_here_memory, step_here_sum, step_here_memory;
  logic        zero_sum, zero_first_memory;
  logic        write_here, write_first;
  logic        done_popped;

  assign read_here  = done_read[1:0];
  assign owed_here  = done_owed[read_here];
  assign owed_first = done_owed[0];

  assign match_here_memory = updates == owed_here;
  assign match_here_sum    = updates == owed_sum;
  assign step_here_memory  = updates + 20'd1 == owed_here;
  assign step_here_sum     = updates + 20'd1 == owed_sum;
  assign zero_sum          = owed_sum == '0;
  assign zero_first_memory = owed_first == '0;

  assign write_here  = burst_end && done_write[1:0] == read_here;
  assign write_first = burst_end && done_write[1:0] == 2'd0;

  always_ff @(posedge clock) begin
    if (reset || (ring_flush && !flush_seen))
      owed_reached <= write_first ? zero_sum : zero_first_memory;
    else if (mosaic_update_valid && mosaic_update_ready)
      owed_reached <= write_here ? step_here_sum : step_here_memory;
    else
      owed_reached <= write_here ? match_here_sum : match_here_memory;
  end

  always_ff @(posedge clock) done_popped <= done_pop;

  always_ff @(posedge clock) begin
    if (reset) begin
      burst_focused <= 1'b0;
      burst_missing <= 1'b0;
    end else begin
      burst_focused <= event_take && event_focused;
      burst_missing <= event_take && event_missing;
    end
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================
`ifdef FORMAL
  always_comb begin
    if (done_valid && !(done_popped && event_valid && event_focused))
      assert (owed_reached == (updates == done_owed[done_read[1:0]]));
    if (done_popped) assert (head_stale);
    if (!head_stale) assert (head == order_memory[order_read[ORDER_BITS-1:0]]);
    assert (head_skip_flag == slot_skip[head.tag]);
    assert (head_lost_flag == slot_lost[head.tag]);
    assert (head_flushed_flag == slot_flushed[head.tag]);
  end
`elsif SYNTHESIS
`else
  always_ff @(posedge clock) begin
    if (!reset && done_valid && !done_popped && owed_reached != (updates == done_owed[done_read[1:0]]))
      $fatal(1, "tw_burst_events: owed_reached %0d against updates %0d and owed %0d", owed_reached,
             updates, done_owed[done_read[1:0]]);
    if (!reset && !head_stale && head != order_memory[order_read[ORDER_BITS-1:0]])
      $fatal(1, "tw_burst_events: head register differs from entry %0d", order_read);
    if (!reset && {head_skip_flag, head_lost_flag, head_flushed_flag}
                  != {slot_skip[head.tag], slot_lost[head.tag], slot_flushed[head.tag]})
      $fatal(1, "tw_burst_events: flags of slot %0d differ from the head register", head.tag);
  end
`endif

endmodule
