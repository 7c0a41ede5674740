// ============================================================================
// tw_flash_tb.sv : flash controller against the SPI NOR model
// ============================================================================

`timescale 1ps / 1ps

/* verilator lint_off ZERODLY */

module tw_flash_tb;

  // Board delays, assumed: USRMCLK path and trace to the flash, select and
  // data traces, and MISO back to the input register
  localparam real CLOCK_DELAY  = 8000.0;
  localparam real SELECT_DELAY = 2000.0;
  localparam real RETURN_DELAY = 3000.0;

  // Time-outs shortened against the model's shortened busy times
  localparam int ERASE_TIMEOUT   = 40_000;
  localparam int PROGRAM_TIMEOUT = 4_000;

  localparam logic [11:0] BUFFER      = 12'h000;
  localparam logic [11:0] ADDRESS     = 12'h040;
  localparam logic [11:0] COMMAND     = 12'h041;
  localparam logic [11:0] STATUS      = 12'h042;
  localparam logic [11:0] DEVICE_ID   = 12'h043;
  localparam logic [11:0] REFUSED     = 12'h044;
  localparam logic [11:0] TIMEOUTS    = 12'h045;
  localparam logic [11:0] RECONFIGURE = 12'h046;
  localparam logic [11:0] LAYOUT      = 12'h047;

  // ---------------------------------------------------------------- clock and reset
  logic clock = 1'b0;
  logic reset = 1'b1;

  // dp clock, 90 MHz
  always #5556 clock = !clock;

  // ---------------------------------------------------------------- unit
  logic        request = 1'b0;
  logic        write   = 1'b0;
  logic [11:0] address = '0;
  logic [31:0] write_data = '0;
  logic        error;
  logic [31:0] read_data;
  logic        flash_clock, flash_cs_n, flash_mosi, flash_miso, reconfigure_n;

  tw_flash #(
    .ERASE_TIMEOUT   (ERASE_TIMEOUT),
    .PROGRAM_TIMEOUT (PROGRAM_TIMEOUT)
  ) dut (
    .clock         (clock),
    .reset         (reset),
    .request       (request),
    .write         (write),
    .address       (address),
    .write_data    (write_data),
    .error         (error),
    .read_data     (read_data),
    .flash_clock   (flash_clock),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .reconfigure_n (reconfigure_n)
  );

  // ---------------------------------------------------------------- board and flash
  logic pin_clock = 1'b0;
  logic pin_select = 1'b1;
  logic pin_data = 1'b0;
  logic pin_return;

  // Each trace is a forked process that holds the value it was started with
  /* verilator lint_off BLKSEQ */
  always @(posedge flash_clock) fork #(CLOCK_DELAY) pin_clock = 1'b1; join_none
  always @(negedge flash_clock) fork #(CLOCK_DELAY) pin_clock = 1'b0; join_none
  always @(posedge flash_cs_n) fork #(SELECT_DELAY) pin_select = 1'b1; join_none
  always @(negedge flash_cs_n) fork #(SELECT_DELAY) pin_select = 1'b0; join_none
  always @(posedge flash_mosi) fork #(SELECT_DELAY) pin_data = 1'b1; join_none
  always @(negedge flash_mosi) fork #(SELECT_DELAY) pin_data = 1'b0; join_none
  always @(posedge pin_return) fork #(RETURN_DELAY) flash_miso = 1'b1; join_none
  always @(negedge pin_return) fork #(RETURN_DELAY) flash_miso = 1'b0; join_none
  /* verilator lint_on BLKSEQ */

  initial flash_miso = 1'b1;

  tw_spi_nor_model flash (
    .sck  (pin_clock),
    .cs_n (pin_select),
    .mosi (pin_data),
    .miso (pin_return)
  );

  // ============================================================================
  // Checks
  // ============================================================================

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ns  FAIL  %s", $time / 1000, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // One register access as tw_top forwards it: the request is driven
  // between clock edges, error and read data are taken two edges later.
  task automatic access(input bit is_write, input logic [11:0] at, input logic [31:0] value,
                        output logic [31:0] result, output logic refused);
    @(negedge clock);
    request    = 1'b1;
    write      = is_write;
    address    = at;
    write_data = value;
    @(negedge clock);
    request = 1'b0;
    @(posedge clock);
    #1;
    result  = read_data;
    refused = error;
    repeat (2) @(posedge clock);
  endtask

  task automatic write_register(input logic [11:0] at, input logic [31:0] value,
                                input bit refusal_expected, input string what);
    logic [31:0] unused;
    logic        refused;
    access(1'b1, at, value, unused, refused);
    check(refused == refusal_expected, $sformatf("%s: write of %08h to %03h %s", what, value, at,
                                                 refused ? "refused" : "accepted"));
  endtask

  task automatic read_register(input logic [11:0] at, output logic [31:0] value);
    logic refused;
    access(1'b0, at, '0, value, refused);
    check(!refused, $sformatf("read of %03h refused", at));
  endtask

  task automatic wait_idle(input string what, output logic [31:0] status);
    for (int t = 0; t < 20000; t++) begin
      read_register(STATUS, status);
      if (!status[0]) return;
      #1000000;
    end
    fail($sformatf("%s: still busy", what));
  endtask

  task automatic run(input logic [31:0] at, input logic [8:0] code, input string what,
                     output logic [31:0] status);
    write_register(ADDRESS, at, 1'b0, what);
    write_register(COMMAND, 32'(code), 1'b0, what);
    wait_idle(what, status);
  endtask

  // ---------------------------------------------------------------- transaction log
  int logged = 0;

  function automatic string bytes_text(input byte unsigned bytes [$], input int limit);
    string text = "";
    foreach (bytes[i]) if (i < limit) text = {text, $sformatf(" %02h", bytes[i])};
    return text;
  endfunction

  // The transactions since the last call, with the status polls of each
  // run of polls folded into one entry.
  typedef byte unsigned bytes_t [$];

  task automatic take_log(output bytes_t entries [$], output int polls);
    entries = {};
    polls   = 0;
    while (logged < flash.log_bytes.size()) begin
      if (flash.log_bytes[logged].size() == 2 && flash.log_bytes[logged][0] == 8'h05) polls++;
      else entries.push_back(flash.log_bytes[logged]);
      logged++;
    end
  endtask

  function automatic bit header_is(input bytes_t entry, input logic [7:0] code,
                                   input logic [23:0] at, input int length);
    return entry.size() == length && entry[0] == code && entry[1] == at[23:16]
           && entry[2] == at[15:8] && entry[3] == at[7:0];
  endfunction

  // ============================================================================
  // Scenarios
  // ============================================================================

  logic [31:0] pattern [64];

  task automatic load_pattern(input int seed);
    for (int i = 0; i < 64; i++) begin
      pattern[i] = 32'(seed * 32'h9E37_79B9 + i * 32'h0101_0103) ^ 32'h5A00_00A5;
      write_register(BUFFER + 12'(i), pattern[i], 1'b0, "buffer");
    end
  endtask

  task automatic identity();
    logic [31:0] status, value;
    bytes_t      entries [$];
    int          polls;
    run(0, 9'h09F, "read ID", status);
    read_register(DEVICE_ID, value);
    check(value == 32'h00A5_4018, $sformatf("FLASH_ID reads %08h", value));
    check(status[1] && status[24:16] == 9'h09F, $sformatf("read ID ends with status %08h", status));
    take_log(entries, polls);
    check(entries.size() == 1 && entries[0].size() == 4 && entries[0][0] == 8'h9F,
          "read ID is not one transaction of 9F and three bytes");
    run(0, 9'h005, "read status", status);
    check(status[15:8] == 8'h00 && status[1], $sformatf("read status gives %08h", status));
    run(0, 9'h006, "write enable", status);
    run(0, 9'h005, "read status", status);
    check(status[15:8] == 8'h02, $sformatf("status after write enable %08h", status));
    take_log(entries, polls);
    check(entries.size() == 1 && entries[0].size() == 1 && entries[0][0] == 8'h06 && polls == 2,
          "write enable is not one byte 06 between two status reads");
    flash.write_enable = 1'b0;
  endtask

  task automatic erase_program_read();
    logic [31:0] status, value;
    bytes_t      entries [$];
    int          polls;
    real         started, finished;

    // erase with busy polling
    started = $realtime;
    run(32'h40_0000, 9'h0D8, "erase", status);
    finished = $realtime;
    check(status[1] && !status[3], $sformatf("erase ends with status %08h", status));
    take_log(entries, polls);
    check(entries.size() == 2 && entries[0].size() == 1 && entries[0][0] == 8'h06
          && header_is(entries[1], 8'hD8, 24'h40_0000, 4),
          $sformatf("erase sends %0d transactions, first%s", entries.size(),
                    entries.size() != 0 ? bytes_text(entries[0], 8) : ""));
    check(polls >= int'(flash.erase_time / 2.0e6), $sformatf("erase ended after %0d status polls", polls));
    check(finished - started >= flash.erase_time && finished - started <= flash.erase_time + 10.0e6,
          $sformatf("erase done after %0.1f us, flash busy for %0.1f us", (finished - started) / 1.0e6,
                    flash.erase_time / 1.0e6));
    check(flash.erases == 1 && flash.memory['h400000] == 8'hFF, "sector not erased");

    // program one page
    for (int i = 0; i < 'h10000; i++) flash.memory['h410000 + i] = 8'h00;
    load_pattern(1);
    run(32'h40_0100, 9'h002, "program", status);
    check(status[1], $sformatf("program ends with status %08h", status));
    take_log(entries, polls);
    check(entries.size() == 2 && header_is(entries[1], 8'h02, 24'h40_0100, 260),
          $sformatf("program sends%s", entries.size() > 1 ? bytes_text(entries[1], 8) : " nothing"));
    if (entries.size() == 2 && entries[1].size() == 260)
      for (int i = 0; i < 256; i++)
        check(entries[1][4 + i] == pattern[i / 4][31 - 8 * (i % 4) -: 8],
              $sformatf("program byte %0d is %02h", i, entries[1][4 + i]));
    for (int i = 0; i < 256; i++)
      check(flash.memory['h400100 + i] == pattern[i / 4][31 - 8 * (i % 4) -: 8],
            $sformatf("flash byte %06h after program", 'h400100 + i));

    // read back into the buffer
    for (int i = 0; i < 64; i++) write_register(BUFFER + 12'(i), 32'h0, 1'b0, "buffer clear");
    run(32'h40_0100, 9'h003, "read", status);
    take_log(entries, polls);
    check(entries.size() == 1 && header_is(entries[0], 8'h03, 24'h40_0100, 260),
          "read is not one transaction of 03, address and 256 bytes");
    for (int i = 0; i < 64; i++) begin
      read_register(BUFFER + 12'(i), value);
      check(value == pattern[i], $sformatf("buffer word %0d reads %08h, flash holds %08h", i, value,
                                           pattern[i]));
    end

    // compare passes, then fails on one changed word
    run(32'h40_0100, 9'h103, "verify", status);
    check(status[1] && !status[4], $sformatf("verify of a good page gives %08h", status));
    write_register(BUFFER + 12'd37, pattern[37] ^ 32'h0000_0100, 1'b0, "buffer");
    run(32'h40_0100, 9'h103, "verify", status);
    check(status[1] && status[4], $sformatf("verify of a changed word gives %08h", status));
    take_log(entries, polls);
  endtask

  // Every erase or program outside the primary slot, misaligned, or of an
  // unknown command is refused before any byte reaches the flash.
  task automatic refusals();
    logic [31:0] status, value, earlier;
    bytes_t      entries [$];
    int          polls;
    logic [31:0] cases [$][2];
    int          sent;

    read_register(REFUSED, earlier);
    cases = '{'{32'h00_0000, 32'h0D8}, '{32'h3F_0000, 32'h0D8}, '{32'h80_0000, 32'h0D8},
              '{32'hFF_0000, 32'h0D8}, '{32'h40_1000, 32'h0D8}, '{32'h00_0100, 32'h002},
              '{32'h3F_FF00, 32'h002}, '{32'h80_0000, 32'h002}, '{32'h40_0080, 32'h002},
              '{32'h40_0000, 32'h020}, '{32'h40_0000, 32'h0C7}, '{32'h40_0000, 32'h060},
              '{32'h40_0000, 32'h001}, '{32'h40_0000, 32'h2D8}, '{32'h40_0000, 32'h1_00D8}};
    sent = flash.transactions;
    foreach (cases[i]) begin
      write_register(ADDRESS, cases[i][0], 1'b0, "refusal");
      write_register(COMMAND, cases[i][1], 1'b1, "refusal");
      read_register(STATUS, status);
      check(status[2] && !status[0] && !status[1],
            $sformatf("command %03h at %06h leaves status %08h", cases[i][1], cases[i][0], status));
    end
    check(flash.transactions == sent, $sformatf("%0d refused commands reached the flash",
                                                flash.transactions - sent));
    read_register(REFUSED, value);
    check(value == earlier + 32'(cases.size()), $sformatf("FLASH_REFUSED %0d, expected %0d", value,
                                                         earlier + 32'(cases.size())));

    // an accepted command clears the refused bit and is not counted
    run(32'h7F_0000, 9'h0D8, "erase of the last primary sector", status);
    check(status[1] && !status[2], $sformatf("erase of sector 7F gives %08h", status));
    read_register(REFUSED, value);
    check(value == earlier + 32'(cases.size()), "an accepted erase changed FLASH_REFUSED");
    take_log(entries, polls);
  endtask

  // Every write is refused while an operation runs. Status and identity
  // reads go on, buffer reads are refused.
  task automatic busy_writes();
    logic [31:0] status, value;
    logic        refused;
    bytes_t      entries [$];
    int          polls;

    write_register(ADDRESS, 32'h41_0000, 1'b0, "busy");
    write_register(COMMAND, 32'h0D8, 1'b0, "busy");
    read_register(STATUS, status);
    check(status[0], "erase does not show busy");
    write_register(ADDRESS, 32'h00_0000, 1'b1, "write while busy");
    write_register(COMMAND, 32'h0D8, 1'b1, "write while busy");
    write_register(BUFFER, 32'h1234_5678, 1'b1, "write while busy");
    write_register(RECONFIGURE, 32'h5052_4F47, 1'b1, "write while busy");
    access(1'b0, BUFFER + 12'd3, '0, value, refused);
    check(refused, "buffer read accepted while busy");
    read_register(ADDRESS, value);
    check(value == 32'h41_0000, $sformatf("FLASH_ADDRESS changed to %08h while busy", value));
    check(reconfigure_n, "reconfigure_n asserted by a refused write");
    wait_idle("busy", status);
    check(status[1] && status[24:16] == 9'h0D8, $sformatf("erase after refused writes gives %08h",
                                                          status));
    take_log(entries, polls);
    check(entries.size() == 2 && header_is(entries[1], 8'hD8, 24'h41_0000, 4),
          "a write while busy changed the erase");
  endtask

  // The flash stays busy past the time-out: the time-out is reported, and
  // the next operation waits for the flash before it sends anything.
  task automatic time_out();
    logic [31:0] status, value;
    bytes_t      entries [$];
    int          polls;
    real         kept;
    kept = flash.erase_time;
    flash.erase_time = 1.5 * ERASE_TIMEOUT * 11111.0;
    run(32'h42_0000, 9'h0D8, "erase past the time-out", status);
    check(status[3] && !status[1], $sformatf("erase past the time-out gives %08h", status));
    read_register(TIMEOUTS, value);
    check(value == 1, $sformatf("FLASH_TIMEOUTS %0d", value));
    check(flash.write_in_progress, "flash not busy at the time-out");
    run(32'h40_0100, 9'h003, "read after the time-out", status);
    check(status[1] && !flash.write_in_progress, $sformatf("read after time-out gives %08h", status));
    take_log(entries, polls);
    check(entries.size() == 3 && header_is(entries[2], 8'h03, 24'h40_0100, 260),
          "read after a time-out did not wait for the flash");
    flash.erase_time = kept;

    // program time-out
    kept = flash.program_time;
    flash.program_time = 1.5 * PROGRAM_TIMEOUT * 11111.0;
    run(32'h43_0000, 9'h002, "program past the time-out", status);
    check(status[3], $sformatf("program past the time-out gives %08h", status));
    read_register(TIMEOUTS, value);
    check(value == 2, $sformatf("FLASH_TIMEOUTS %0d", value));
    flash.program_time = kept;
    wait (!flash.write_in_progress);
    take_log(entries, polls);
  endtask

  // A flash that does not latch write enable gets no erase
  task automatic enable_lost();
    logic [31:0] status;
    bytes_t      entries [$];
    int          polls;
    flash.ignore_write_enable = 1'b1;
    run(32'h44_0000, 9'h0D8, "erase without write enable", status);
    check(status[5] && !status[1], $sformatf("erase without write enable gives %08h", status));
    take_log(entries, polls);
    check(entries.size() == 1 && entries[0][0] == 8'h06, "erase sent without write enable");
    flash.ignore_write_enable = 1'b0;
  endtask

  // A reset in the middle of a page program raises the select at once,
  // and the first command afterwards is accepted.
  task automatic reset_abort();
    logic [31:0] status, value;
    int          programs;
    load_pattern(2);
    run(32'h45_0000, 9'h0D8, "erase before the cut", status);
    programs = flash.programs;
    write_register(ADDRESS, 32'h45_0000, 1'b0, "cut");
    write_register(COMMAND, 32'h002, 1'b0, "cut");
    wait (flash.bit_count == 32 + 8 * 100 + 3);
    @(negedge clock);
    reset = 1'b1;
    @(posedge clock);
    #1;
    check(!flash_clock, "clock not low in the first clock of reset");
    @(posedge clock);
    #1;
    check(flash_cs_n, "select not high in the second clock of reset");
    repeat (2) @(negedge clock);
    reset = 1'b0;
    write_register(COMMAND, 32'h09F, 1'b0, "first command after reset");
    wait_idle("read ID after reset", status);
    read_register(DEVICE_ID, value);
    check(status[1] && value == 32'h00A5_4018, $sformatf("read ID after reset gives %08h", value));
    #1000000;
    check(flash.programs == programs, "a program cut by reset in mid-byte was executed");
    check(flash.memory['h450000] == 8'hFF, "cut page programmed");
    read_register(REFUSED, value);
    check(value == 0, "FLASH_REFUSED not cleared by reset");
  endtask

  task automatic map_and_reconfigure();
    logic [31:0] value;
    logic        refused;
    read_register(LAYOUT, value);
    check(value == 32'h0000_7F40, $sformatf("FLASH_LAYOUT %08h", value));
    access(1'b0, 12'h048, '0, value, refused);
    check(refused, "read of 0x048 not refused");
    access(1'b0, 12'hFFF, '0, value, refused);
    check(refused, "read of 0xFFF not refused");
    write_register(STATUS, 32'h0, 1'b1, "read-only");
    write_register(DEVICE_ID, 32'h0, 1'b1, "read-only");
    write_register(RECONFIGURE, 32'h5052_4F48, 1'b1, "wrong key");
    check(reconfigure_n, "reconfigure_n asserted by a wrong key");
    write_register(RECONFIGURE, 32'h5052_4F47, 1'b0, "reconfigure");
    check(!reconfigure_n, "reconfigure_n not asserted by the key");
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    flash.erase_time   = 200.0e6;
    flash.program_time = 20.0e6;
    repeat (5) @(negedge clock);
    reset = 1'b0;

    identity();
    erase_program_read();
    refusals();
    busy_writes();
    time_out();
    enable_lost();
    reset_abort();
    map_and_reconfigure();

    flash.report();
    checks += 3;
    if (flash.shortest_period < 44000.0 || flash.shortest_period > 45000.0)
      fail($sformatf("flash clock period %0.1f ns, four dp clocks expected", flash.shortest_period / 1000.0));
    if (flash.timing_errors != 0) fail($sformatf("%0d flash timing errors", flash.timing_errors));
    if (flash.guard_errors != 0) fail($sformatf("%0d writes outside the primary slot", flash.guard_errors));
    errors += flash.errors;
    if (errors == 0) $display("PASS tw_flash_tb %0d checks", checks);
    else $display("FAIL tw_flash_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #2.0e11;
    fail("time-out of the testbench");
    $finish;
  end

endmodule

/* verilator lint_on ZERODLY */
