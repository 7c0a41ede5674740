// ============================================================================
// tw_phasegen_tb.sv : self-checking testbench of the phase generator
// ============================================================================

`timescale 1ns / 1ps

module tw_phasegen_tb;

  localparam int MAXIMUM_COLUMNS = 1024;
  localparam int MAXIMUM_PAIRS   = 65536;

  // ---------------------------------------------------------------- options
  string folder;
  int    stall_percent, reset_column;
  bit    stream;

  // ---------------------------------------------------------------- vectors
  logic [175:0] requests_0 [MAXIMUM_COLUMNS], requests_1 [MAXIMUM_COLUMNS];
  logic [127:0] expected_0 [MAXIMUM_PAIRS],   expected_1 [MAXIMUM_PAIRS];
  logic [31:0]  counts   [4];

  // ---------------------------------------------------------------- device
  logic             clk = 1'b0;
  logic [1:0]       chain_reset;
  logic [1:0]       request_valid, request_ready;
  logic [1:0][11:0] request_bin;
  logic [1:0][47:0] request_centroid;
  logic [1:0][7:0]  request_centre;
  logic [1:0][8:0]  request_echoes;
  logic [1:0][31:0] request_scale, request_near_range, request_spacing;
  logic [1:0]       phase_valid, phase_ready, phase_first, phase_last;
  logic [1:0][35:0] phase_even, phase_odd;
  logic [1:0][47:0] phase_rate;

  tw_phasegen #(.TABLE_FILE("rtl/tables/sine_quarter.hex")) dut (.*);

  always #5 clk = !clk;

  // ---------------------------------------------------------------- state
  int    issued [2], checked [2], errors, cycles, gaps [2];
  bit    started [2];
  logic  [31:0] random_state = 32'h1;

  function automatic bit chance(int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  task automatic present(int chain);
    logic [175:0] word;
    word = chain == 0 ? requests_0[issued[0]] : requests_1[issued[1]];
    request_bin[chain]        = word[175:164];
    request_centroid[chain]   = word[163:116];
    request_centre[chain]     = word[115:108];
    request_echoes[chain]     = word[104:96];
    request_scale[chain]      = word[95:64];
    request_near_range[chain] = word[63:32];
    request_spacing[chain]    = word[31:0];
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/phasegen/vectors";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("reset_column=%d", reset_column)) reset_column = -1;
    stream = $test$plusargs("stream");

    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/requests_0.hex"}, requests_0);
    $readmemh({folder, "/requests_1.hex"}, requests_1);
    $readmemh({folder, "/expected_0.hex"}, expected_0);
    $readmemh({folder, "/expected_1.hex"}, expected_1);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[3] == 0) begin
      $display("FAIL no vectors in %s", folder);
      $finish;
    end

    chain_reset   = 2'b11;
    request_valid = '0;
    phase_ready   = '0;
    repeat (4) @(posedge clk);
    chain_reset = 2'b00;

    while (checked[0] < counts[1] || checked[1] < counts[3]) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200 * (counts[1] + counts[3]) + 10000) begin
        $display("FAIL time-out after %0d cycles, checked %0d and %0d", cycles, checked[0], checked[1]);
        $finish;
      end
    end

    $display("chain 0: %0d pairs checked, %0d gaps; chain 1: %0d pairs checked, %0d gaps; %0d cycles",
             checked[0], gaps[0], checked[1], gaps[1], cycles);
    if (stream && (gaps[0] != 0 || gaps[1] != 0)) begin
      $display("FAIL output gaps in stream mode");
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  // ---------------------------------------------------------------- requests and checks
  for (genvar chain = 0; chain < 2; chain++) begin : drivers
    always @(posedge clk) begin
      logic [127:0] want;
      logic [123:0] got;

      if (chain_reset[chain]) begin
        request_valid[chain] <= 1'b0;
      end else begin

        // request handshake
        if (request_valid[chain] && request_ready[chain]) begin
          issued[chain]++;
          request_valid[chain] <= 1'b0;
        end
        if ((!request_valid[chain] || request_ready[chain]) &&
            issued[chain] + (request_valid[chain] && request_ready[chain]) < counts[2 * chain] &&
            (stream || !chance(stall_percent))) begin
          request_valid[chain] <= 1'b1;
        end

        // output check
        if (phase_valid[chain] && phase_ready[chain]) begin
          want = chain == 0 ? expected_0[checked[0]] : expected_1[checked[1]];
          got  = {phase_even[chain], phase_odd[chain], 2'b00, phase_first[chain], phase_last[chain], phase_rate[chain]};
          if (got != want[123:0]) begin
            errors++;
            if (errors <= 10)
              $display("FAIL chain %0d pair %0d: got %h want %h", chain, checked[chain], got, want[123:0]);
          end
          checked[chain]++;
          started[chain] = 1'b1;
        end else if (started[chain] && checked[chain] < counts[2 * chain + 1]) begin
          gaps[chain]++;
        end

        phase_ready[chain] <= stream || !chance(stall_percent);
      end
    end

    always @(negedge clk)
      if (request_valid[chain] === 1'b0 || request_ready[chain]) present(chain);
  end

  // ---------------------------------------------------------------- reset of chain 0 in mid-traffic
  initial begin
    if ($value$plusargs("reset_column=%d", reset_column) && reset_column >= 0) begin
      wait (issued[0] == reset_column + 1);
      repeat (20) @(posedge clk);
      @(negedge clk);
      chain_reset[0] = 1'b1;
      @(negedge clk);
      chain_reset[0] = 1'b0;
      issued[0]  = 0;
      checked[0] = 0;
      started[0] = 1'b0;
      $display("chain 0 reset at cycle %0d, chain 1 at pair %0d", cycles, checked[1]);
    end
  end

endmodule
