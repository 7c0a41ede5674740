// ============================================================================
// tw_range_tb.sv : self-checking testbench of the range compressor
// ============================================================================

module tw_range_tb;

  import tw_pkg::*;

  localparam int MAX_ECHOES = 16;
  localparam int SAMPLES    = 3584;
  localparam int BINS       = 3072;

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  logic [31:0]  replica_words   [4096];
  logic [31:0]  echo_words      [MAX_ECHOES * SAMPLES];
  logic [35:0]  expected_bins   [MAX_ECHOES * BINS];
  logic [63:0]  meta_header     [MAX_ECHOES];
  logic [31:0]  meta_walk       [MAX_ECHOES];
  logic [31:0]  meta_reference  [MAX_ECHOES];
  logic [15:0]  meta_columns    [MAX_ECHOES];
  logic [3:0]   meta_tag        [MAX_ECHOES];
  logic [11:0]  meta_abort      [MAX_ECHOES];

  string folder;
  int    echoes, stall_percent, gap_percent, pause_limit, reset_echo;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "tw_range_tb: +vectors=<folder> missing");
    if (!$value$plusargs("echoes=%d", echoes))  $fatal(1, "tw_range_tb: +echoes=<count> missing");
    if (echoes < 1 || echoes > MAX_ECHOES)      $fatal(1, "tw_range_tb: echo count %0d out of range", echoes);
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent))     gap_percent = 0;
    if (!$value$plusargs("pause=%d", pause_limit))   pause_limit = 0;
    if (!$value$plusargs("reset_echo=%d", reset_echo)) reset_echo = -1;

    $readmemh({folder, "/replica.hex"},   replica_words);
    $readmemh({folder, "/echoes.hex"},    echo_words, 0, echoes * SAMPLES - 1);
    $readmemh({folder, "/expected.hex"},  expected_bins, 0, echoes * BINS - 1);
    $readmemh({folder, "/header.hex"},    meta_header, 0, echoes - 1);
    $readmemh({folder, "/walk.hex"},      meta_walk, 0, echoes - 1);
    $readmemh({folder, "/reference.hex"}, meta_reference, 0, echoes - 1);
    $readmemh({folder, "/columns.hex"},   meta_columns, 0, echoes - 1);
    $readmemh({folder, "/tag.hex"},       meta_tag, 0, echoes - 1);
    $readmemh({folder, "/abort.hex"},     meta_abort, 0, echoes - 1);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        enable = 1'b0;

  logic        echo_valid = 1'b0, echo_ready, echo_first = 1'b0, echo_last = 1'b0;
  logic        echo_abort = 1'b0;
  logic [31:0] echo_data = '0;
  logic [63:0] echo_header = '0;
  burst_desc_t echo_descriptor = '0;
  logic [3:0]  echo_burst_tag = '0;

  logic        replica_write = 1'b0, replica_refused;
  logic [11:0] replica_address = '0;
  logic [31:0] replica_data = '0;

  logic        bin_valid, bin_ready = 1'b0, bin_last;
  logic [35:0] bin_data;
  logic [11:0] bin_index;
  logic [8:0]  bin_echo_index;
  logic [3:0]  bin_burst_tag;
  logic        busy, echo_error;

  always #5 clock = ~clock;

  tw_range_compressor dut (.*);

  // ==========================================================================
  // Replica load and echo driver
  // ==========================================================================
  int unsigned cycle, start_cycle;
  int          received;
  int          refused_count;

  always @(posedge clock) cycle <= cycle + 1;

  // Stimulus changes on the falling edge, so the compressor samples stable
  // inputs and echo_ready, which depends on registers only, is settled.
  task automatic hold_until_taken;
    forever begin
      if (echo_ready) begin
        @(negedge clock);
        break;
      end
      @(negedge clock);
    end
  endtask

  initial begin
    repeat (8) @(negedge clock);
    reset = 1'b0;
    repeat (4) @(negedge clock);

    for (int bin = 0; bin < 4096; bin++) begin
      replica_write   = 1'b1;
      replica_address = 12'(bin);
      replica_data    = replica_words[bin];
      #1;
      if (replica_refused) $fatal(1, "tw_range_tb: replica write %0d refused while disabled", bin);
      @(negedge clock);
    end
    replica_write = 1'b0;
    enable        = 1'b1;
    @(negedge clock);
    start_cycle = cycle;

    // A write while enabled must be refused and leave the replica unchanged.
    replica_write   = 1'b1;
    replica_address = 12'd5;
    replica_data    = 32'h7FFF_7FFF;
    #1;
    refused_count = int'(replica_refused);
    @(negedge clock);
    replica_write = 1'b0;
    if (refused_count != 1) $fatal(1, "tw_range_tb: replica write while enabled was not refused");

    for (int echo = 0; echo < echoes; echo++) begin
      if (pause_limit > 0) repeat ($urandom_range(pause_limit)) @(negedge clock);

      for (int sample = 0; sample < SAMPLES; sample++) begin
        // Chain reset in the middle of an echo. Frames in flight are lost,
        // and the echo is sent again from the first cycle after reset.
        if (echo == reset_echo && sample == 1000) begin
          reset_echo = -1;
          echo_valid = 1'b0;
          reset      = 1'b1;
          repeat (5) begin
            #1;
            if (echo_ready || bin_valid) $fatal(1, "tw_range_tb: port active during reset");
            @(negedge clock);
          end
          reset    = 1'b0;
          $display("tw_range_tb: chain reset in echo %0d after %0d bins", echo, received);
          received = echo * BINS;
          sample   = 0;
        end

        while ($urandom_range(99) < gap_percent) begin
          echo_valid = 1'b0;
          @(negedge clock);
        end
        // A cut echo goes on with zero samples flagged echo_abort, as the
        // zero completion in the chain sends it
        echo_valid      = 1'b1;
        echo_abort      = sample >= int'(meta_abort[echo]);
        echo_data       = echo_abort ? 32'd0 : echo_words[echo * SAMPLES + sample];
        echo_first      = sample == 0;
        echo_last       = sample == SAMPLES - 1;
        echo_header     = (sample == 0) ? meta_header[echo] : 64'hDEAD_BEEF_DEAD_BEEF;
        echo_burst_tag  = (sample == 0) ? meta_tag[echo] : 4'hF;
        echo_descriptor = '0;
        if (sample == 0) begin
          echo_descriptor.walk           = meta_walk[echo];
          echo_descriptor.reference_echo = meta_reference[echo];
          echo_descriptor.walk_columns   = meta_columns[echo];
        end
        hold_until_taken();
      end
      echo_valid = 1'b0;
      echo_first = 1'b0;
      echo_last  = 1'b0;
      echo_abort = 1'b0;
    end
  end

  // ==========================================================================
  // Range bin monitor
  // ==========================================================================
  int          echo_seen, bin_seen;
  int unsigned last_progress;
  logic [35:0] expected;

  always @(negedge clock) begin
    bin_ready = $urandom_range(99) >= stall_percent;

    if (!reset && echo_error) $fatal(1, "tw_range_tb: echo framing error flagged at cycle %0d (state %0d count %0d)", cycle, dut.state, dut.sample_count);
    if (!reset && dut.constants_missing)
      $fatal(1, "tw_range_tb: spectrum started before its walk offset at cycle %0d", cycle);

    if (bin_valid && bin_ready) begin
      echo_seen = received / BINS;
      bin_seen  = received % BINS;
      expected  = expected_bins[received];
      if (echo_seen >= echoes)
        $fatal(1, "tw_range_tb: extra bin after the last echo");
      if (bin_data !== expected)
        $fatal(1, "tw_range_tb: mismatch echo %0d bin %0d: got I %0d Q %0d, expected I %0d Q %0d",
               echo_seen, bin_seen, $signed(bin_data[35:18]), $signed(bin_data[17:0]),
               $signed(expected[35:18]), $signed(expected[17:0]));
      if (bin_index != 12'(bin_seen))
        $fatal(1, "tw_range_tb: echo %0d bin %0d carries bin_index %0d", echo_seen, bin_seen, bin_index);
      if (bin_echo_index != meta_header[echo_seen][40:32] || bin_burst_tag != meta_tag[echo_seen])
        $fatal(1, "tw_range_tb: echo %0d bin %0d carries echo index %0d tag %0d", echo_seen, bin_seen,
               bin_echo_index, bin_burst_tag);
      if (bin_last != (bin_seen == BINS - 1))
        $fatal(1, "tw_range_tb: echo %0d bin %0d has bin_last %0b", echo_seen, bin_seen, bin_last);

      received++;
      last_progress = cycle;
      if (received == echoes * BINS) begin
        // bins 3,072 to 4,095 of the last frame still drain through the gate
        for (int wait_cycle = 0; wait_cycle < 20000 && busy; wait_cycle++) @(negedge clock);
        if (busy)      $fatal(1, "tw_range_tb: compressor still busy 20,000 cycles after the last bin");
        if (bin_valid) $fatal(1, "tw_range_tb: output after the last expected bin");
        $display("tw_range_tb: PASS echoes %0d bins %0d cycles %0d stall %0d%% gap %0d%%",
                 echoes, received, cycle - start_cycle, stall_percent, gap_percent);
        $finish;
      end
    end

    if (!reset && cycle - last_progress > 200000)
      $fatal(1, "tw_range_tb: no output for 200,000 cycles after %0d bins", received);
  end

endmodule
