// ============================================================================
// tw_nobl_sram_model.sv : 2M x 36 pipelined NoBL SRAM with bus checks
// ============================================================================

`timescale 1ps/1ps

module tw_nobl_sram_model #(
  parameter int ADDRESS_BITS    = 21,
  parameter int WIDTH           = 36,
  parameter int CLOCK_TO_OUTPUT = 2500,
  parameter int OUTPUT_HOLD     = 1000
) (
  input  logic                    clock,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic                    ce_n,
  input  logic                    we_n,
  input  logic                    adv_ld_n,
  input  logic                    oe_n,
  inout  wire  [WIDTH-1:0]        dq
);

  logic [WIDTH-1:0] memory [1 << ADDRESS_BITS];

  int errors;
  int reads;
  int writes;

  // ---------------------------------------------------------------- access pipeline
  logic                    stage_valid   [2];
  logic                    stage_write   [2];
  logic [ADDRESS_BITS-1:0] stage_address [2];
  logic                    incoming_valid;
  logic                    incoming_write;
  logic [ADDRESS_BITS-1:0] incoming_address;
  logic [WIDTH-1:0]        read_value;

  logic             drive;
  logic [WIDTH-1:0] drive_value;

  assign dq = (drive && oe_n === 1'b0) ? drive_value : {WIDTH{1'bz}};

  initial begin
    errors = 0;
    reads  = 0;
    writes = 0;
    drive  = 1'b0;
    stage_valid[0] = 0;
    stage_valid[1] = 0;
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
      drive_value <= #(OUTPUT_HOLD) {WIDTH{1'bx}};
      drive       <= #(CLOCK_TO_OUTPUT) 1'b1;
      drive_value <= #(CLOCK_TO_OUTPUT) read_value;
    end else begin
      drive <= #(OUTPUT_HOLD) 1'b0;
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

endmodule
