// ============================================================================
// tw_clocks_tb.sv : self-checking testbench of tw_clocks and the PLL model
// ============================================================================
`timescale 1ns/1ps

module tw_clocks_tb;

  logic reference_clock = 1'b0;
  logic link_a_clock = 1'b0;
  logic link_b_clock = 1'b0;
  logic eth_rx_clock = 1'b0;
  logic reset_n = 1'b0;
  logic [5:0] software = '0;
  logic reference_running = 1'b1;

  logic dp_clock, sram_clock, sram_capture_clock, eth_tx_clock, eth_txc_clock;
  logic [1:0] pll_ready;
  logic control_reset, chain_a_reset, chain_b_reset, link_a_reset, link_b_reset;
  logic sram_a_reset, sram_b_reset, eth_rx_reset, eth_tx_reset;

  int errors = 0;

  always #20.0 if (reference_running) reference_clock = ~reference_clock;
  always #3.333 link_a_clock = ~link_a_clock;
  always #3.4   link_b_clock = ~link_b_clock;
  always #4.0   eth_rx_clock = ~eth_rx_clock;

  tw_clocks dut (
    .reference_clock, .link_a_clock, .link_b_clock, .eth_rx_clock, .reset_n,
    .software_reset_link_a (software[0]),
    .software_reset_link_b (software[1]),
    .software_reset_chain_a(software[2]),
    .software_reset_chain_b(software[3]),
    .software_reset_sram_a (software[4]),
    .software_reset_sram_b (software[5]),
    .dp_clock, .sram_clock, .sram_capture_clock, .eth_tx_clock, .eth_txc_clock,
    .pll_ready, .control_reset, .chain_a_reset, .chain_b_reset, .link_a_reset,
    .link_b_reset, .sram_a_reset, .sram_b_reset, .eth_rx_reset, .eth_tx_reset
  );

  function automatic logic [8:0] resets();
    return {control_reset, chain_a_reset, chain_b_reset, link_a_reset, link_b_reset,
            sram_a_reset, sram_b_reset, eth_rx_reset, eth_tx_reset};
  endfunction

  task automatic expect_resets(input logic [8:0] value, input string what);
    if (resets() !== value) begin
      $display("FAIL %s: resets %b, expected %b at %t", what, resets(), value, $realtime);
      errors++;
    end else begin
      $display("ok   %s: resets %b", what, resets());
    end
  endtask

  // Clock index: 0 dp, 1 sram, 2 sram capture, 3 eth_tx, 4 eth_txc, 5 link_a, 6 link_b, 7 eth_rx
  task automatic wait_rise(input int clock_index);
    case (clock_index)
      0: @(posedge dp_clock);
      1: @(posedge sram_clock);
      2: @(posedge sram_capture_clock);
      3: @(posedge eth_tx_clock);
      4: @(posedge eth_txc_clock);
      5: @(posedge link_a_clock);
      6: @(posedge link_b_clock);
      default: @(posedge eth_rx_clock);
    endcase
  endtask

  // Period of a clock and the delay of its rising edge after one of base
  task automatic measure(input int clock_index, input int base_index, input real period,
                         input real lag, input string what);
    real base_rise, rise_a, rise_b, offset;
    wait_rise(base_index);
    base_rise = $realtime;
    wait_rise(clock_index);
    rise_a = $realtime;
    wait_rise(clock_index);
    rise_b = $realtime;
    offset = rise_a - base_rise;
    if ((rise_b - rise_a - period) > 0.003 || (rise_b - rise_a - period) < -0.003 ||
        (offset - lag) > 0.003 || (offset - lag) < -0.003) begin
      $display("FAIL %s: period %.4f ns lag %.4f ns, expected %.4f and %.4f", what,
               rise_b - rise_a, offset, period, lag);
      errors++;
    end else begin
      $display("ok   %s: period %.4f ns lag %.4f ns", what, rise_b - rise_a, offset);
    end
  endtask

  // Rising edges of two clocks of different period meet within 40 ns
  task automatic expect_aligned(input int clock_index, input int base_index, input string what);
    real rise;
    real base_rise;
    bit  met;
    met = 1'b0;
    fork
      begin
        repeat (12) begin
          wait_rise(base_index);
          base_rise = $realtime;
        end
      end
      begin
        repeat (10) begin
          wait_rise(clock_index);
          rise = $realtime;
          #0.001;
          if (base_rise > rise - 0.002 && base_rise < rise + 0.002) met = 1'b1;
        end
      end
    join
    if (!met) begin
      $display("FAIL %s: rising edges never meet", what);
      errors++;
    end else begin
      $display("ok   %s: rising edges meet", what);
    end
  endtask

  // A software reset asserts with no clock edge and releases after three
  // edges of the domain's own clock
  task automatic check_release(input int clock_index, input int reset_bit, input int bit_index,
                               input string what);
    int edges;
    software[bit_index] = 1'b1;
    #0.001;
    if (resets() !== 9'(1) << reset_bit) begin
      $display("FAIL %s: resets %b at once", what, resets());
      errors++;
    end
    #100;
    software[bit_index] = 1'b0;
    edges = 0;
    while (resets() !== '0 && edges < 10) begin
      wait_rise(clock_index);
      #0.001;
      edges++;
    end
    if (edges != 3) begin
      $display("FAIL %s: released after %0d edges", what, edges);
      errors++;
    end else begin
      $display("ok   %s: asserted alone and at once, released after 3 edges", what);
    end
  endtask

  initial begin
    #1;
    expect_resets(9'b1_1111_1111, "power-up");

    // Clocks before lock
    #200 reset_n = 1'b1;
    #500;
    expect_resets(9'b1_1100_1101, "external reset released, PLLs not yet ready");
    wait (pll_ready == 2'b11);
    #200;
    expect_resets(9'b0_0000_0000, "PLLs ready");

    // Frequencies and phases
    measure(0, 0, 11.1111, 11.1111, "dp 90 MHz");
    measure(1, 1, 6.6667, 6.6667, "sram 150 MHz");
    measure(2, 1, 6.6667, 4.1667, "sram capture, 25 steps");
    measure(3, 3, 8.0, 8.0, "eth_tx 125 MHz");
    measure(4, 3, 8.0, 2.0, "eth_txc 90 degrees");
    expect_aligned(3, 1, "eth_tx and sram");

    // Each software reset alone
    check_release(5, 5, 0, "link_a");
    check_release(6, 4, 1, "link_b");
    check_release(0, 7, 2, "chain_a");
    check_release(0, 6, 3, "chain_b");
    check_release(1, 3, 4, "sram_a");
    check_release(1, 2, 5, "sram_b");

    // One dp cycle of request, as the SOFT_RESET register gives
    @(posedge dp_clock);
    software[4] <= 1'b1;
    @(posedge dp_clock);
    software[4] <= 1'b0;
    #0.001;
    expect_resets(9'b0_0000_1000, "sram_a pulse");
    #100;
    expect_resets(9'b0_0000_0000, "sram_a pulse released");

    // Others untouched while one is held
    software = 6'b00_0001;
    #50;
    expect_resets(9'b0_0010_0000, "link_a held alone");
    software = 6'b00_0100;
    #50;
    expect_resets(9'b0_1000_0000, "chain_a held alone");
    software = 6'b10_0000;
    #50;
    expect_resets(9'b0_0000_0100, "sram_b held alone");
    software = '0;
    #200;
    expect_resets(9'b0_0000_0000, "all released");

    // Reference lost
    reference_running = 1'b0;
    #400;
    expect_resets(9'b1_1100_1101, "reference stopped");
    if (pll_ready !== 2'b11) $display("note pll_ready %b frozen with dp_clock", pll_ready);
    reference_running = 1'b1;
    wait (dut.ready != 2'b11);
    wait (dut.ready == 2'b11);
    #500;
    expect_resets(9'b0_0000_0000, "reference back");

    // External reset
    reset_n = 1'b0;
    #0.001;
    expect_resets(9'b1_1111_1111, "external reset");
    reset_n = 1'b1;
    #200;
    expect_resets(9'b0_0000_0000, "external reset released");

    if (errors == 0) $display("PASS tw_clocks_tb");
    else             $display("FAIL tw_clocks_tb, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tw_clocks_tb, time-out");
    $finish;
  end

endmodule
