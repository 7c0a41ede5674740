// ============================================================================
// tw_top_board.sv : SRAM and its board traces
// ============================================================================

`timescale 1ps / 1ps

module tw_top_board #(
  parameter int CLOCK_DELAY  = 3500,
  parameter int OUTPUT_DELAY = 4000,
  parameter int INPUT_DELAY  = 500
) (
  input  logic        clock_pin,
  input  logic [20:0] address_pin,
  input  logic        ce_n_pin,
  input  logic        we_n_pin,
  input  logic        adv_ld_n_pin,
  input  logic        oe_n_pin,
  inout  wire  [35:0] dq_pin,
  input  logic        fpga_enable,
  input  logic [35:0] fpga_value
);

  logic        clock_at_sram;
  logic [20:0] address_at_sram;
  logic        ce_n_at_sram, we_n_at_sram, adv_ld_n_at_sram, oe_n_at_sram;
  logic        fpga_enable_at_sram;
  logic [35:0] fpga_value_at_sram;
  wire  [35:0] dq_at_sram;

  // The simulator takes the right side of "x <= #d y" when the delay ends, so
  // every trace is a forked process that holds the value it was started with.

  // ---------------------------------------------------------------- FPGA to SRAM
  // The delayed clock is a blocking write in a forked process, not a flop.
  /* verilator lint_off BLKSEQ */
  always @(posedge clock_pin) fork #(CLOCK_DELAY) clock_at_sram = 1'b1; join_none
  always @(negedge clock_pin) fork #(CLOCK_DELAY) clock_at_sram = 1'b0; join_none
  /* verilator lint_on BLKSEQ */

  always @(address_pin or ce_n_pin or we_n_pin or adv_ld_n_pin or oe_n_pin) begin
    logic [24:0] value;
    value = {address_pin, ce_n_pin, we_n_pin, adv_ld_n_pin, oe_n_pin};
    fork
      automatic logic [24:0] held = value;
      #(OUTPUT_DELAY) {address_at_sram, ce_n_at_sram, we_n_at_sram, adv_ld_n_at_sram,
                       oe_n_at_sram} = held;
    join_none
  end

  always @(fpga_enable or fpga_value) begin
    logic [36:0] value;
    value = {fpga_enable, fpga_value};
    fork
      automatic logic [36:0] held = value;
      #(OUTPUT_DELAY) {fpga_enable_at_sram, fpga_value_at_sram} = held;
    join_none
  end

  // The pins may hold their first value without an event at time zero, so
  // they are copied once after it.
  initial begin
    #1;
    {address_at_sram, ce_n_at_sram, we_n_at_sram, adv_ld_n_at_sram, oe_n_at_sram}
      = {address_pin, ce_n_pin, we_n_pin, adv_ld_n_pin, oe_n_pin};
    {fpga_enable_at_sram, fpga_value_at_sram} = {fpga_enable, fpga_value};
  end

  assign dq_at_sram = fpga_enable_at_sram ? fpga_value_at_sram : {36{1'bz}};

  // ---------------------------------------------------------------- SRAM
  tw_nobl_sram_model sram (
    .clock       (clock_at_sram),
    .address     (address_at_sram),
    .ce_n        (ce_n_at_sram),
    .we_n        (we_n_at_sram),
    .adv_ld_n    (adv_ld_n_at_sram),
    .oe_n        (oe_n_at_sram),
    .dq          (dq_at_sram),
    .fpga_enable (fpga_enable_at_sram)
  );

  // ---------------------------------------------------------------- SRAM to FPGA
  logic        sram_enable, sram_enable_at_fpga;
  logic [35:0] sram_value_at_fpga;

  assign sram_enable = sram.drive && oe_n_at_sram === 1'b0;

  always @(sram_enable or sram.drive_value) begin
    logic [36:0] value;
    value = {sram_enable, sram.drive_value};
    fork
      automatic logic [36:0] held = value;
      #(INPUT_DELAY) {sram_enable_at_fpga, sram_value_at_fpga} = held;
    join_none
  end

  initial sram_enable_at_fpga = 1'b0;

  assign dq_pin = sram_enable_at_fpga ? sram_value_at_fpga : {36{1'bz}};

endmodule
