// ============================================================================
// tw_netsim_tb.sv : top-level testbench around the synthesized netlist
// ============================================================================

`timescale 1ps / 1ps

/* verilator lint_off ZERODLY */

module tw_netsim_tb;

  tw_top_tb bench ();

  // ---------------------------------------------------------------- board reset and PLL lock
  initial begin
    wait (bench.reset_n === 1'b1);
    $display("%0t ns  NETSIM  reset_n released", $time / 1000);
  end

  initial begin
    wait (bench.dut.\u_clocks.lock [0] === 1'b1);
    $display("%0t ns  NETSIM  PLL 0 locked", $time / 1000);
  end

  initial begin
    wait (bench.dut.\u_clocks.lock [1] === 1'b1);
    $display("%0t ns  NETSIM  PLL 1 locked", $time / 1000);
  end

  initial begin
    wait (bench.led[0] === 1'b1);
    $display("%0t ns  NETSIM  led 0 high, both PLLs ready", $time / 1000);
  end

  // ---------------------------------------------------------------- domain resets
  // Each reset is seen asserted first, because two-state nets start at zero
  initial begin
    wait (bench.dut.control_reset === '1);
    wait (bench.dut.control_reset === '0);
    $display("%0t ns  NETSIM  control_reset released", $time / 1000);
  end

  initial begin
    wait (bench.dut.sram_a_reset === 1'b1 && bench.dut.sram_b_reset === 1'b1);
    wait (bench.dut.sram_a_reset === 1'b0 && bench.dut.sram_b_reset === 1'b0);
    $display("%0t ns  NETSIM  sram_a_reset and sram_b_reset released", $time / 1000);
  end

  initial begin
    wait (bench.dut.eth_tx_reset === 1'b1 && bench.dut.eth_rx_reset === 1'b1);
    wait (bench.dut.eth_tx_reset === 1'b0 && bench.dut.eth_rx_reset === 1'b0);
    $display("%0t ns  NETSIM  eth_tx_reset and eth_rx_reset released", $time / 1000);
  end

  initial begin
    wait (bench.dut.link_a_reset === 1'b1 && bench.dut.link_b_reset === 1'b1);
    wait (bench.dut.link_a_reset === 1'b0 && bench.dut.link_b_reset === 1'b0);
    $display("%0t ns  NETSIM  link_a_reset and link_b_reset released", $time / 1000);
  end

  // ---------------------------------------------------------------- clock frequencies
  // Each clock is timed over 1,000 rising edges once both PLLs are ready
  task automatic measure(input string name, input int index);
    realtime start;
    wait (bench.led[0] === 1'b1);
    case (index)
      0: @(posedge bench.dut.dp_clock);
      1: @(posedge bench.dut.sram_clock);
      2: @(posedge bench.dut.eth_tx_clock);
      3: @(posedge bench.dut.link_clock[0]);
      default: @(posedge bench.dut.link_clock[1]);
    endcase
    start = $realtime;
    repeat (1000)
      case (index)
        0: @(posedge bench.dut.dp_clock);
        1: @(posedge bench.dut.sram_clock);
        2: @(posedge bench.dut.eth_tx_clock);
        3: @(posedge bench.dut.link_clock[0]);
        default: @(posedge bench.dut.link_clock[1]);
      endcase
    $display("%0t ns  NETSIM  clock %s %0.3f MHz", $time / 1000, name,
             1.0e9 / ($realtime - start));
  endtask

  initial measure("dp", 0);
  initial measure("sram", 1);
  initial measure("eth_tx", 2);
  initial measure("link_a", 3);
  initial measure("link_b", 4);

endmodule

/* verilator lint_on ZERODLY */
