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
  geometry_t        active_geometry;
  grid_t            active_grid;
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

  // ---------------------------------------------------------------- outputs by selector
  function automatic logic [31:0] output_word(int selector);
    subswath_geometry_t sub;
    if (selector >= 16 && selector < 16 + 64) begin
      sub = active_geometry.subswath[(selector - 16) / 16];
      case ((selector - 16) % 16)
        0:       return 32'(sub.echoes);
        1:       return sub.burst_offset;
        2:       return sub.walk;
        3:       return sub.reference_echo;
        4:       return sub.centroid[31:0];
        5:       return 32'(sub.centroid[47:32]);
        6:       return sub.rate;
        7:       return sub.near_range;
        8:       return sub.bin_spacing;
        9:       return sub.window_low;
        default: return sub.window_high;
      endcase
    end
    case (selector)
      0:       return 32'(chain_enable);
      1:       return 32'(reset_pulses);
      2:       return {30'b0, grid_active, geometry_active};
      3:       return 32'(active_geometry.version);
      4:       return {24'b0, detect_shift};
      5:       return {16'b0, output_offset};
      'h80:    return active_grid.origin[31:0];
      'h81:    return 32'(active_grid.origin[47:32]);
      'h82:    return active_grid.pitch;
      'h90:    return 32'(active_geometry.prf);
      'h91:    return active_geometry.cycle;
      'h92:    return active_geometry.schedule_origin;
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  // ---------------------------------------------------------------- run
  int errors, count, checks;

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

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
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
          if (output_word(int'(address)) !== expected)
            fail($sformatf("operation %0d output %0h: %08x, expected %08x", index, address,
                           output_word(int'(address)), expected));
          if (address == 1) reset_pulses = '0;
        end
        RESPONDER: responder_delay = int'(data);
        RESET:     begin
          // The reset is released and the next request is issued in the same clock
          reset = 1'b1;
          repeat (data) @(negedge clock);
          reset = 1'b0;
        end
        default:   fail($sformatf("operation %0d has unknown kind %0d", index, kind));
      endcase
    end

    if (long_pulses != 0) fail($sformatf("%0d software reset pulses longer than one clock", long_pulses));
    if (count == 0)       ;
    else if (errors == 0) $display("PASS %0d operations, %0d checks", count, checks);
    else                  $display("FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
