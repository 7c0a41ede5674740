// ============================================================================
// tw_echo_complete_tb.sv : testbench of the zero completion of cut echoes
// ============================================================================

module tw_echo_complete_tb;

  import tw_pkg::*;

  localparam int ECHOES = 13;

  // ==========================================================================
  // Plan
  // ==========================================================================
  // Echo e is cut after cut_at[e] samples, or sent whole for ECHO_SAMPLES.
  // With withdraw[e] the cut comes while sample cut_at[e] is offered, and the
  // flush takes it back a clock before the abort pulse, as the link reader
  // does. A first sample is taken back without an abort.
  int cut_at   [ECHOES] = '{ECHO_SAMPLES, 0, ECHO_SAMPLES, 1, 1792, ECHO_SAMPLES, 3583, 0, 0,
                            ECHO_SAMPLES, 2, 3583, ECHO_SAMPLES};
  bit withdraw [ECHOES] = '{0, 1, 0, 0, 1, 0, 0, 1, 1, 0, 1, 1, 0};
  int stall_percent;

  function automatic logic [63:0] header_of(input int echo);
    return {16'hC0DE, 16'(echo), 32'(1000 + echo)};
  endfunction

  function automatic logic [31:0] sample_of(input int echo, input int sample);
    return {4'hA, 12'(echo), 16'(sample + 1)};
  endfunction

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0, in_ready, in_first = 1'b0, in_last = 1'b0, in_abort = 1'b0;
  logic [31:0] in_data = '0;
  logic [63:0] in_header = '0;
  logic        out_valid, out_ready, out_first, out_last, out_abort;
  logic [31:0] out_data;
  logic [63:0] out_header;

  always #5 clock = ~clock;

  tw_echo_complete dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("tw_echo_complete_tb: FAIL %s", text);
  endtask

  // ==========================================================================
  // Source, as the link reader
  // ==========================================================================
  // Inputs change on the falling edge. A transfer is counted when valid and
  // ready are both high at the rising edge.
  bit          holding = 1'b0;
  logic [31:0] held = '0;
  int          offered_for;

  initial begin
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    repeat (4) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);

    for (int echo = 0; echo < ECHOES; echo++) begin
      repeat ($urandom_range(20)) @(negedge clock);
      in_header = header_of(echo);
      for (int sample = 0; sample < ECHO_SAMPLES; sample++) begin
        in_valid = 1'b1;
        in_first = sample == 0;
        in_last  = sample == ECHO_SAMPLES - 1;
        in_data  = sample_of(echo, sample);

        // The sink leaves the sample offered for three clocks, then the
        // flush takes it back
        if (sample == cut_at[echo] && withdraw[echo]) begin
          holding     = 1'b1;
          held        = in_data;
          offered_for = 0;
          while (offered_for < 3) begin
            @(negedge clock);
            offered_for = out_valid && !out_abort && out_data == held ? offered_for + 1 : 0;
          end
          in_valid = 1'b0;
          @(negedge clock);
          holding  = 1'b0;
          in_abort = sample != 0;
          @(negedge clock);
          in_abort  = 1'b0;
          in_header = 64'hDEAD_DEAD_DEAD_DEAD;
          break;
        end else if (sample == cut_at[echo]) begin
          in_valid = 1'b0;
          in_abort = 1'b1;
          @(negedge clock);
          in_abort  = 1'b0;
          in_header = 64'hDEAD_DEAD_DEAD_DEAD;
          break;
        end
        do @(negedge clock); while (!dut_took);
      end
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last  = 1'b0;
    end
  end

  bit dut_took;

  always @(posedge clock) dut_took <= in_valid && in_ready;

  // ==========================================================================
  // Sink, as burst timing and the compressor
  // ==========================================================================
  int echo_seen = 0;
  int sample_seen = 0;

  logic ready_draw = 1'b0;

  always @(negedge clock) ready_draw = $urandom_range(99) >= stall_percent;

  assign out_ready = ready_draw && !(holding && out_valid && !out_abort && out_data == held);

  // An offered sample stays offered, and only turns to zero when a cut
  // takes it back. Every echo arrives whole.
  logic        offered = 1'b0;
  logic [31:0] offered_data;

  always @(posedge clock) begin
    if (!reset) begin
      if (offered && !out_valid) fail($sformatf("echo %0d sample %0d withdrawn", echo_seen, sample_seen));
      if (offered && out_valid && out_data !== offered_data && !(out_abort && out_data == '0))
        fail($sformatf("echo %0d sample %0d changed while offered", echo_seen, sample_seen));
      offered      <= out_valid && !out_ready;
      offered_data <= out_data;

      if (out_valid && out_ready) begin
        if (out_first != (sample_seen == 0))
          fail($sformatf("echo %0d sample %0d has out_first %0b", echo_seen, sample_seen, out_first));
        if (out_last != (sample_seen == ECHO_SAMPLES - 1))
          fail($sformatf("echo %0d sample %0d has out_last %0b", echo_seen, sample_seen, out_last));
        if (sample_seen == 0 && out_header !== header_of(echo_seen))
          fail($sformatf("echo %0d starts with header %016h", echo_seen, out_header));
        if (out_abort != (sample_seen >= cut_at[echo_seen]))
          fail($sformatf("echo %0d sample %0d has out_abort %0b", echo_seen, sample_seen, out_abort));
        if (out_data !== (out_abort ? 32'd0 : sample_of(echo_seen, sample_seen)))
          fail($sformatf("echo %0d sample %0d carries %08h", echo_seen, sample_seen, out_data));
        sample_seen = sample_seen + 1;
        if (sample_seen == ECHO_SAMPLES) begin
          sample_seen = 0;
          echo_seen   = echo_seen + 1;
        end
      end
    end
  end

  initial begin
    #(10 * (ECHOES * (2 * ECHO_SAMPLES + 200) + 1000) * (100 / (100 - 70)));
    if (echo_seen != ECHOES) fail($sformatf("%0d echoes of %0d arrived", echo_seen, ECHOES));
    if (errors == 0) $display("tw_echo_complete_tb: PASS echoes %0d stall %0d%%", echo_seen, stall_percent);
    else             $display("tw_echo_complete_tb: FAIL %0d errors", errors);
    $finish;
  end

endmodule
