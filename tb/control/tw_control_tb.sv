// ============================================================================
// tw_control_tb.sv : self-checking testbench of the register file
// ============================================================================

`timescale 1ns / 1ps

module tw_control_tb;
  import tw_control_pkg::*;

  localparam int MAXIMUM_OPERATIONS = 65536;

  typedef enum int {
    WRITE, READ, INPUTS, EVENTS, RING, WAIT, OUTPUT, RESPONDER, RESET
  } kind_t;

  // ---------------------------------------------------------------- vectors
  string        folder;
  logic [127:0] operations [MAXIMUM_OPERATIONS];

  // ---------------------------------------------------------------- device
  logic             clock = 1'b0;
  logic             reset;
  logic             register_request, register_write, register_done, register_error;
  logic [23:0]      register_address;
  logic [31:0]      register_write_data, register_read_data;
  logic             forward_request, forward_write, forward_done, forward_error;
  logic [1:0]       forward_region;
  logic [11:0]      forward_address;
  logic [31:0]      forward_write_data, forward_read_data;
  logic [1:0]       chain_enable;
  logic [1:0][3:0]  detect_shift;
  logic [1:0][7:0]  output_offset;
  logic [5:0]       software_reset;
  logic             geometry_active, grid_active;
  logic [31:0]      grid_pitch;
  logic             geometry_bank;
  logic [15:0]      geometry_prf;
  logic [1:0]       geometry_reading;
  logic [1:0][7:0]  geometry_address;
  logic [1:0][31:0] geometry_data;
  logic [5:0]       domain_reset;
  logic [1:0]       link_trained, sram_ready, link_lost, ring_overflow;
  logic [1:0]       echo_committed, crc_failed, burst_focused, burst_missing, line_sent, mosaic_access;
  logic [1:0][1:0]  sram_accesses;
  logic [1:0][9:0]  ring_rows;

  tw_control dut (.*);

  always #5 clock = !clock;

  // ---------------------------------------------------------------- forward responder
  // Answers after a set delay from a memory of its own, or never.
  logic [31:0] responder_memory [logic [13:0]];
  int          responder_delay, responder_count;
  logic        responder_busy;

  always @(posedge clock) begin
    forward_done <= 1'b0;
    if (forward_request) begin
      responder_busy  <= 1'b1;
      responder_count <= 0;
      if (forward_write) responder_memory[{forward_region, forward_address}] = forward_write_data;
    end else if (responder_busy && responder_delay != 'hFFFF) begin
      responder_count <= responder_count + 1;
      if (responder_count >= responder_delay) begin
        responder_busy    <= 1'b0;
        forward_done      <= 1'b1;
        forward_error     <= 1'b0;
        forward_read_data <= responder_memory.exists({forward_region, forward_address})
                             ? responder_memory[{forward_region, forward_address}] : 32'h0;
      end
    end
  end

  // ---------------------------------------------------------------- software reset pulses
  logic [5:0] reset_pulses;
  int         long_pulses;
  logic [5:0] previous_pulse;

  always @(negedge clock) begin
    if ((software_reset & previous_pulse) != '0) long_pulses = long_pulses + 1;
    previous_pulse = software_reset;
    reset_pulses   = reset_pulses | software_reset;
  end

  // ---------------------------------------------------------------- chains reading their copies
  // Chain A reads the old bank for hold_clocks from every flip, as a chain
  // that decided on the edge of the commit would. Chain B reads the active
  // bank at random times. Like the burst timing, neither starts a read
  // while its chain is disabled. tw_control must hold back a copy into a
  // bank that is read, and its own check reports any write that it lets
  // through.
  int   hold_clocks;
  int   reading_left [2];
  bit   probing;
  logic bank_seen;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  always @(negedge clock) begin
    if (reset) begin
      geometry_reading = '0;
      reading_left     = '{0, 0};
      bank_seen        = 1'b0;
    end else begin
      if (geometry_bank != bank_seen && hold_clocks > 0 && chain_enable[0]) begin
        geometry_reading[0]    = 1'b1;
        geometry_address[0][7] = bank_seen;
        reading_left[0]        = hold_clocks;
      end
      if (reading_left[1] == 0 && !probing && chain_enable[1] && random_below(64) == 0) begin
        geometry_reading[1]    = 1'b1;
        geometry_address[1][7] = geometry_bank;
        reading_left[1]        = 1 + random_below(17);
      end
      bank_seen = geometry_bank;
      for (int chain = 0; chain < 2; chain++) begin
        if (reading_left[chain] > 0) begin
          geometry_address[chain][6:0] = 7'(random_below(128));
          reading_left[chain]--;
          if (reading_left[chain] == 0) geometry_reading[chain] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- active words through both read ports
  // The copies are not cleared by a control reset, and no chain reads them
  // while no set is active, so a word then counts as zero.
  task automatic read_copies(logic [6:0] word, output logic [31:0] value);
    if (word >= 7'h43 && word <= 7'h45 ? !grid_active : !geometry_active) begin
      value = '0;
      return;
    end
    while (reading_left[0] != 0 || reading_left[1] != 0) @(negedge clock);
    probing = 1'b1;
    geometry_address = {{geometry_bank, word}, {geometry_bank, word}};
    repeat (4) @(negedge clock);
    value = geometry_data[0];
    if (geometry_data[1] !== value)
      fail($sformatf("copies differ at word %02x: %08x and %08x", word, geometry_data[0], geometry_data[1]));
    probing = 1'b0;
  endtask

  // ---------------------------------------------------------------- outputs by selector
  task automatic output_word(int selector, output logic [31:0] value);
    if (selector >= 16 && selector < 16 + 64 && (selector - 16) % 16 <= 12) begin
      read_copies(7'(selector - 16), value);
      return;
    end
    case (selector)
      0:       value = 32'(chain_enable);
      1:       value = 32'(reset_pulses);
      2:       value = {30'b0, grid_active, geometry_active};
      3:       read_copies(7'h4F, value);
      4:       value = {24'b0, detect_shift};
      5:       value = {16'b0, output_offset};
      6:       value = grid_pitch;
      'h80:    read_copies(7'h43, value);
      'h81:    read_copies(7'h44, value);
      'h82:    begin
        read_copies(7'h45, value);
        if (grid_active && grid_pitch !== value) fail("pitch output differs from its copy");
      end
      'h90:    begin
        read_copies(7'h40, value);
        if (32'(geometry_prf) !== value) fail("PRF output differs from its copy");
      end
      'h91:    read_copies(7'h41, value);
      'h92:    read_copies(7'h42, value);
      default: value = 32'hDEAD_BEEF;
    endcase
  endtask

  // ---------------------------------------------------------------- run
  int errors, count, checks, longest_commit, longest_grid;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("mismatch: %s", text);
  endtask

  // Inputs change at the falling edge, so the device samples settled values
  task automatic access(logic write, logic [23:0] address, logic [31:0] data,
                        logic [31:0] expected, logic [31:0] mask, logic error, int index);
    int waited;
    register_request    = 1'b1;
    register_write      = write;
    register_address    = address;
    register_write_data = data;
    @(negedge clock);
    register_request = 1'b0;
    waited = 0;
    while (!register_done && waited < 5000) begin
      @(negedge clock);
      waited++;
    end
    checks++;
    if (write && address == 24'h00014F && waited > longest_commit) longest_commit = waited;
    if (write && address == 24'h00030F && waited > longest_grid) longest_grid = waited;
    if (!register_done) fail($sformatf("operation %0d at %06x never completed", index, address));
    else if (register_error !== error)
      fail($sformatf("operation %0d at %06x: error %b, expected %b", index, address, register_error, error));
    else if (!write && (register_read_data & mask) !== expected)
      fail($sformatf("operation %0d read %06x: %08x, expected %08x", index, address,
                     register_read_data & mask, expected));
  endtask

  initial begin
    logic [3:0]  kind;
    logic [23:0] address;
    logic [31:0] data, expected, mask;
    logic        error;
    logic [31:0] value;

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    if (!$value$plusargs("hold=%d", hold_clocks)) hold_clocks = 17;
    probing = 1'b0;
    longest_commit = 0;
    longest_grid   = 0;
    // The list ends with an operation of kind 15
    for (int i = 0; i < MAXIMUM_OPERATIONS; i++) operations[i] = '0;
    $readmemh({folder, "/registers.hex"}, operations);
    count = 0;
    while (count < MAXIMUM_OPERATIONS && operations[count][127:124] != 4'hF) count++;
    if (count == MAXIMUM_OPERATIONS) count = 0;

    reset = 1'b1;
    register_request = 1'b0;
    register_write = 1'b0;
    register_address = '0;
    register_write_data = '0;
    domain_reset = '0;
    link_trained = '0;
    sram_ready = '0;
    {link_lost, ring_overflow, echo_committed, crc_failed, burst_focused, burst_missing, line_sent,
     mosaic_access, sram_accesses, ring_rows} = '0;
    responder_delay = 0;
    responder_busy = 1'b0;
    reset_pulses = '0;
    long_pulses = 0;
    repeat (4) @(negedge clock);
    reset = 1'b0;

    // A finish takes effect only at the next wait, so the run is skipped
    if (count == 0) $display("FAIL no vectors in %s", folder);

    for (int index = 0; index < count; index++) begin
      {kind, address, data, expected, mask, error} = operations[index][127:3];
      case (kind_t'(kind))
        WRITE:     access(1'b1, address, data, '0, '0, error, index);
        READ:      access(1'b0, address, '0, expected, mask, error, index);
        INPUTS:    begin
          domain_reset = data[5:0];
          link_trained = data[7:6];
          sram_ready   = data[9:8];
        end
        EVENTS:    begin
          repeat (address) begin
            {sram_accesses, mosaic_access, line_sent, burst_missing, burst_focused, crc_failed,
             echo_committed, ring_overflow, link_lost} = data[19:0];
            @(negedge clock);
          end
          {sram_accesses, mosaic_access, line_sent, burst_missing, burst_focused, crc_failed,
           echo_committed, ring_overflow, link_lost} = '0;
          @(negedge clock);
        end
        RING:      begin
          ring_rows = {data[19:10], data[9:0]};
          @(negedge clock);
        end
        WAIT:      repeat (data) @(negedge clock);
        OUTPUT:    begin
          @(negedge clock);
          checks++;
          output_word(int'(address), value);
          if (value !== expected)
            fail($sformatf("operation %0d output %0h: %08x, expected %08x", index, address, value, expected));
          if (address == 1) reset_pulses = '0;
        end
        RESPONDER: responder_delay = int'(data);
        RESET:     begin
          // Events go on during the reset. The reset is released and the next
          // request is issued in the same clock.
          reset = 1'b1;
          {sram_accesses, mosaic_access, line_sent, burst_missing, burst_focused, crc_failed,
           echo_committed, ring_overflow, link_lost} = address[19:0];
          repeat (data) @(negedge clock);
          {sram_accesses, mosaic_access, line_sent, burst_missing, burst_focused, crc_failed,
           echo_committed, ring_overflow, link_lost} = '0;
          reset = 1'b0;
        end
        default:   fail($sformatf("operation %0d has unknown kind %0d", index, kind));
      endcase
    end

    if (long_pulses != 0) fail($sformatf("%0d software reset pulses longer than one clock", long_pulses));
    if (count == 0)       ;
    else if (errors == 0) $display("PASS %0d operations, %0d checks, longest geometry commit %0d clocks, grid %0d",
                                   count, checks, longest_commit, longest_grid);
    else                  $display("FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
