// ============================================================================
// tw_spi_nor_model.sv : behavioural 128 Mbit SPI NOR flash
// ============================================================================

`timescale 1ps / 1ps

// Every delay is an assumed flash figure and is never zero.
/* verilator lint_off ZERODLY */

module tw_spi_nor_model #(
  parameter int          SIZE        = 1 << 24,
  parameter logic [23:0] DEVICE_ID   = 24'hA5_40_18,
  // Writes outside [WRITE_FIRST, WRITE_LAST] are counted as guard errors
  parameter int          WRITE_FIRST = 'h400000,
  parameter int          WRITE_LAST  = 'h7FFFFF
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  // ---------------------------------------------------------------- assumed figures (ps)
  real clock_period_min = 20000.0;    // 50 MHz, read command 0x03
  real clock_high_min   = 9000.0;
  real clock_low_min    = 9000.0;
  real select_setup_min = 5000.0;     // select low to first clock rise
  real select_hold_min  = 5000.0;     // last clock rise to select high
  real select_high_min  = 50000.0;    // select high between commands
  real data_setup_min   = 2000.0;     // MOSI before clock rise
  real data_hold_min    = 5000.0;     // MOSI after clock rise
  real output_hold      = 1000.0;     // MISO kept after clock fall
  real output_valid     = 7000.0;     // MISO valid after clock fall

  // Typical busy times, which the testbenches shorten
  real erase_time       = 150.0e9;
  real program_time     = 700.0e6;

  // Test modes
  bit  ignore_write_enable = 1'b0;

  // ---------------------------------------------------------------- state
  byte unsigned memory [SIZE];
  bit           write_in_progress = 1'b0;
  bit           write_enable      = 1'b0;

  int errors         = 0;
  int timing_errors  = 0;
  int guard_errors   = 0;
  int erases         = 0;
  int programs       = 0;
  int ignored        = 0;
  int transactions   = 0;

  // Bytes of every transaction, for the testbench to check command bytes
  byte unsigned log_bytes [$][$];
  int           log_bits  [$];
  bit           logging = 1'b1;

  initial foreach (memory[i]) memory[i] = 8'hFF;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ns  FAIL  flash: %s", $time / 1000, message);
  endfunction

  function automatic void timing(input string message);
    timing_errors++;
    if (timing_errors <= 20) $display("%0t ns  FAIL  flash timing: %s", $time / 1000, message);
  endfunction

  function automatic void report();
    $display("flash timing: period %0.1f ns, high %0.1f ns, low %0.1f ns, select high %0.1f ns, MOSI setup %0.1f ns, hold %0.1f ns",
             shortest_period / 1000.0, shortest_high / 1000.0, shortest_low / 1000.0,
             shortest_gap / 1000.0, shortest_setup / 1000.0, shortest_hold / 1000.0);
    $display("flash operations: %0d transactions, %0d erases, %0d programs, %0d ignored, %0d timing errors, %0d guard errors",
             transactions, erases, programs, ignored, timing_errors, guard_errors);
  endfunction

  function automatic logic [7:0] status_byte();
    return {6'b0, write_enable, write_in_progress};
  endfunction

  // ============================================================================
  // Timing checks
  // ============================================================================

  // Shortest figures seen, for the report
  real shortest_period = 1.0e12;
  real shortest_high   = 1.0e12;
  real shortest_low    = 1.0e12;
  real shortest_gap    = 1.0e12;
  real shortest_setup  = 1.0e12;
  real shortest_hold   = 1.0e12;

  real select_fall   = -1.0e12;
  real select_rise   = -1.0e12;
  real clock_rise    = -1.0e12;
  real clock_fall    = -1.0e12;
  real data_change   = -1.0e12;
  bit  first_rise    = 1'b0;

  always @(negedge cs_n) begin
    if (sck !== 1'b0) timing("clock high as select falls, not mode 0");
    if ($realtime - select_rise < select_high_min)
      timing($sformatf("select high for %0.1f ns", ($realtime - select_rise) / 1000.0));
    if ($realtime - select_rise < shortest_gap) shortest_gap = $realtime - select_rise;
    select_fall = $realtime;
    first_rise  = 1'b1;
  end

  always @(posedge cs_n) begin
    if (sck !== 1'b0) timing("clock high as select rises, not mode 0");
    if ($realtime - clock_rise < select_hold_min)
      timing($sformatf("select rises %0.1f ns after the clock", ($realtime - clock_rise) / 1000.0));
    select_rise = $realtime;
  end

  always @(posedge sck) if (!cs_n) begin
    if (first_rise && $realtime - select_fall < select_setup_min)
      timing($sformatf("first clock %0.1f ns after select", ($realtime - select_fall) / 1000.0));
    if (!first_rise && $realtime - clock_rise < clock_period_min)
      timing($sformatf("clock period %0.1f ns", ($realtime - clock_rise) / 1000.0));
    if (!first_rise && $realtime - clock_fall < clock_low_min)
      timing($sformatf("clock low for %0.1f ns", ($realtime - clock_fall) / 1000.0));
    if ($realtime - data_change < data_setup_min)
      timing($sformatf("MOSI set up %0.1f ns before the clock", ($realtime - data_change) / 1000.0));
    if (!first_rise && $realtime - clock_rise < shortest_period) shortest_period = $realtime - clock_rise;
    if (!first_rise && $realtime - clock_fall < shortest_low) shortest_low = $realtime - clock_fall;
    if ($realtime - data_change < shortest_setup) shortest_setup = $realtime - data_change;
    first_rise = 1'b0;
    clock_rise = $realtime;
  end

  always @(negedge sck) if (!cs_n) begin
    if ($realtime - clock_rise < clock_high_min)
      timing($sformatf("clock high for %0.1f ns", ($realtime - clock_rise) / 1000.0));
    if ($realtime - clock_rise < shortest_high) shortest_high = $realtime - clock_rise;
    clock_fall = $realtime;
  end

  always @(mosi) begin
    if (!cs_n && $realtime - clock_rise < data_hold_min)
      timing($sformatf("MOSI held %0.1f ns after the clock", ($realtime - clock_rise) / 1000.0));
    if (!cs_n && $realtime - clock_rise < shortest_hold) shortest_hold = $realtime - clock_rise;
    data_change = $realtime;
  end

  // ============================================================================
  // Command decode
  // ============================================================================

  int          bit_count;
  logic [7:0]  shift;
  logic [7:0]  opcode;
  logic [23:0] address;
  byte unsigned data [$];
  byte unsigned current [$];

  // Output shift register and the generation that owns the MISO process
  logic [7:0]  out_byte;
  int          out_bit;
  bit          out_active;
  int          generation = 0;

  always @(negedge cs_n) begin
    bit_count  = 0;
    data       = {};
    current    = {};
    out_active = 1'b0;
    generation++;
  end

  always @(posedge sck) if (!cs_n) begin
    shift = {shift[6:0], mosi};
    bit_count++;
    if (bit_count % 8 == 0) begin
      current.push_back(shift);
      if (bit_count == 8) opcode = shift;
      else if (bit_count <= 32) address = {address[15:0], shift};
      else data.push_back(shift);
    end
  end

  // The next output bit is launched by every falling edge once the command
  // has been shifted in. MISO shows the complement until it is valid, so a
  // master that samples too early reads wrong data.
  function automatic bit output_phase(output logic [7:0] value);
    int index;
    value = 8'hFF;
    if (bit_count < 8) return 1'b0;
    case (opcode)
      8'h05: begin value = status_byte(); return 1'b1; end
      8'h9F: begin
        if (write_in_progress) return 1'b0;
        index = bit_count / 8 - 1;
        value = index == 0 ? DEVICE_ID[23:16] : index == 1 ? DEVICE_ID[15:8]
              : index == 2 ? DEVICE_ID[7:0] : 8'h00;
        return 1'b1;
      end
      8'h03: begin
        if (write_in_progress || bit_count < 32) return 1'b0;
        value = memory[(int'(address) + bit_count / 8 - 4) % SIZE];
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge sck) if (!cs_n) begin
    logic [7:0] value;
    logic       next_bit;
    int         owner;
    if (bit_count % 8 == 0 && output_phase(value)) begin
      out_byte   = value;
      out_active = 1'b1;
    end
    if (out_active) begin
      next_bit = out_byte[7 - bit_count % 8];
      owner    = generation;
      fork
        begin
          #(output_hold);
          if (owner == generation) miso = !next_bit;
          #(output_valid - output_hold);
          if (owner == generation) miso = next_bit;
        end
      join_none
    end
  end

  always @(posedge cs_n) begin
    generation++;
    #(output_hold);
    miso = 1'b1;
  end

  initial miso = 1'b1;

  // ============================================================================
  // Execution at the rising select
  // ============================================================================

  function automatic bit writable(input int first, input int last);
    return first >= WRITE_FIRST && last <= WRITE_LAST;
  endfunction

  task automatic erase_sector(input logic [23:0] at);
    int first;
    first = int'(at) & ~'hFFFF;
    write_in_progress = 1'b1;
    erases++;
    if (!writable(first, first + 'hFFFF)) begin
      guard_errors++;
      fail($sformatf("sector erase at %06h outside the writable slot", at));
    end
    #(erase_time);
    for (int i = 0; i < 'h10000; i++) memory[first + i] = 8'hFF;
    write_in_progress = 1'b0;
    write_enable      = 1'b0;
  endtask

  task automatic program_page(input logic [23:0] at, input byte unsigned bytes [$]);
    int page, offset;
    page   = int'(at) & ~'hFF;
    offset = int'(at) & 'hFF;
    write_in_progress = 1'b1;
    programs++;
    if (!writable(page, page + 'hFF)) begin
      guard_errors++;
      fail($sformatf("page program at %06h outside the writable slot", at));
    end
    #(program_time);
    foreach (bytes[i]) memory[page + (offset + i) % 256] &= bytes[i];
    write_in_progress = 1'b0;
    write_enable      = 1'b0;
  endtask

  always @(posedge cs_n) begin
    transactions++;
    if (logging) begin
      log_bytes.push_back(current);
      log_bits.push_back(bit_count);
    end
    if (bit_count >= 8 && write_in_progress && opcode != 8'h05) begin
      ignored++;
    end else if (bit_count == 8 && opcode == 8'h06) begin
      if (!ignore_write_enable) write_enable = 1'b1;
    end else if (bit_count == 8 && opcode == 8'h04) begin
      write_enable = 1'b0;
    end else if (opcode == 8'hD8 || opcode == 8'h20 || opcode == 8'h02) begin
      // A write command runs only when the select rises on a byte boundary
      // after a complete address, and a program only with data.
      if (!write_enable || bit_count % 8 != 0 || bit_count < 32) begin
        ignored++;
      end else if (opcode == 8'hD8 && bit_count == 32) begin
        fork erase_sector(address); join_none
      end else if (opcode == 8'h02 && bit_count > 32) begin
        fork
          automatic logic [23:0]  at    = address;
          automatic byte unsigned bytes [$] = data;
          program_page(at, bytes);
        join_none
      end else begin
        ignored++;
      end
    end
  end

endmodule

/* verilator lint_on ZERODLY */
