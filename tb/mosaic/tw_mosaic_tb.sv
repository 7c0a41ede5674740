// ============================================================================
// tw_mosaic_tb.sv : self-checking testbench of the mosaic
// ============================================================================

`timescale 1ns / 1ps

module tw_mosaic_tb;

  localparam int MAXIMUM_ITEMS = 262144;
  localparam int MAXIMUM_LINES = 1024;
  localparam int COLUMNS       = 3072;
  localparam int WORDS         = 524288;
  localparam int QUEUE_DEPTH   = 8;

  // ==========================================================================
  // Options and vectors
  // ==========================================================================
  string folder;
  int    gap_percent, stall_percent, ready_percent, serve_percent, latency_limit;
  int    reset_after, reset_delay, pause_limit, cycle_limit, flush_after, flush_cycles;

  logic [191:0] items_0   [MAXIMUM_ITEMS],           items_1   [MAXIMUM_ITEMS];
  logic [127:0] headers_0 [MAXIMUM_LINES],           headers_1 [MAXIMUM_LINES];
  logic [7:0]   codes_0   [MAXIMUM_LINES * COLUMNS], codes_1   [MAXIMUM_LINES * COLUMNS];
  logic [31:0]  counts_0  [4],                       counts_1  [4];
  logic [7:0]   offset_word[1];
  logic [31:0]  pitch_word [1];

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "tw_mosaic_tb: +vectors=<folder> missing");
    if (!$value$plusargs("gap=%d", gap_percent))       gap_percent   = 0;
    if (!$value$plusargs("stall=%d", stall_percent))   stall_percent = 0;
    if (!$value$plusargs("ready=%d", ready_percent))   ready_percent = 100;
    if (!$value$plusargs("serve=%d", serve_percent))   serve_percent = 100;
    if (!$value$plusargs("latency=%d", latency_limit)) latency_limit = 0;
    if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = -1;
    if (!$value$plusargs("reset_delay=%d", reset_delay)) reset_delay = 0;
    if (!$value$plusargs("pause=%d", pause_limit))     pause_limit   = 0;
    if (!$value$plusargs("cycles=%d", cycle_limit))    cycle_limit   = 20000000;
    if (!$value$plusargs("flush_after=%d", flush_after)) flush_after = -1;
    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) flush_cycles = 20;

    $readmemh({folder, "/items_0.hex"},   items_0);
    $readmemh({folder, "/headers_0.hex"}, headers_0);
    $readmemh({folder, "/codes_0.hex"},   codes_0);
    $readmemh({folder, "/counts_0.hex"},  counts_0);
    $readmemh({folder, "/offset.hex"},    offset_word);
    $readmemh({folder, "/pitch.hex"},     pitch_word);
    if (reset_after >= 0) begin
      $readmemh({folder, "/items_1.hex"},   items_1);
      $readmemh({folder, "/headers_1.hex"}, headers_1);
      $readmemh({folder, "/codes_1.hex"},   codes_1);
      $readmemh({folder, "/counts_1.hex"},  counts_1);
    end
  end

  function automatic int line_count(int p, int s);
    return p == 0 ? int'(counts_0[s]) : int'(counts_1[s]);
  endfunction

  function automatic logic [127:0] header_of(int p, int index);
    return p == 0 ? headers_0[index] : headers_1[index];
  endfunction

  function automatic logic [7:0] code_of(int p, int index);
    return p == 0 ? codes_0[index] : codes_1[index];
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clock = 1'b0;
  logic         reset = 1'b1;
  logic         ring_flush = 1'b0;
  logic [31:0]  grid_pitch;
  logic [7:0]   output_offset;

  logic         update_valid = 1'b0, update_ready;
  logic [35:0]  update_power;
  logic [31:0]  update_line;
  logic [11:0]  update_column;
  logic [1:0]   update_subswath;

  logic         event_valid = 1'b0, event_ready, event_missing;
  logic [1:0]   event_subswath;
  logic [31:0]  event_first_line, event_last_line, event_close_line;
  logic [47:0]  event_line_time;
  logic [15:0]  event_replaced;
  logic [7:0]   event_version;

  logic         request_valid, request_ready, request_write;
  logic [20:0]  request_address;
  logic [35:0]  request_data;
  logic [7:0]   request_tag;
  logic         response_valid = 1'b0;
  logic [35:0]  response_data;
  logic [7:0]   response_tag;

  logic         line_valid, line_ready = 1'b0, line_first, line_last;
  logic [7:0]   line_data;
  logic [127:0] line_header;
  logic         clearing;
  logic [2:0]   errors;

  assign grid_pitch    = pitch_word[0];
  assign output_offset = offset_word[0];

  tw_mosaic #(.POLARIZATION(1'b1)) dut (.*);

  always #5 clock = !clock;

  // ==========================================================================
  // Item driver
  // ==========================================================================
  int   phase, item, transferred, cycles, idle_cycles;
  bit   reset_pending, finished;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // The item is read here and not through a continuous assignment, which
  // would still hold the old phase in the clock in which the reset ends.
  task automatic present();
    logic [191:0] current;
    update_valid = 1'b0;
    event_valid  = 1'b0;
    if (finished || reset) return;
    current = phase == 0 ? items_0[item] : items_1[item];
    case (current[191:188])
      4'd1: begin
        update_valid    = 1'b1;
        update_subswath = current[185:184];
        update_line     = current[183:152];
        update_column   = current[151:140];
        update_power    = current[139:104];
      end
      4'd2: begin
        event_valid      = 1'b1;
        event_missing    = current[187];
        event_subswath   = current[185:184];
        event_first_line = current[183:152];
        event_last_line  = current[151:120];
        event_close_line = current[119:88];
        event_line_time  = current[87:40];
        event_replaced   = current[39:24];
        event_version    = current[23:16];
      end
      default: finished = 1'b1;
    endcase
  endtask

  // ==========================================================================
  // SRAM mosaic queue
  // ==========================================================================
  logic [35:0] memory [WORDS];
  logic [20:0] queue_address [$];
  logic [35:0] queue_data    [$];
  logic        queue_write   [$];
  logic [7:0]  queue_tag     [$];
  logic [35:0] answer_data   [$];
  logic [7:0]  answer_tag    [$];
  longint      answer_due    [$];
  longint      last_due;
  int          delay;

  task automatic serve_queue();
    logic [19:0] word;
    if (queue_write.size() == 0 || !chance(serve_percent)) return;
    word = 20'(queue_address[0] - 21'h180000);
    if (queue_address[0] < 21'h180000) $fatal(1, "tw_mosaic_tb: address %h outside the accumulator", queue_address[0]);
    if (queue_write[0]) begin
      memory[word[18:0]] = queue_data[0];
    end else begin
      delay = $urandom_range(latency_limit);
      if (cycles + longint'(delay) > last_due) last_due = cycles + longint'(delay);
      answer_data.push_back(memory[word[18:0]]);
      answer_tag.push_back(queue_tag[0]);
      answer_due.push_back(last_due);
    end
    void'(queue_address.pop_front());
    void'(queue_data.pop_front());
    void'(queue_write.pop_front());
    void'(queue_tag.pop_front());
  endtask

  // ==========================================================================
  // Line checker
  // ==========================================================================
  int     received [2][4];
  int     first_index [2][4];
  int     column, checked_lines, checked_codes, line_index;
  logic [127:0] header_seen;
  int     subswath_seen;
  bit     in_line;

  task automatic check_transfer();
    if (line_first) begin
      if (in_line) $fatal(1, "tw_mosaic_tb: line_first inside a line");
      in_line       = 1'b1;
      column        = 0;
      header_seen   = line_header;
      subswath_seen = int'(line_header[95:94]);
      if (received[phase][subswath_seen] >= line_count(phase, subswath_seen))
        $fatal(1, "tw_mosaic_tb: extra line %0d of subswath %0d", line_header[127:96], subswath_seen);
      line_index = first_index[phase][subswath_seen] + received[phase][subswath_seen];
      if (line_header !== header_of(phase, line_index))
        $fatal(1, "tw_mosaic_tb: header %h, expected %h", line_header, header_of(phase, line_index));
    end
    if (!in_line) $fatal(1, "tw_mosaic_tb: data outside a line");
    if (line_data !== code_of(phase, line_index * COLUMNS + column))
      $fatal(1, "tw_mosaic_tb: line %0d subswath %0d column %0d code %0d, expected %0d",
             header_seen[127:96], subswath_seen, column, line_data,
             code_of(phase, line_index * COLUMNS + column));
    if (line_last != (column == COLUMNS - 1)) $fatal(1, "tw_mosaic_tb: line_last at column %0d", column);
    checked_codes++;
    column++;
    if (line_last) begin
      in_line = 1'b0;
      received[phase][subswath_seen]++;
      checked_lines++;
    end
  endtask

  function automatic bit all_lines_in();
    for (int s = 0; s < 4; s++)
      if (received[phase][s] != line_count(phase, s)) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Observation of the pipeline hazards
  // ==========================================================================
  int merges, requalified, blocked, drain_waits, discarded, slot_stalls, event_waits, stale_outstanding;
  int confirm_waits, contended, readout_contended;

  always @(posedge clock) if (!reset) begin
    if (dut.c_hit_now) merges++;
    if (dut.c_valid && dut.c_hit && !dut.entry_open[dut.c_index]) requalified++;
    if (dut.merge_head && dut.head_pointer != dut.return_pointer && (!dut.w_valid || dut.w_taken)) blocked++;
    if (dut.readout_state == 0 && !dut.pick_valid)
      for (int s = 0; s < 4; s++)
        if (dut.started[s] && !dut.drained[s] && dut.next_line[s] < dut.close_line[s]) drain_waits++;
    if (response_valid && dut.clearing) discarded++;
    if (dut.b_valid && !dut.b_fits && !dut.b_late) slot_stalls++;
    if (dut.event_state == 6 && !dut.event_go && !dut.event_done) event_waits++;
    if (event_valid && dut.event_state == 0 && dut.pipeline_empty && !dut.clearing
        && !dut.readout_step && !dut.event_enter)
      confirm_waits++;

    // share of the request port that readout gets while table requests wait
    if (dut.request_free && dut.readout_want && (dut.read_want || dut.w_valid) && !dut.clearing) begin
      contended++;
      if (dut.readout_read || dut.readout_zero) readout_contended++;
    end

    // the readout never passes the closed lines
    for (int s = 0; s < 4; s++)
      if (dut.started[s] && $signed(dut.close_line[s] - dut.next_line[s]) < 0)
        $fatal(1, "tw_mosaic_tb: next line %0d passed close line %0d", dut.next_line[s], dut.close_line[s]);

    // slot arithmetic against j mod 42
    if (dut.s_valid && 32'(dut.s_slot) != dut.s_line % 42)
      $fatal(1, "tw_mosaic_tb: slot %0d of line %0d", dut.s_slot, dut.s_line);
    if (dut.event_state >= 5 && dut.event_state <= 9 && 32'(dut.event_slot) != dut.b_line % 42)
      $fatal(1, "tw_mosaic_tb: event slot %0d of line %0d", dut.event_slot, dut.b_line);
    for (int s = 0; s < 4; s++)
      if (dut.started[s] && 32'(dut.next_slot[s]) != dut.next_line[s] % 42
          && (dut.event_state == 0 || dut.event_state >= 5))
        $fatal(1, "tw_mosaic_tb: readout slot %0d of line %0d", dut.next_slot[s], dut.next_line[s]);
  end

  // ==========================================================================
  // Ring flush
  // ==========================================================================
  // The driver stops after the chosen item, and the flush starts once the
  // readout has reads in flight. The controller performs a random part of
  // its queue, and every other request and every response is lost.
  int  flush_countdown, flush_waited, flushes, reads_lost, writes_lost;
  bit  flush_armed;

  task automatic start_flush();
    int performed;
    performed = $urandom_range(queue_write.size());
    for (int i = 0; i < performed; i++) serve_queue_always();
    reads_lost  = answer_tag.size();
    writes_lost = 0;
    foreach (queue_write[i])
      if (queue_write[i]) writes_lost++;
      else                reads_lost++;
    queue_address.delete();
    queue_data.delete();
    queue_write.delete();
    queue_tag.delete();
    answer_data.delete();
    answer_tag.delete();
    answer_due.delete();
    if (reads_lost == 0) $fatal(1, "tw_mosaic_tb: the flush met no read in flight");
    flushes++;
    flush_armed     = 1'b0;
    ring_flush      = 1'b1;
    flush_countdown = flush_cycles;
  endtask

  task automatic serve_queue_always();
    int saved;
    saved = serve_percent;
    serve_percent = 100;
    serve_queue();
    serve_percent = saved;
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================
  int reset_countdown;
  bit holding, fired, released;

  initial begin
    for (int word = 0; word < WORDS; word++) memory[word] = {$urandom(), $urandom()};
    last_due = 0;
    phase = 0;
    for (int p = 0; p < 2; p++) begin
      first_index[p][0] = 0;
      for (int s = 1; s < 4; s++) first_index[p][s] = first_index[p][s-1] + line_count(p, s-1);
    end
    repeat (4) @(posedge clock);
    #1 reset = 1'b0;
    present();

    forever begin
      @(posedge clock);
      cycles++;
      if (cycles > cycle_limit)
        $fatal(1, "tw_mosaic_tb: time-out at item %0d phase %0d, %0d lines", item, phase, checked_lines);

      // ---------------------------------------------------------------- ports sampled at the edge
      if (reset && (update_ready || event_ready || request_valid || line_valid))
        $fatal(1, "tw_mosaic_tb: a port is active in reset");
      if (errors != 3'b000) $fatal(1, "tw_mosaic_tb: error flags %b", errors);
      if (line_valid && line_ready) check_transfer();
      if (request_valid && request_ready) begin
        queue_address.push_back(request_address);
        queue_data.push_back(request_data);
        queue_write.push_back(request_write);
        queue_tag.push_back(request_tag);
      end
      fired   = (update_valid && update_ready) || (event_valid && event_ready);
      holding = !fired && (update_valid || event_valid);
      if (fired) begin
        item++;
        transferred++;
        idle_cycles = 0;
        if (phase == 0 && transferred == reset_after) begin
          reset_pending   = 1'b1;
          reset_countdown = reset_delay;
        end
        if (transferred == flush_after) begin
          flush_armed  = 1'b1;
          flush_waited = 0;
        end
      end else begin
        idle_cycles++;
      end

      #1;

      // ---------------------------------------------------------------- reset in mid-traffic
      released = 1'b0;
      if (reset) begin
        if (reset_countdown == 0) begin
          reset    = 1'b0;
          released = 1'b1;
          phase    = 1;
          item     = 0;
          finished = 1'b0;
          in_line  = 1'b0;
        end else begin
          reset_countdown--;
        end
      end else if (reset_pending) begin
        if (reset_countdown == 0) begin
          reset_pending     = 1'b0;
          reset             = 1'b1;
          reset_countdown   = 3;
          holding           = 1'b0;
          stale_outstanding = answer_tag.size() + queue_write.size();
        end else begin
          reset_countdown--;
        end
      end

      // ---------------------------------------------------------------- flush
      if (ring_flush) begin
        if (flush_countdown == 0) ring_flush = 1'b0;
        else                      flush_countdown--;
      end else if (flush_armed) begin
        flush_waited++;
        if (dut.readout_state != 0 && dut.readout_flight >= 4) start_flush();
        else if (flush_waited > 2000000) $fatal(1, "tw_mosaic_tb: no readout in flight to flush");
      end

      // ---------------------------------------------------------------- controller
      if (!ring_flush) serve_queue();
      response_valid = 1'b0;
      if (!ring_flush && answer_tag.size() != 0 && answer_due[0] <= cycles) begin
        response_valid = 1'b1;
        response_data  = answer_data.pop_front();
        response_tag   = answer_tag.pop_front();
        void'(answer_due.pop_front());
      end
      request_ready = !ring_flush && queue_write.size() < QUEUE_DEPTH && chance(ready_percent);

      // ---------------------------------------------------------------- packetizer
      // With a pause limit the line stream stays stalled until the mosaic has
      // refused the driver for that many clocks.
      if (pause_limit > 0 && idle_cycles < pause_limit) line_ready = 1'b0;
      else                                              line_ready = !chance(stall_percent);

      // ---------------------------------------------------------------- next item
      if (reset || flush_armed || ring_flush) begin
        if (!holding) begin
          update_valid = 1'b0;
          event_valid  = 1'b0;
        end
      end else if (!holding) begin
        if (!released && chance(gap_percent)) begin
          update_valid = 1'b0;
          event_valid  = 1'b0;
        end else begin
          present();
        end
      end

      if (finished && !reset && !reset_pending && (reset_after < 0 || phase == 1) && all_lines_in()
          && (flush_after < 0 || flushes != 0)) begin
        repeat (200) @(posedge clock);
        $write("tw_mosaic_tb: PASS lines %0d codes %0d cycles %0d merges %0d requalified %0d ",
               checked_lines, checked_codes, cycles, merges, requalified);
        $display("blocked %0d drain_waits %0d discarded %0d stale %0d slot_stalls %0d event_waits %0d",
                 blocked, drain_waits, discarded, stale_outstanding, slot_stalls, event_waits);
        $display("tw_mosaic_tb: flushes %0d reads_lost %0d writes_lost %0d confirm_waits %0d", flushes,
                 reads_lost, writes_lost, confirm_waits);
        $display("tw_mosaic_tb: contended %0d readout %0d", contended, readout_contended);
        $finish;
      end
    end
  end

endmodule
