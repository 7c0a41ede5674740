// ============================================================================
// tw_fourstate_tb.sv : unknown output values after reset, Icarus
// ============================================================================

`timescale 1ps / 1ps

module tw_fourstate_tb;

  // ---------------------------------------------------------------- options
  integer window_us;
  integer limit_us;
  integer dump_from_ns;
  integer dump_ns;

  initial begin
    if (!$value$plusargs("window_us=%d", window_us)) window_us = 20;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 400;
  end

  // ---------------------------------------------------------------- waveform of the top-level nets
  initial
    if ($value$plusargs("dump_from_ns=%d", dump_from_ns)) begin
      if (!$value$plusargs("dump_ns=%d", dump_ns)) dump_ns = 200;
      #(dump_from_ns * 1000.0);
      $dumpfile("tw_fourstate.vcd");
      $dumpvars(1, dut);
      #(dump_ns * 1000.0);
      $dumpoff;
    end

  // ============================================================================
  // Board
  // ============================================================================

  reg reference_clock = 1'b0;
  reg reset_n         = 1'b0;
  reg link_a_clock    = 1'b0;
  reg link_b_clock    = 1'b0;
  reg rgmii_rxc       = 1'b0;

  // 25 MHz oscillator, 300 MHz forwarded link clocks, 125 MHz PHY receive clock
  always #20000 reference_clock = ~reference_clock;
  always #1667  link_a_clock    = ~link_a_clock;
  always #1666  link_b_clock    = ~link_b_clock;
  always #4000  rgmii_rxc       = ~rgmii_rxc;

  wire        reconfigure_n;
  wire [4:0]  led;
  wire        sram_a_clock, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n;
  wire        sram_b_clock, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n;
  wire [20:0] sram_a_address, sram_b_address;
  wire [35:0] sram_a_dq, sram_b_dq;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        phy_mdc, phy_mdio, phy_reset_n;
  wire        flash_cs_n, flash_mosi;

  // Bidirectional pins are pulled as on the board, so a released pin reads
  // the pull and X remains only where the design drives an unknown value.
  pulldown dq_pull_a [35:0] (sram_a_dq);
  pulldown dq_pull_b [35:0] (sram_b_dq);
  pullup   mdio_pull (phy_mdio);

  tw_top dut (
    .reference_clock        (reference_clock),
    .reset_n                (reset_n),
    .reconfigure_n          (reconfigure_n),
    .led                    (led),
    .link_a_forwarded_clock (link_a_clock),
    .link_a_lane            (4'b0000),
    .link_b_forwarded_clock (link_b_clock),
    .link_b_lane            (4'b0000),
    .sram_a_clock           (sram_a_clock),
    .sram_a_address         (sram_a_address),
    .sram_a_dq              (sram_a_dq),
    .sram_a_ce_n            (sram_a_ce_n),
    .sram_a_we_n            (sram_a_we_n),
    .sram_a_adv_ld_n        (sram_a_adv_ld_n),
    .sram_a_oe_n            (sram_a_oe_n),
    .sram_b_clock           (sram_b_clock),
    .sram_b_address         (sram_b_address),
    .sram_b_dq              (sram_b_dq),
    .sram_b_ce_n            (sram_b_ce_n),
    .sram_b_we_n            (sram_b_we_n),
    .sram_b_adv_ld_n        (sram_b_adv_ld_n),
    .sram_b_oe_n            (sram_b_oe_n),
    .rgmii_txc              (rgmii_txc),
    .rgmii_tx_ctl           (rgmii_tx_ctl),
    .rgmii_txd              (rgmii_txd),
    .rgmii_rxc              (rgmii_rxc),
    .rgmii_rx_ctl           (1'b0),
    .rgmii_rxd              (4'b0000),
    .phy_mdc                (phy_mdc),
    .phy_mdio               (phy_mdio),
    .phy_reset_n            (phy_reset_n),
    .flash_cs_n             (flash_cs_n),
    .flash_mosi             (flash_mosi),
    .flash_miso             (1'b1)
  );

  // ============================================================================
  // Reset domains
  // ============================================================================

  // A domain counts as out of reset from the fall of its own reset net. The
  // pins of no domain are constants and count from the rise of reset_n.
  localparam BOARD = 0, CONTROL = 1, SRAM_A = 2, SRAM_B = 3, ETH_TX = 4, DOMAINS = 5;

  reg  [DOMAINS-1:0] released = 0;
  real               release_time [0:DOMAINS-1];

  wire [DOMAINS-1:0] in_reset = {dut.eth_tx_reset, dut.sram_b_reset, dut.sram_a_reset,
                                 |dut.control_reset, !reset_n};

  genvar d;
  generate
    for (d = 0; d < DOMAINS; d = d + 1) begin : domain
      always @(in_reset[d])
        if (!released[d] && in_reset[d] === 1'b0) begin
          released[d]     = 1'b1;
          release_time[d] = $realtime;
          $display("%0.3f us  reset of %0s released", $realtime / 1.0e6, domain_name(d));
        end
    end
  endgenerate

  function [8*8-1:0] domain_name(input integer index);
    case (index)
      BOARD:   domain_name = "board";
      CONTROL: domain_name = "control";
      SRAM_A:  domain_name = "sram_a";
      SRAM_B:  domain_name = "sram_b";
      default: domain_name = "eth_tx";
    endcase
  endfunction

  // ============================================================================
  // Output checks
  // ============================================================================

  localparam PORTS = 23;

  integer          errors = 0;
  integer          changes [0:PORTS-1];
  reg              known   [0:PORTS-1];
  reg [8*16-1:0]   names   [0:PORTS-1];

  // Each port is checked on every change once its domain is out of reset
  task automatic check(input integer index, input [8*16-1:0] name, input integer width,
                       input integer domain, input [35:0] value);
    reg [35:0] mask;
    reg        unknown;
    mask    = (36'd1 << width) - 36'd1;
    unknown = ^(value & mask) === 1'bx;
    if (!released[domain]) return;
    names[index]   = name;
    changes[index] = changes[index] + 1;
    if (unknown) begin
      errors = errors + 1;
      if (errors <= 40)
        $display("%0.3f us  FAIL  %0s is %0b, %0.3f us after the %0s reset", $realtime / 1.0e6,
                 name, value & mask, ($realtime - release_time[domain]) / 1.0e6,
                 domain_name(domain));
    end else if (!known[index]) begin
      known[index] = 1'b1;
      $display("%0.3f us  first known  %-16s %0d'h%0h", $realtime / 1.0e6, name, width,
               value & mask);
    end
  endtask

  // The SRAM takes the address only with CE# asserted, so an address pin is
  // checked while CE# is low or unknown. The check waits 1 ps for CE# and
  // the address of one clock edge to settle.
  task automatic check_address(input integer index, input [8*16-1:0] name, input integer domain,
                               input integer chain);
    reg        ce_n;
    reg [20:0] address;
    #1;
    ce_n    = chain == 0 ? sram_a_ce_n : sram_b_ce_n;
    address = chain == 0 ? sram_a_address : sram_b_address;
    if (ce_n !== 1'b1 || ^address !== 1'bx) check(index, name, 21, domain, address);
  endtask

  // ---------------------------------------------------------------- every output and bidirectional pin
  always @(reconfigure_n or released)   check(0,  "reconfigure_n",   1,  BOARD, reconfigure_n);
  always @(flash_cs_n or released)      check(1,  "flash_cs_n",      1,  BOARD, flash_cs_n);
  always @(flash_mosi or released)      check(2,  "flash_mosi",      1,  BOARD, flash_mosi);
  always @(phy_mdc or released)         check(3,  "phy_mdc",         1,  BOARD, phy_mdc);
  always @(phy_mdio or released)        check(4,  "phy_mdio",        1,  BOARD, phy_mdio);
  always @(led or released)             check(5,  "led",             5,  CONTROL, led);
  always @(sram_a_clock or released)    check(6,  "sram_a_clock",    1,  SRAM_A, sram_a_clock);
  always @(sram_a_address or sram_a_ce_n or released)
                                        check_address(7,  "sram_a_address", SRAM_A, 0);
  always @(sram_a_ce_n or released)     check(8,  "sram_a_ce_n",     1,  SRAM_A, sram_a_ce_n);
  always @(sram_a_we_n or released)     check(9,  "sram_a_we_n",     1,  SRAM_A, sram_a_we_n);
  always @(sram_a_adv_ld_n or released) check(10, "sram_a_adv_ld_n", 1,  SRAM_A, sram_a_adv_ld_n);
  always @(sram_a_oe_n or released)     check(11, "sram_a_oe_n",     1,  SRAM_A, sram_a_oe_n);
  always @(sram_a_dq or released)       check(12, "sram_a_dq",       36, SRAM_A, sram_a_dq);
  always @(sram_b_clock or released)    check(13, "sram_b_clock",    1,  SRAM_B, sram_b_clock);
  always @(sram_b_address or sram_b_ce_n or released)
                                        check_address(14, "sram_b_address", SRAM_B, 1);
  always @(sram_b_ce_n or released)     check(15, "sram_b_ce_n",     1,  SRAM_B, sram_b_ce_n);
  always @(sram_b_we_n or released)     check(16, "sram_b_we_n",     1,  SRAM_B, sram_b_we_n);
  always @(sram_b_adv_ld_n or released) check(17, "sram_b_adv_ld_n", 1,  SRAM_B, sram_b_adv_ld_n);
  always @(sram_b_oe_n or released)     check(18, "sram_b_oe_n",     1,  SRAM_B, sram_b_oe_n);
  always @(sram_b_dq or released)       check(19, "sram_b_dq",       36, SRAM_B, sram_b_dq);
  always @(rgmii_txc or released)       check(20, "rgmii_txc",       1,  ETH_TX, rgmii_txc);
  always @(rgmii_tx_ctl or rgmii_txd or released)
                                        check(21, "rgmii_tx",        5,  ETH_TX, {rgmii_tx_ctl, rgmii_txd});
  always @(phy_reset_n or released)     check(22, "phy_reset_n",     1,  ETH_TX, phy_reset_n);

  // ---------------------------------------------------------------- planted address fault
  // An unknown address is forced for 50 ns with CE# high, which must pass,
  // and then for 50 ns with CE# low, which must fail.
  integer address_plant_us;

  initial
    if ($value$plusargs("address_plant_us=%d", address_plant_us)) begin
      wait (released[SRAM_B]);
      #(address_plant_us * 1.0e6);
      force sram_b_ce_n    = 1'b1;
      force sram_b_address = 21'bx;
      $display("%0.3f us  address X planted with CE# high", $realtime / 1.0e6);
      #50000;
      force sram_b_ce_n = 1'b0;
      $display("%0.3f us  address X planted with CE# low", $realtime / 1.0e6);
      #50000;
      release sram_b_address;
      release sram_b_ce_n;
    end

  // ============================================================================
  // Sequence
  // ============================================================================

  integer i;
  real    last_release;

  initial begin
    for (i = 0; i < PORTS; i = i + 1) begin
      changes[i] = 0;
      known[i]   = 1'b0;
    end

    #2000000;
    reset_n = 1'b1;

    // every domain out of reset, then the window
    while (released != {DOMAINS{1'b1}} && $realtime < limit_us * 1.0e6) #1000000;
    if (released != {DOMAINS{1'b1}}) begin
      $display("FAIL  domains still in reset after %0d us: released %b", limit_us, released);
      $finish;
    end
    last_release = 0.0;
    for (i = 0; i < DOMAINS; i = i + 1)
      if (release_time[i] > last_release) last_release = release_time[i];
    #(window_us * 1.0e6);

    for (i = 0; i < PORTS; i = i + 1)
      if (!known[i]) begin
        errors = errors + 1;
        $display("FAIL  %0s never known in the window", names[i]);
      end
    $display("window %0.3f to %0.3f us, %0d port events checked", last_release / 1.0e6,
             $realtime / 1.0e6, total_changes(0));
    if (errors == 0) $display("PASS tw_fourstate_tb %0d ports", PORTS);
    else             $display("FAIL tw_fourstate_tb %0d errors", errors);
    $finish;
  end

  function integer total_changes(input integer unused);
    integer k;
    total_changes = 0;
    for (k = 0; k < PORTS; k = k + 1) total_changes = total_changes + changes[k];
  endfunction

endmodule
