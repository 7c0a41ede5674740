// ============================================================================
// tw_burst_timing_tb.sv : self-checking testbench of the burst timing
// ============================================================================

`timescale 1ns / 1ps

// The default echo is 8 samples in 40 clocks. A build with the real echo
// of 3,584 samples in the 6,428 clocks of 14 kHz gives the real holds.
module tw_burst_timing_tb #(
  parameter int ECHO_CLOCKS  = 40,
  parameter int ECHO_SAMPLES = 8
);
  import tw_pkg::*;
  import tw_control_pkg::*;

  localparam int PRF          = 1000;
  localparam int MAXIMUM      = 4096;
  localparam int RECORD_BITS  = $bits(burst_info_t);
  localparam int PASSED_BITS  = 48 + 32 + 32 + 32 + 8;

  // ---------------------------------------------------------------- options
  string folder, set;
  int    stall_percent, switch_delay, hold_limit;
  bit    switch_mode;

  // ---------------------------------------------------------------- vectors
  geometry_t   geometries [2];
  grid_t       grid_word;
  logic [3:0]  event_kind [MAXIMUM];
  logic [63:0] event_header [MAXIMUM];
  int          event_time [MAXIMUM];
  int          event_count;
  burst_desc_t expected_descriptor [MAXIMUM];
  burst_info_t expected_record [MAXIMUM];
  int          open_count;
  logic [3:0]  expected_tag [MAXIMUM];
  logic        expected_drop [MAXIMUM];
  logic [8:0]  expected_echoes [MAXIMUM];
  int          close_count;
  burst_info_t expected_missing [MAXIMUM];
  bit          missing_found [MAXIMUM];
  int          missing_count;

  // ---------------------------------------------------------------- device
  logic            clock = 1'b0;
  logic            reset, enable, link_up, geometry_active;
  logic            ring_flush = 1'b0;
  logic            geometry_bank, geometry_reading;
  logic [15:0]     geometry_prf;
  logic [7:0]      geometry_address;
  logic [31:0]     geometry_data;
  logic        link_echo_valid, link_echo_ready, echo_first, echo_last;
  logic [63:0] echo_header;
  logic        echo_valid, echo_ready;
  burst_desc_t echo_descriptor;
  logic [3:0]  echo_burst_tag;
  logic        open_valid, open_ready;
  burst_desc_t open_descriptor;
  logic [3:0]  open_tag;
  logic        open_defer, open_release;
  logic        close_valid, close_drop, close_missing;
  logic [3:0]  close_tag;
  logic [8:0]  close_echoes;
  logic        missing_valid, missing_ready;
  burst_info_t burst_record;
  logic        echo_committed, burst_refused;

  tw_burst_timing #(.CLOCK_HZ(PRF * ECHO_CLOCKS)) dut (.*);

  always #5 clock = !clock;

  // ---------------------------------------------------------------- active copy of the control block
  // Bank 0 holds the first set and bank 1 the second, so a commit is a flip
  // of the bank bit. The read takes three clocks, as in tw_control.
  logic [31:0] copy_memory [256];
  logic [31:0] copy_read;

  always @(posedge clock) begin
    copy_read     <= copy_memory[geometry_address];
    geometry_data <= copy_read;
  end

  function automatic void write_bank(bit bank, geometry_t set);
    for (int s = 0; s < SUBSWATHS; s++) begin
      copy_memory[{bank, 3'(s), 4'h0}] = 32'(set.subswath[s].echoes);
      copy_memory[{bank, 3'(s), 4'h1}] = set.subswath[s].burst_offset;
      copy_memory[{bank, 3'(s), 4'h2}] = set.subswath[s].walk;
      copy_memory[{bank, 3'(s), 4'h3}] = set.subswath[s].reference_echo;
      copy_memory[{bank, 3'(s), 4'h4}] = set.subswath[s].centroid[31:0];
      copy_memory[{bank, 3'(s), 4'h5}] = 32'(set.subswath[s].centroid[47:32]);
      copy_memory[{bank, 3'(s), 4'h6}] = set.subswath[s].rate;
      copy_memory[{bank, 3'(s), 4'h7}] = set.subswath[s].near_range;
      copy_memory[{bank, 3'(s), 4'h8}] = set.subswath[s].bin_spacing;
      copy_memory[{bank, 3'(s), 4'h9}] = set.subswath[s].window_low[31:0];
      copy_memory[{bank, 3'(s), 4'hA}] = set.subswath[s].window_high[31:0];
      copy_memory[{bank, 3'(s), 4'hB}] = 32'(set.subswath[s].window_low[47:32]);
      copy_memory[{bank, 3'(s), 4'hC}] = 32'(set.subswath[s].window_high[47:32]);
    end
    copy_memory[{bank, 7'h40}] = 32'(set.prf);
    copy_memory[{bank, 7'h41}] = set.cycle;
    copy_memory[{bank, 7'h42}] = set.schedule_origin;
    copy_memory[{bank, 7'h43}] = grid_word.origin[31:0];
    copy_memory[{bank, 7'h44}] = 32'(grid_word.origin[47:32]);
    copy_memory[{bank, 7'h45}] = grid_word.pitch;
    copy_memory[{bank, 7'h4F}] = 32'(set.version);
  endfunction

  function automatic void activate(bit bank);
    geometry_bank = bank;
    geometry_prf  = geometries[bank].prf;
  endfunction

  // ---------------------------------------------------------------- random stalls
  logic [31:0] random_state = 32'h1;

  function automatic bit chance(int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  // ---------------------------------------------------------------- checks
  int errors, opens_seen, closes_seen, missing_seen, committed, refused, cycle, longest_hold;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("mismatch at clock %0d: %s", cycle, text);
  endtask

  // Inputs change at the falling edge and are checked once they settle, so
  // a handshake seen here is the one that the next rising edge transfers.
  bit          open_taken;
  burst_info_t tag_record [16];

  task automatic declared(burst_info_t record);
    bit found = 1'b0;
    for (int i = 0; i < missing_count; i++)
      if (!found && !missing_found[i]
          && record[RECORD_BITS-1:PASSED_BITS] === expected_missing[i][RECORD_BITS-1:PASSED_BITS]) begin
        missing_found[i] = 1'b1;
        found = 1'b1;
      end
    if (!found) fail($sformatf("unexpected missing burst %h", record));
    missing_seen++;
  endtask

  // The event of an opened burst goes to the glue's queue at its open, or
  // at the release when the open was deferred. Every skipped burst of its
  // subswath must have been declared by then.
  bit          held_open;
  burst_info_t held_record;

  task automatic check_order(burst_info_t record);
    for (int i = 0; i < missing_count; i++)
      if (!missing_found[i] && expected_missing[i].subswath == record.subswath
          && $signed(expected_missing[i].cycle_number - record.cycle_number) < 0)
        fail($sformatf("burst of subswath %0d cycle %0d queued before skipped cycle %0d was declared",
                       record.subswath, record.cycle_number, expected_missing[i].cycle_number));
  endtask

  always @(posedge clock) cycle <= cycle + 1;

  always @(negedge clock) begin
    if (open_taken) open_tag = open_tag + 4'd1;
    open_taken = 1'b0;
    if (!reset) begin
      open_ready    = chance(100 - stall_percent);
      echo_ready    = chance(100 - stall_percent);
      missing_ready = chance(100 - stall_percent);
      #1;

      if (open_valid && open_ready) begin
        if (opens_seen >= open_count) fail("open beyond the expected list");
        else begin
          if (open_descriptor !== expected_descriptor[opens_seen])
            fail($sformatf("open %0d descriptor\n  got      %h\n  expected %h", opens_seen,
                           open_descriptor, expected_descriptor[opens_seen]));
          if (burst_record !== expected_record[opens_seen])
            fail($sformatf("open %0d record\n  got      %h\n  expected %h", opens_seen,
                           burst_record, expected_record[opens_seen]));
        end
        tag_record[open_tag] = burst_record;
        opens_seen++;
        open_taken = 1'b1;
        if (held_open) fail("open while an earlier open is held back");
        if (open_defer) begin
          held_open   = 1'b1;
          held_record = burst_record;
        end else begin
          check_order(burst_record);
        end
      end

      if (open_release) begin
        if (!held_open) fail("release without a deferred open");
        else check_order(held_record);
        held_open = 1'b0;
      end

      if (close_valid) begin
        if (closes_seen >= close_count) fail("close beyond the expected list");
        else if ({close_tag, close_drop, close_echoes} !==
                 {expected_tag[closes_seen], expected_drop[closes_seen], expected_echoes[closes_seen]})
          fail($sformatf("close %0d: tag %0d drop %0d echoes %0d, expected %0d %0d %0d", closes_seen,
                         close_tag, close_drop, close_echoes, expected_tag[closes_seen],
                         expected_drop[closes_seen], expected_echoes[closes_seen]));
        closes_seen++;

        // A lost burst is declared by its close, with the record of its open
        if (close_missing && !close_drop) fail("close declares a burst missing without dropping it");
        if (close_missing) declared(tag_record[close_tag]);
      end

      // Missing bursts of different subswaths may be declared in either order
      if (missing_valid && missing_ready) declared(burst_record);

      if (echo_valid && echo_ready && echo_first) begin
        committed++;
        if (echo_burst_tag !== open_tag - 4'd1) fail("echo carries the tag of another burst");
      end
      if (burst_refused) refused++;
    end
  end

  // ---------------------------------------------------------------- echo driver
  // With toggle set, the enable falls for two clocks and rises again in the
  // middle of the echo, after some of its samples have passed.
  task automatic send_echo(logic [63:0] header, bit toggle = 1'b0);
    bit accepted;
    int presented;
    for (int sample = 0; sample < ECHO_SAMPLES; sample++) begin
      @(negedge clock);
      if (toggle && sample == ECHO_SAMPLES / 2) begin
        link_echo_valid = 1'b0;
        enable          = 1'b0;
        repeat (2) @(negedge clock);
        enable          = 1'b1;
      end
      while (chance(stall_percent)) begin
        link_echo_valid = 1'b0;
        @(negedge clock);
      end
      link_echo_valid = 1'b1;
      echo_first      = sample == 0;
      echo_last       = sample == ECHO_SAMPLES - 1;
      echo_header     = header;
      presented       = cycle;
      do begin
        #2;
        accepted = link_echo_ready;
        @(posedge clock);
        if (!accepted) @(negedge clock);
      end while (!accepted);
      if (sample == 0 && cycle - presented > longest_hold) longest_hold = cycle - presented;
      if (sample == 0 && hold_limit > 0 && cycle - presented > hold_limit)
        fail($sformatf("echo %016h held %0d clocks, limit %0d", header, cycle - presented, hold_limit));
    end
    @(negedge clock);
    link_echo_valid = 1'b0;
  endtask

  task automatic load_vectors();
    int          file, kind;
    logic [63:0] header;
    logic [511:0] first_word, second_word;
    logic [1599:0] geometry_words [3];

    $readmemh({folder, "/", set, "_geometry.hex"}, geometry_words);
    geometries[0] = geometry_t'(geometry_words[0]);
    geometries[1] = geometry_t'(geometry_words[1]);
    grid_word     = grid_t'(geometry_words[2]);

    event_count = 0;
    file = $fopen({folder, "/", set, "_events.hex"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h %h %h\n", kind, header, event_time[event_count]) == 3 && kind != 15) begin
        event_kind[event_count]   = 4'(kind);
        event_header[event_count] = header;
        event_count++;
      end
      $fclose(file);
    end

    open_count = 0;
    file = $fopen({folder, "/", set, switch_mode ? "_switch.hex" : "_opens.hex"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h %h\n", first_word, second_word) == 2) begin
        expected_descriptor[open_count] = burst_desc_t'(first_word);
        expected_record[open_count]     = burst_info_t'(second_word);
        open_count++;
      end
      $fclose(file);
    end

    close_count = 0;
    file = $fopen({folder, "/", set, "_closes.hex"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h %h %h\n", expected_tag[close_count], expected_drop[close_count],
                     expected_echoes[close_count]) == 3)
        close_count++;
      $fclose(file);
    end

    missing_count = 0;
    file = $fopen({folder, "/", set, "_missing.hex"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h\n", first_word) == 1) begin
        expected_missing[missing_count] = burst_info_t'(first_word);
        missing_found[missing_count]    = 1'b0;
        missing_count++;
      end
      $fclose(file);
    end
  endtask

  task automatic start_device();
    reset           = 1'b1;
    enable          = 1'b0;
    link_up         = 1'b1;
    geometry_active = 1'b1;
    write_bank(1'b0, geometries[0]);
    write_bank(1'b1, geometries[1]);
    activate(1'b0);
    link_echo_valid = 1'b0;
    echo_first      = 1'b0;
    echo_last       = 1'b0;
    echo_header     = '0;
    open_tag        = '0;
    repeat (4) @(negedge clock);
    reset  = 1'b0;
    enable = 1'b1;
    repeat (2) @(negedge clock);
  endtask

  // ---------------------------------------------------------------- whole sequence
  task automatic run_sequence();
    int start;
    start = cycle;
    for (int index = 0; index < event_count; index++) begin
      while (cycle < start + event_time[index] * ECHO_CLOCKS) @(posedge clock);
      case (event_kind[index])
        4'd0: begin
          link_up = 1'b1;
          send_echo(event_header[index], index + 1 < event_count && event_kind[index + 1] == 4'd6);
        end
        // A loss lasts at least a few clocks, even when the device has held
        // the echoes so long that the next event is already due
        4'd1: begin
          link_up = 1'b0;
          repeat (4) @(posedge clock);
        end
        4'd2: activate(1'b1);

        // A control reset clears the enable and the active set in one clock,
        // and the bank and PRF return to zero. The host later commits the
        // second set into bank 1 and enables the chain again.
        4'd3: begin
          enable          = 1'b0;
          geometry_active = 1'b0;
          geometry_bank   = 1'b0;
          geometry_prf    = '0;
        end
        4'd4: begin
          activate(1'b1);
          geometry_active = 1'b1;
          repeat (2) @(negedge clock);
          enable = 1'b1;
        end
        4'd5: begin
          ring_flush = 1'b1;
          repeat (4) @(posedge clock);
          ring_flush = 1'b0;
        end

        // Kind 6 marks the echo before it, whose driver toggles the enable.
        // Kind 7 clears the enable for one clock between two echoes.
        4'd7: begin
          enable = 1'b0;
          @(negedge clock);
          enable = 1'b1;
        end
        default: ;
      endcase
    end
    repeat (4 * ECHO_CLOCKS) @(posedge clock);
  endtask

  // ---------------------------------------------------------------- commit in the clocks around a burst start
  // The device first sees the first sample at clock edge 0 and the new set at
  // edge switch_delay. It takes the set that it sees at edge 1.
  task automatic run_switch();
    for (int edge_number = -3; edge_number <= 4; edge_number++) begin
      @(negedge clock);
      if (edge_number == 0) begin
        link_echo_valid = 1'b1;
        echo_first      = 1'b1;
        echo_last       = 1'b0;
        echo_header     = event_header[0];
      end
      if (edge_number == switch_delay) activate(1'b1);
    end
    while (opens_seen == 0 && cycle < 100000) @(posedge clock);
  endtask

  // ---------------------------------------------------------------- watchdog
  // An echo that the device never takes would stop the sequence for good
  initial begin
    #1;
    wait (event_count != 0);
    #((real'(event_time[event_count - 1]) + 100.0) * ECHO_CLOCKS * 10.0 * 2.0);
    $display("FAIL time-out at clock %0d: %0d opens, %0d closes, %0d missing", cycle, opens_seen,
             closes_seen, missing_seen);
    $finish;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("set=%s", set)) set = "burst";
    if (!$value$plusargs("hold_limit=%d", hold_limit)) hold_limit = 0;
    switch_mode = $value$plusargs("switch=%d", switch_delay);
    errors = 0;
    cycle = 0;
    longest_hold = 0;
    load_vectors();

    // A finish takes effect only at the next wait, so each branch ends the run
    if (event_count == 0 || open_count == 0) begin
      $display("FAIL no vectors in %s", folder);
    end else if (switch_mode) begin
      start_device();
      if (switch_delay <= 1) begin
        expected_descriptor[0] = expected_descriptor[1];
        expected_record[0]     = expected_record[1];
      end
      run_switch();
      if (opens_seen != 1) fail("no burst opened");
      $display("%s switch at edge %0d: version %0d", errors == 0 ? "PASS" : "FAIL", switch_delay,
               open_descriptor.geometry_version);
    end else begin
      start_device();
      run_sequence();
      for (int i = 0; i < missing_count; i++)
        if (!missing_found[i]) fail($sformatf("missing burst %0d never declared: %h", i, expected_missing[i]));
      if (opens_seen != open_count)      fail($sformatf("%0d opens, expected %0d", opens_seen, open_count));
      if (closes_seen != close_count)    fail($sformatf("%0d closes, expected %0d", closes_seen, close_count));
      if (missing_seen != missing_count) fail($sformatf("%0d missing, expected %0d", missing_seen, missing_count));
      if (held_open) fail("an open is still held back at the end");
      if (errors == 0)
        $display("PASS %0d opens, %0d closes, %0d missing, %0d echoes committed, %0d refused, longest hold %0d clocks",
                 opens_seen, closes_seen, missing_seen, committed, refused, longest_hold);
      else
        $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
