// ============================================================================
// tw_focuser_tb.sv : self-checking testbench of both focuser chains
// ============================================================================

`timescale 1ns / 1ps

module tw_focuser_tb
  import tw_pkg::*;
;

  localparam int MAXIMUM_BURSTS  = 16;
  localparam int MAXIMUM_COLUMNS = 1024;
  localparam int MAXIMUM_SAMPLES = 262144;
  localparam int MAXIMUM_UPDATES = 65536;

  // ---------------------------------------------------------------- options
  string folder;
  int    gap_percent, stall_percent, hold_cycles, reset_cycle;

  // ---------------------------------------------------------------- vectors
  logic [287:0] bursts_a    [MAXIMUM_BURSTS],       bursts_b    [MAXIMUM_BURSTS];
  logic [47:0]  centroids_a [32 * MAXIMUM_BURSTS],  centroids_b [32 * MAXIMUM_BURSTS];
  logic [19:0]  columns_a   [MAXIMUM_COLUMNS],      columns_b   [MAXIMUM_COLUMNS];
  logic [35:0]  samples_a   [MAXIMUM_SAMPLES],      samples_b   [MAXIMUM_SAMPLES];
  logic [95:0]  expected_a  [MAXIMUM_UPDATES],      expected_b  [MAXIMUM_UPDATES];
  logic [17:0]  weights     [1024];
  logic [31:0]  counts      [10];

  function automatic logic [287:0] burst_word(int chain, int index);
    return chain == 0 ? bursts_a[index] : bursts_b[index];
  endfunction

  function automatic logic [47:0] centroid_word(int chain, int index);
    return chain == 0 ? centroids_a[index] : centroids_b[index];
  endfunction

  function automatic logic [19:0] column_word(int chain, int index);
    return chain == 0 ? columns_a[index] : columns_b[index];
  endfunction

  function automatic logic [35:0] sample_word(int chain, int index);
    return chain == 0 ? samples_a[index] : samples_b[index];
  endfunction

  function automatic logic [95:0] expected_word(int chain, int index);
    return chain == 0 ? expected_a[index] : expected_b[index];
  endfunction

  // ---------------------------------------------------------------- clock and resets
  logic       clk = 1'b0;
  logic [1:0] reset = 2'b11;
  int         cycles;

  always #5 clk = !clk;

  always @(posedge clk) cycles <= cycles + 1;

  // ---------------------------------------------------------------- phase generator
  logic [1:0]       request_valid, request_ready, phase_valid, phase_ready, phase_first, phase_last;
  logic [1:0][11:0] request_bin;
  logic [1:0][47:0] request_centroid, phase_rate;
  logic [1:0][7:0]  request_centre;
  logic [1:0][8:0]  request_echoes;
  logic [1:0][31:0] request_scale, request_near_range, request_spacing;
  logic [1:0][35:0] phase_even, phase_odd;

  tw_phasegen phasegen (
    .clk, .chain_reset(reset),
    .request_valid, .request_ready, .request_bin, .request_centroid, .request_centre,
    .request_echoes, .request_scale, .request_near_range, .request_spacing,
    .phase_valid, .phase_ready, .phase_even, .phase_odd, .phase_first, .phase_last, .phase_rate
  );

  // ---------------------------------------------------------------- host weighting, written once
  logic       weight_write;
  logic [9:0] weight_address;
  bit         weights_done;

  always @(posedge clk) begin
    if (reset != 2'b00) begin
      weight_write   <= 1'b0;
      weight_address <= '0;
    end else if (!weights_done) begin
      weight_write   <= 1'b1;
      weight_address <= weight_write ? weight_address + 10'd1 : '0;
      if (weight_write && weight_address == 10'd1023) begin
        weight_write <= 1'b0;
        weights_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- xorshift for gaps and stalls
  logic [31:0] random_state = 32'h1234_5678;

  function automatic bit chance(int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  // ---------------------------------------------------------------- run
  int  fed [2], checked [2], errors;
  bit  finished;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/focuser/vectors";
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 20;
    if (!$value$plusargs("stalls=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 0;
    if (!$value$plusargs("reset_at=%d", reset_cycle)) reset_cycle = -1;

    counts = '{default: '0};
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] == 0 || counts[1] == 0 || counts[4] == 0 || counts[5] == 0) begin
      $display("FAIL no vectors in %s", folder);
      $finish;
    end
    $readmemh({folder, "/bursts_a.hex"}, bursts_a);
    $readmemh({folder, "/bursts_b.hex"}, bursts_b);
    $readmemh({folder, "/centroids_a.hex"}, centroids_a);
    $readmemh({folder, "/centroids_b.hex"}, centroids_b);
    $readmemh({folder, "/columns_a.hex"}, columns_a);
    $readmemh({folder, "/columns_b.hex"}, columns_b);
    $readmemh({folder, "/samples_a.hex"}, samples_a);
    $readmemh({folder, "/samples_b.hex"}, samples_b);
    $readmemh({folder, "/expected_a.hex"}, expected_a);
    $readmemh({folder, "/expected_b.hex"}, expected_b);
    $readmemh({folder, "/weights.hex"}, weights);

    repeat (4) @(posedge clk);
    reset <= 2'b00;

    while (checked[0] < counts[3] || checked[1] < counts[7]) begin
      @(posedge clk);
      if (cycles > 2000 * (counts[1] + counts[5]) + hold_cycles + 100000) begin
        $display("FAIL time-out after %0d cycles, chain a %0d of %0d updates, chain b %0d of %0d",
                 cycles, checked[0], counts[3], checked[1], counts[7]);
        $finish;
      end
    end

    // No update may follow the last expected one
    repeat (3000) @(posedge clk);
    finished = 1'b1;
    $display("chain a: %0d columns, %0d updates; chain b: %0d columns, %0d updates; %0d cycles",
             fed[0], checked[0], fed[1], checked[1], cycles);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  // ---------------------------------------------------------------- reset of chain a in mid-traffic
  initial begin
    @(posedge clk);
    if (reset_cycle >= 0) begin
      wait (cycles == reset_cycle);
      $display("chain a reset at cycle %0d after %0d updates, chain b at %0d updates",
               reset_cycle, checked[0], checked[1]);
      reset[0] <= 1'b1;
      repeat (3) @(posedge clk);
      reset[0] <= 1'b0;
    end
  end

  // ================================================================ chains
  for (genvar chain = 0; chain < 2; chain++) begin : chains

    // -------------------------------------------------------------- device
    logic        column_valid, column_ready, column_first, column_last;
    logic [35:0] column_data;
    logic [11:0] column_index;
    logic [8:0]  column_echo_index;
    logic [3:0]  column_burst_tag, descriptor_tag;
    burst_desc_t descriptor;
    logic [31:0] descriptor_first_line, descriptor_pitch, descriptor_scale, descriptor_near_range;
    logic [31:0] descriptor_spacing;
    logic [7:0]  descriptor_lines;
    logic [47:0] descriptor_line_time, centroid;
    logic [4:0]  centroid_block;
    logic [3:0]  detection_shift;
    logic        update_valid, update_ready;
    logic [35:0] update_power;
    logic [31:0] update_line;
    logic [11:0] update_column;
    logic [1:0]  update_subswath;

    assign detection_shift = counts[8 + chain][3:0];

    tw_azimuth_focuser focuser (
      .clk, .reset(reset[chain]),
      .column_valid, .column_ready, .column_data, .column_index, .column_echo_index,
      .column_first, .column_last, .column_burst_tag,
      .descriptor_tag, .descriptor, .descriptor_first_line, .descriptor_lines,
      .descriptor_line_time, .descriptor_pitch, .descriptor_scale, .descriptor_near_range,
      .descriptor_spacing, .centroid_block, .centroid,
      .weight_write, .weight_subswath(weight_address[9:8]), .weight_index(weight_address[7:0]),
      .weight_value(weights[weight_address]), .detection_shift,
      .request_valid(request_valid[chain]), .request_ready(request_ready[chain]),
      .request_bin(request_bin[chain]), .request_centroid(request_centroid[chain]),
      .request_centre(request_centre[chain]), .request_echoes(request_echoes[chain]),
      .request_scale(request_scale[chain]), .request_near_range(request_near_range[chain]),
      .request_spacing(request_spacing[chain]),
      .phase_valid(phase_valid[chain]), .phase_ready(phase_ready[chain]),
      .phase_even(phase_even[chain]), .phase_odd(phase_odd[chain]),
      .phase_first(phase_first[chain]), .phase_last(phase_last[chain]),
      .phase_rate(phase_rate[chain]),
      .update_valid, .update_ready, .update_power, .update_line, .update_column, .update_subswath
    );

    // -------------------------------------------------------------- burst table, read one clock late
    logic [287:0] entries [16];
    logic [287:0] entry;
    logic [47:0]  centroid_entries [16][32];

    always @(posedge clk) begin
      entry    <= entries[descriptor_tag];
      centroid <= centroid_entries[descriptor_tag][centroid_block];
    end

    always_comb begin
      descriptor                       = '0;
      descriptor.subswath              = entry[246:245];
      descriptor.echoes                = entry[244:236];
      descriptor.log2_fft              = entry[235:232];
      descriptor.walk_columns          = entry[231:216];
      descriptor_first_line            = entry[215:184];
      descriptor_lines                 = entry[183:176];
      descriptor_line_time             = entry[175:128];
      descriptor_pitch                 = entry[127:96];
      descriptor_scale                 = entry[95:64];
      descriptor_near_range            = entry[63:32];
      descriptor_spacing               = entry[31:0];
    end

    // -------------------------------------------------------------- column feed
    int          column_count, sample_base, echo, echoes;
    logic [19:0] word;
    logic [287:0] current;
    bit          held, fresh;
    int          burst_start [MAXIMUM_BURSTS], burst_end [MAXIMUM_BURSTS], burst_columns [MAXIMUM_BURSTS];

    always @(posedge clk) begin
      held <= column_valid && !column_ready;
      if (reset[chain]) begin
        fed[chain]   <= 0;
        sample_base  <= 0;
        echo         <= 0;
        fresh        <= 1'b1;
      end else begin
        if (column_valid) fresh <= 1'b0;
        if (column_valid && column_ready && column_first) begin
          if (burst_columns[word[19:12]] == 0) burst_start[word[19:12]] <= cycles;
          burst_end[word[19:12]]     <= cycles;
          burst_columns[word[19:12]] <= burst_columns[word[19:12]] + 1;
        end
        if (column_valid && column_ready) begin
          if (echo == echoes - 1) begin
            echo        <= 0;
            sample_base <= sample_base + echoes;
            fed[chain]  <= fed[chain] + 1;
          end else begin
            echo <= echo + 1;
          end
        end
      end
    end

    // Present the next sample on the falling edge, so the first clock after
    // reset already carries a transfer.
    always @(negedge clk) begin
      column_count = chain == 0 ? counts[1] : counts[5];
      if (reset[chain] || !weights_done || fed[chain] >= column_count) begin
        column_valid = 1'b0;
      end else begin
        word    = column_word(chain, fed[chain]);
        current = burst_word(chain, int'(word[19:12]));
        echoes  = int'(current[244:236]);

        entries[current[250:247]] = current;
        for (int block = 0; block < 32; block++)
          centroid_entries[current[250:247]][block] = centroid_word(chain, 32 * int'(word[19:12]) + block);

        if (!held) column_valid = fresh || !chance(gap_percent);
        column_data       = sample_word(chain, sample_base + echo);
        column_index      = word[11:0];
        column_echo_index = 9'(echo);
        column_first      = echo == 0;
        column_last       = echo == echoes - 1;
        column_burst_tag  = current[250:247];
      end
    end

    // -------------------------------------------------------------- update check
    logic [95:0] want;

    always @(negedge clk)
      update_ready = !(chain == 1 && cycles < hold_cycles) && !chance(stall_percent);

    always @(posedge clk) begin
      if (reset[chain]) begin
        checked[chain] <= 0;
      end else if (update_valid && update_ready) begin
        want = expected_word(chain, checked[chain]);
        if (finished || checked[chain] >= (chain == 0 ? counts[3] : counts[7])) begin
          $display("FAIL chain %s: update beyond the %0d expected (line %0d column %0d)",
                   chain == 0 ? "a" : "b", checked[chain], update_line, update_column);
          $finish;
        end
        if ({update_power, update_line, update_column, update_subswath} != {want[95:16], want[13:12]}) begin
          $display("FAIL chain %s update %0d, range bin %0d: got line %0d column %0d subswath %0d power %0d, want line %0d column %0d subswath %0d power %0d",
                   chain == 0 ? "a" : "b", checked[chain], want[11:0],
                   update_line, update_column, update_subswath, update_power,
                   want[59:28], want[27:16], want[13:12], want[95:60]);
          errors++;
          $finish;
        end
        checked[chain] <= checked[chain] + 1;
      end
    end

    // -------------------------------------------------------------- column rate per burst
    final begin
      for (int index = 0; index < MAXIMUM_BURSTS; index++)
        if (burst_columns[index] > 1)
          $display("chain %s burst %0d: N %0d, %0d columns, %0.1f cycles per column",
                   chain == 0 ? "a" : "b", index, int'(burst_word(chain, index)[244:236]), burst_columns[index],
                   real'(burst_end[index] - burst_start[index]) / real'(burst_columns[index] - 1));
    end

    // -------------------------------------------------------------- stream independence
    initial begin
      if (chain == 0 && hold_cycles > 0) begin
        wait (checked[0] == counts[3]);
        if (cycles < hold_cycles)
          $display("chain a finished at cycle %0d while chain b was held", cycles);
        else
          $display("FAIL chain a finished at cycle %0d, after chain b was released", cycles);
        if (cycles >= hold_cycles) errors++;
      end
    end
  end

endmodule
