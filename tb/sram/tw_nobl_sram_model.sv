// ============================================================================
// tw_nobl_sram_model.sv : 2M x 36 pipelined NoBL SRAM with bus checks
// ============================================================================

`timescale 1ps/1ps

module tw_nobl_sram_model #(
  parameter int ADDRESS_BITS    = 21,
  parameter int WIDTH           = 36,
  parameter int CLOCK_TO_OUTPUT = 2500,
  parameter int OUTPUT_HOLD     = 1000,
  // Output buffer limits of a 167 MHz grade part, assumed figures
  parameter int CLOCK_TO_LOW_Z  = 1500,
  parameter int CLOCK_TO_HIGH_Z = 3400,
  parameter int OE_TO_LOW_Z     = 0,
  parameter int OE_TO_HIGH_Z    = 3400
) (
  input  logic                    clock,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic                    ce_n,
  input  logic                    we_n,
  input  logic                    adv_ld_n,
  input  logic                    oe_n,
  inout  wire  [WIDTH-1:0]        dq,
  input  logic                    fpga_enable
);

  logic [WIDTH-1:0] memory [1 << ADDRESS_BITS];

  int errors;
  int reads;
  int writes;
  int write_read_turns;
  int write_read_adjacent;
  int write_read_spaced;

  // ---------------------------------------------------------------- access pipeline
  logic                    stage_valid   [2];
  logic                    stage_write   [2];
  logic [ADDRESS_BITS-1:0] stage_address [2];
  logic                    incoming_valid;
  logic                    incoming_write;
  logic [ADDRESS_BITS-1:0] incoming_address;
  logic [WIDTH-1:0]        read_value;
  logic                    last_bus_write;
  int                      bus_gap;

  logic             drive;
  logic [WIDTH-1:0] drive_value;
  logic             clock_window = 1'b0;

  assign dq = (drive && oe_n === 1'b0) ? drive_value : {WIDTH{1'bz}};

  initial begin
    errors              = 0;
    reads               = 0;
    writes              = 0;
    write_read_turns    = 0;
    write_read_adjacent = 0;
    write_read_spaced   = 0;
    last_bus_write      = 0;
    bus_gap             = 0;
    drive               = 1'b0;
    stage_valid[0]      = 0;
    stage_valid[1]      = 0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("tw_nobl_sram_model: ERROR %0t %s", $time, message);
  endtask

  always @(posedge clock) begin
    incoming_valid   = 0;
    incoming_write   = 0;
    incoming_address = '0;

    // control pins
    if ($isunknown(ce_n) || $isunknown(adv_ld_n)) begin
      fail("CE# or ADV/LD# unknown at a clock edge");
    end else if (adv_ld_n !== 1'b0) begin
      fail("ADV/LD# high: burst continue is not used by this bus");
    end else if (ce_n === 1'b0) begin
      if ($isunknown(we_n) || $isunknown(address))
        fail($sformatf("WE# or address unknown in a selected cycle (address %h)", address));
      incoming_valid   = 1;
      incoming_write   = we_n === 1'b0;
      incoming_address = address;
    end
    if ($isunknown(oe_n)) fail("OE# unknown at a clock edge");

    // write data is taken two edges after its address
    if (stage_valid[1] && stage_write[1]) begin
      if ($isunknown(dq))
        fail($sformatf("write data not driven cleanly at address %h: %h", stage_address[1], dq));
      memory[stage_address[1]] = dq;
      writes++;
    end

    // a read of a word whose write has not completed is a controller fault
    if (incoming_valid && !incoming_write) begin
      for (int i = 0; i < 2; i++)
        if (stage_valid[i] && stage_write[i] && stage_address[i] == incoming_address)
          fail($sformatf("read of address %h with its write in flight", incoming_address));
    end

    // read data leaves on the edge after the address and is held to the next
    if (stage_valid[0] && !stage_write[0]) begin
      read_value = memory[stage_address[0]];
      reads++;
      drive_value  <= #(OUTPUT_HOLD) {WIDTH{1'bx}};
      drive        <= #(CLOCK_TO_OUTPUT) 1'b1;
      drive_value  <= #(CLOCK_TO_OUTPUT) read_value;
      clock_window <= #(CLOCK_TO_LOW_Z) 1'b1;
    end else begin
      drive        <= #(OUTPUT_HOLD) 1'b0;
      clock_window <= #(CLOCK_TO_HIGH_Z) 1'b0;
    end

    // bus cycles that begin at this edge, for the turnaround counts
    if (stage_valid[0]) begin
      if (!stage_write[0] && last_bus_write) begin
        write_read_turns++;
        if (bus_gap == 0) write_read_adjacent++;
        if (bus_gap == 1) write_read_spaced++;
      end
      last_bus_write = stage_write[0];
      bus_gap        = 0;
    end else begin
      bus_gap++;
    end

    stage_valid[1]   = stage_valid[0];
    stage_write[1]   = stage_write[0];
    stage_address[1] = stage_address[0];
    stage_valid[0]   = incoming_valid;
    stage_write[0]   = incoming_write;
    stage_address[0] = incoming_address;
  end

  // ---------------------------------------------------------------- contention
  // The bus is checked in the middle of each half cycle. While the model
  // drives, any other driver turns the value into X.
  always @(clock) begin
    #(OUTPUT_HOLD + 500);
    if (drive && oe_n === 1'b0 && !$isunknown(drive_value) && dq !== drive_value)
      fail($sformatf("bus contention while the SRAM drives %h, bus %h", drive_value, dq));
  end

  // The outputs count as on from the earliest turn-on to the latest turn-off
  // of the datasheet, wider than the window in which the model drives data.
  // The FPGA enable at these pins comes in on its own port, because a
  // two-state simulator cannot show a second driver on the resolved bus.
  logic enable_window = 1'b0;
  logic overlap;
  time  overlap_start;
  time  overlap_longest = 0;

  always @(oe_n) begin
    if (oe_n === 1'b0) enable_window <= #(OE_TO_LOW_Z) 1'b1;
    else               enable_window <= #(OE_TO_HIGH_Z) 1'b0;
  end

  assign overlap = clock_window && enable_window && fpga_enable === 1'b1;

  always @(posedge overlap) overlap_start = $time;

  // an overlap of zero length is an ordering race of one time step
  always @(negedge overlap) begin
    if ($time > overlap_start) begin
      if ($time - overlap_start > overlap_longest) overlap_longest = $time - overlap_start;
      fail($sformatf("bus contention: FPGA drives DQ for %0d ps while the SRAM outputs are on",
                     $time - overlap_start));
    end
  end

  final
    $display("tw_nobl_sram_model: turns write_read %0d adjacent %0d spaced %0d longest_overlap_ps %0d",
             write_read_turns, write_read_adjacent, write_read_spaced, overlap_longest);

endmodule
