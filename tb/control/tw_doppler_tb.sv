// ============================================================================
// tw_doppler_tb.sv : self-checking testbench of the centroid estimator
// ============================================================================

`timescale 1ns / 1ps

module tw_doppler_tb;

  localparam int MAXIMUM_BURSTS  = 16;
  localparam int MAXIMUM_SAMPLES = 16 * 3072 * 64;
  localparam int BLOCKS          = 32;
  localparam int COLUMNS         = 3072;

  // ---------------------------------------------------------------- options and vectors
  string       folder;
  int          stall_percent;
  int          gap;
  logic [35:0] samples [MAXIMUM_SAMPLES];
  logic [47:0] expected [MAXIMUM_BURSTS * BLOCKS];
  int          burst_subswaths [MAXIMUM_BURSTS];
  int          burst_epochs [MAXIMUM_BURSTS];
  logic [47:0] burst_hosts [MAXIMUM_BURSTS];
  int          burst_echoes [MAXIMUM_BURSTS];
  int          bursts;

  // ---------------------------------------------------------------- device
  logic        clock = 1'b0;
  logic        reset;
  logic        column_valid, column_ready, column_first, column_last;
  logic [35:0] column_data;
  logic [11:0] column_index;
  logic [8:0]  column_echo_index;
  logic [1:0]  burst_subswath;
  logic [7:0]  burst_epoch;
  logic [47:0] burst_host_centroid;
  logic [4:0]  centroid_block;
  logic [47:0] centroid;

  tw_doppler dut (.*);

  always #5 clock = !clock;

  logic [31:0] random_state = 32'h1;

  function automatic bit chance(int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  int errors, lookups, early_lookups;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("mismatch: %s", text);
  endtask

  // ---------------------------------------------------------------- estimate writes
  // A block is pending from its last sample until the estimate RAM holds its
  // angle, one clock after the angle unit's write state. No burst may look a
  // pending block of its subswath up.
  bit     pending [4][BLOCKS];
  longint block_ends [4][BLOCKS];
  longint clocks = 0;
  longint longest_write = 0;
  bit     writing = 1'b0;
  int     writing_subswath, writing_block;

  always @(posedge clock) begin
    clocks++;
    if (writing) begin
      pending[writing_subswath][writing_block] = 1'b0;
      if (clocks - block_ends[writing_subswath][writing_block] > longest_write)
        longest_write = clocks - block_ends[writing_subswath][writing_block];
    end
    writing          = dut.angle_state == dut.ANGLE_WRITE;
    writing_subswath = int'(dut.angle_subswath);
    writing_block    = int'(dut.angle_block);
  end

  // ---------------------------------------------------------------- stream
  // After a column's first sample the block is set as the focuser sets it,
  // and the centroid is checked two clocks later, when the focuser takes it.
  task automatic send(int burst, int column, int echo, logic [35:0] data, int echoes);
    bit accepted;
    int subswath;
    subswath = burst_subswaths[burst];
    @(negedge clock);
    while (chance(stall_percent)) begin
      column_valid = 1'b0;
      @(negedge clock);
    end
    column_valid      = 1'b1;
    column_data       = data;
    column_index      = 12'(column);
    column_echo_index = 9'(echo);
    column_first      = echo == 0;
    column_last       = echo == echoes - 1;
    do begin
      column_ready = !chance(stall_percent);
      #2;
      accepted = column_ready;
      @(posedge clock);
      if (!accepted) @(negedge clock);
    end while (!accepted);
    if (echo == echoes - 1 && column % 96 == 95) begin
      pending[subswath][column / 96]    = 1'b1;
      block_ends[subswath][column / 96] = clocks;
    end
    if (echo == 0) begin
      @(negedge clock);
      column_valid   = 1'b0;
      centroid_block = 5'((column >> 5) * 43 >> 7);
      if (pending[subswath][centroid_block]) begin
        early_lookups++;
        fail($sformatf("burst %0d column %0d: block %0d looked up before its estimate was written", burst,
                       column, centroid_block));
      end
      @(negedge clock);
      @(negedge clock);
      lookups++;
      if (centroid !== expected[burst * BLOCKS + int'(centroid_block)])
        fail($sformatf("burst %0d column %0d: centroid %012x, expected %012x", burst, column,
                       centroid, expected[burst * BLOCKS + int'(centroid_block)]));
    end
  endtask

  initial begin
    int file, subswath, epoch, echoes, offset, unwritten;
    logic [47:0] host;

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    errors = 0;
    lookups = 0;
    early_lookups = 0;

    bursts = 0;
    file = $fopen({folder, "/doppler_bursts.hex"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%h %h %h %h\n", subswath, epoch, host, echoes) == 4) begin
        burst_subswaths[bursts] = subswath;
        burst_epochs[bursts]    = epoch;
        burst_hosts[bursts]     = host;
        burst_echoes[bursts]    = echoes;
        bursts++;
      end
      $fclose(file);
    end
    $readmemh({folder, "/doppler_columns.hex"}, samples);
    $readmemh({folder, "/doppler_expected.hex"}, expected);
    // A finish takes effect only at the next wait, so the run is skipped
    if (bursts == 0) $display("FAIL no vectors in %s", folder);

    reset = 1'b1;
    column_valid = 1'b0;
    column_ready = 1'b0;
    column_first = 1'b0;
    column_last = 1'b0;
    centroid_block = '0;
    repeat (4) @(negedge clock);
    reset = 1'b0;

    offset = 0;
    for (int burst = 0; burst < bursts; burst++) begin
      burst_subswath      = 2'(burst_subswaths[burst]);
      burst_epoch         = 8'(burst_epochs[burst]);
      burst_host_centroid = burst_hosts[burst];
      for (int column = 0; column < COLUMNS; column++)
        for (int echo = 0; echo < burst_echoes[burst]; echo++)
          send(burst, column, echo, samples[offset + column * burst_echoes[burst] + echo], burst_echoes[burst]);
      offset += COLUMNS * burst_echoes[burst];

      // The next burst's first sample follows after gap idle clocks
      repeat (gap) begin
        @(negedge clock);
        column_valid = 1'b0;
      end
    end
    @(negedge clock);
    column_valid = 1'b0;
    repeat (1000) @(negedge clock);

    if (lookups != bursts * COLUMNS) fail($sformatf("%0d lookups, expected %0d", lookups, bursts * COLUMNS));
    unwritten = 0;
    for (int subswath = 0; subswath < 4; subswath++)
      for (int block = 0; block < BLOCKS; block++)
        unwritten += int'(pending[subswath][block]);
    if (unwritten != 0) begin
      errors++;
      $display("mismatch: %0d block estimates never written", unwritten);
    end
    if (early_lookups != 0) $display("mismatch: %0d lookups ahead of the estimate write", early_lookups);
    $display("longest estimate write %0d clocks after the block", longest_write);
    if (bursts == 0)      ;
    else if (errors == 0) $display("PASS %0d bursts, %0d lookups", bursts, lookups);
    else                  $display("FAIL %0d errors in %0d lookups", errors, lookups);
    $finish;
  end

endmodule
