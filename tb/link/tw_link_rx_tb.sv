// ============================================================================
// tw_link_rx_tb.sv : self-checking testbench for the link receiver
// ============================================================================

`timescale 1ps / 1ps

module tw_link_rx_tb;

  localparam int FRAME_WORDS   = 7176;
  localparam int ECHO_SAMPLES  = 3584;
  localparam int MAXIMUM_FRAMES = 24;

  // ==========================================================================
  // Clocks, resets and the unit
  // ==========================================================================

  logic            forwarded_clock;
  logic [3:0]      lane_pads;
  logic            link_clock;
  logic            link_reset_n;
  logic            dp_clock = 1'b0;
  logic            dp_reset_n = 1'b0;
  logic            echo_valid;
  logic            echo_ready = 1'b0;
  logic [31:0]     echo_data;
  logic            echo_first;
  logic            echo_last;
  logic [63:0]     echo_header;
  logic            echo_fail;
  logic [1:0]      echo_fail_subswath;
  logic [11:0]     echo_fail_burst;
  logic            echo_abort;
  logic            status_trained;
  logic [3:0][6:0] status_lane_delay;
  logic [15:0]     status_echoes;
  logic [15:0]     status_crc_errors;
  logic [15:0]     status_drops;
  logic [15:0]     status_link_losses;

  tw_link_tx transmitter (
    .forwarded_clock (forwarded_clock),
    .lane_pads       (lane_pads)
  );

  tw_link_rx dut (.*);

  // dp clock at 90 MHz, offset from nominal
  real dp_ppm = -120.0;

  always #(1.0e6 / 90.0 / 2.0 / (1.0 + dp_ppm * 1.0e-6)) dp_clock = ~dp_clock;

  // Top-level reset generator for the link domain: asserted with the global
  // reset or on request, released on the link clock.
  logic link_reset_request = 1'b1;
  logic [1:0] link_reset_stages = 2'b00;

  always @(posedge link_clock or posedge link_reset_request)
    if (link_reset_request) link_reset_stages <= 2'b00;
    else                    link_reset_stages <= {link_reset_stages[0], 1'b1};

  assign link_reset_n = link_reset_stages[1];

  // ==========================================================================
  // Stimulus table
  // ==========================================================================

  logic [15:0] frames [MAXIMUM_FRAMES * FRAME_WORDS];
  int          frame_count;
  bit          corrupted [MAXIMUM_FRAMES];
  bit          bad_sync  [MAXIMUM_FRAMES];
  bit          received  [MAXIMUM_FRAMES];
  bit          required  [MAXIMUM_FRAMES];
  int          scenario;
  int          gap_words;
  int          ready_percent;
  string       frame_file;

  // disturbances: kind 0 link loss, 1 link reset, 2 dp reset
  real disturbance_start [16];
  real disturbance_end   [16];
  int  disturbance_kind  [16];
  int  disturbances = 0;
  real armed_time [32];
  int  armings = 0;

  always @(dut.core.train.state)
    if (dut.core.train.state == dut.core.train.T_DESKEW && armings < 32) begin
      armed_time[armings] = $realtime;
      armings++;
    end

  task automatic push_frame(int index);
    int flip_word;
    flip_word = 6 + 1000 + index * 37;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      logic [15:0] value;
      value = frames[index * FRAME_WORDS + i];
      if (corrupted[index] && i == flip_word) value = value ^ 16'h0040;
      if (bad_sync[index] && i == 0)          value = 16'h1ACE;
      transmitter.queue.push_back({(i == 0) ? 16'(index + 1) : 16'd0, value});
    end
    transmitter.send_idle(gap_words);
  endtask

  task automatic wait_frame_started(int index);
    wait (transmitter.frames_started > index);
  endtask

  task automatic note_disturbance(int kind, real start_time, real end_time);
    disturbance_kind[disturbances]  = kind;
    disturbance_start[disturbances] = start_time;
    disturbance_end[disturbances]   = end_time;
    disturbances++;
  endtask

  // ==========================================================================
  // Echo stream checker
  // ==========================================================================

  int          errors         = 0;
  int          echoes_seen    = 0;
  int          fails_seen     = 0;
  int          aborts_seen    = 0;
  int          current_frame  = -1;
  int          last_frame     = -1;
  int          sample_index   = 0;
  bit          in_echo        = 1'b0;
  logic [63:0] last_good_header = '0;
  bit          have_good      = 1'b0;
  logic        held_valid     = 1'b0;
  logic [31:0] held_data;
  logic        held_first;
  logic        held_last;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t ps: %s", $realtime, message);
  endtask

  always @(posedge dp_clock) begin
    if (!dp_reset_n) begin
      in_echo       = 1'b0;
      current_frame = -1;
      have_good     = 1'b0;
    end

    // stream rule: nothing may change while a transfer waits
    if (held_valid && dp_reset_n && !echo_abort && !dut.core.read_busy) begin
      if (!echo_valid)                 fail("echo_valid fell while echo_ready was low");
      else if (echo_data !== held_data || echo_first !== held_first || echo_last !== held_last)
        fail("echo data changed while echo_ready was low");
    end
    held_valid = echo_valid && !echo_ready;
    held_data  = echo_data;
    held_first = echo_first;
    held_last  = echo_last;

    if (echo_abort) begin
      aborts_seen++;
      in_echo       = 1'b0;
      current_frame = -1;
      have_good     = 1'b0;
    end

    if (echo_fail) begin
      fails_seen++;
      if (have_good && (echo_fail_subswath !== last_good_header[63:62]
                        || echo_fail_burst !== last_good_header[59:48]))
        fail("echo_fail does not carry the last good header");
    end

    if (echo_valid && echo_ready) begin
      if (!dp_reset_n) fail("transfer while the dp domain is in reset");

      if (echo_first) begin
        int number;
        if (in_echo) fail("echo_first inside an echo");
        number        = int'(echo_header[31:0]) - 1000;
        current_frame = number;
        sample_index  = 0;
        in_echo       = 1'b1;
        if (number < 0 || number >= frame_count) begin
          fail($sformatf("unknown echo number %0d", echo_header[31:0]));
          current_frame = -1;
        end else begin
          if (number <= last_frame) fail($sformatf("echo %0d out of order", number));
          if (corrupted[number] || bad_sync[number])
            fail($sformatf("corrupted frame %0d committed", number));
          if (echo_header !== {frames[number * FRAME_WORDS + 2], frames[number * FRAME_WORDS + 3],
                               frames[number * FRAME_WORDS + 4], frames[number * FRAME_WORDS + 5]})
            fail($sformatf("header of echo %0d differs", number));
          last_frame = number;
        end
      end else if (!in_echo) begin
        fail("sample outside an echo");
      end

      if (current_frame >= 0) begin
        int base;
        base = current_frame * FRAME_WORDS + 6 + 2 * sample_index;
        if (echo_data !== {frames[base], frames[base + 1]})
          fail($sformatf("echo %0d sample %0d is %h, expected %h", current_frame, sample_index,
                         echo_data, {frames[base], frames[base + 1]}));
        if (echo_last !== (sample_index == ECHO_SAMPLES - 1))
          fail($sformatf("echo_last wrong at sample %0d", sample_index));
      end

      sample_index++;
      if (echo_last) begin
        in_echo = 1'b0;
        if (current_frame >= 0) begin
          received[current_frame] = 1'b1;
          last_good_header        = echo_header;
          have_good               = 1'b1;
          echoes_seen++;
        end
        current_frame = -1;
      end
    end
  end

  // Consumer: ready at random, and held high for the first cycles after
  // either reset ends, so an access meets the first cycle out of reset.
  int ready_seed   = 7;
  int after_reset  = 0;
  logic dp_reset_last   = 1'b0;
  logic link_reset_last = 1'b0;

  always @(posedge dp_clock) begin
    if ((dp_reset_n && !dp_reset_last) || (link_reset_n && !link_reset_last)) after_reset = 8;
    dp_reset_last   = dp_reset_n;
    link_reset_last = link_reset_n;
    echo_ready <= (after_reset > 0) || ($urandom(ready_seed) % 100) < ready_percent;
    if (after_reset > 0) after_reset--;
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int  in_echo_at_event;
  real event_time;
  int  flushed_frame;

  task automatic reset_link_domain(real duration_ps);
    event_time      = $realtime;
    in_echo_at_event = dut.core.reader.in_echo;
    have_good        = 1'b0;
    link_reset_request = 1'b1;
    #(duration_ps);
    link_reset_request = 1'b0;
    note_disturbance(1, event_time, $realtime);
  endtask

  // The reset is asserted between clock edges, as an asynchronous reset
  // would be, and released just after an edge.
  task automatic reset_dp_domain(real duration_ps);
    @(posedge dp_clock);
    #(3000.0);
    event_time       = $realtime;
    in_echo_at_event = dut.core.reader.in_echo;
    dp_reset_n       = 1'b0;
    #(duration_ps);
    @(posedge dp_clock);
    #(500.0);
    dp_reset_n = 1'b1;
    note_disturbance(2, event_time, $realtime);
  endtask

  task automatic stop_link(real duration_ps);
    event_time       = $realtime;
    in_echo_at_event = dut.core.reader.in_echo;
    transmitter.stop_for(duration_ps);
    note_disturbance(0, event_time, $realtime);
  endtask

  // Training flags registered a clock ahead must match their sources where
  // the sequence reads them.
  always @(posedge link_clock)
    if (!dut.core.restart) begin
      if (dut.core.train.all_idle !== (dut.core.train.lane_idle == 4'b1111))
        fail("training all_idle differs from its lanes");
      if (dut.core.train.state == dut.core.train.T_RECORD) begin
        if (dut.core.train.none_passed !== (dut.core.train.pass == 4'b0000))
          fail("training none_passed differs from pass");
        for (int lane = 0; lane < 4; lane++)
          if (dut.core.train.run_empty[lane] !== (dut.core.train.run_length[lane] == 8'd0))
            fail($sformatf("training run_empty of lane %0d differs from its run", lane));
      end
      if (dut.core.train.state == dut.core.train.T_DESKEW && dut.core.train.decided
          && dut.core.train.departed !== 4'b1111)
        fail("deskew decided before every lane departed");
    end

  // The trained flag may fall only once the committed echoes have left.
  bit stopped_for_good = 1'b0;
  bit trained_last     = 1'b0;

  always @(posedge dp_clock) begin
    trained_last <= status_trained;
    if (stopped_for_good && trained_last && !status_trained && dut.core.read_valid)
      fail("trained fell with committed entries left in the FIFO");
  end

  task automatic wait_trained(real limit_ps);
    real start;
    start = $realtime;
    while (!(dut.core.train.state == dut.core.train.T_DESKEW) && $realtime - start < limit_ps)
      #(100000.0);
    if (dut.core.train.state != dut.core.train.T_DESKEW) fail("training did not complete");
  endtask

  initial begin
    if (!$value$plusargs("scenario=%d", scenario))   scenario = 1;
    if (!$value$plusargs("frames=%s", frame_file))   frame_file = "frames.hex";
    if (!$value$plusargs("count=%d", frame_count))   frame_count = 8;
    if (!$value$plusargs("gap=%d", gap_words))       gap_words = 3538;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 90;
    if (!$value$plusargs("ppm=%f", transmitter.ppm)) transmitter.ppm = 250.0;
    $readmemh(frame_file, frames);
    for (int i = 0; i < MAXIMUM_FRAMES; i++) begin
      corrupted[i] = 1'b0;
      bad_sync[i]  = 1'b0;
      received[i]  = 1'b0;
    end

    // global reset
    #(300000.0);
    dp_reset_n = 1'b1;
    #(500000.0);
    link_reset_request = 1'b0;
    transmitter.send_idle(200);

    wait_trained(150.0e6);
    transmitter.send_idle(100);

    case (scenario)
      // frames with skew, drift and one CRC error
      1: begin
        corrupted[3] = 1'b1;
        for (int i = 0; i < frame_count; i++) push_frame(i);
      end

      // forwarded clock stopped in the middle of frame 3
      2: begin
        for (int i = 0; i < frame_count; i++) push_frame(i);
        wait_frame_started(3);
        #(20.0e6);
        stop_link(5.0e6);
        transmitter.send_idle(300);
        for (int i = 4; i < frame_count; i++) push_frame(i);
      end

      // forwarded clock stopped while a committed echo is being read
      3: begin
        for (int i = 0; i < frame_count; i++) push_frame(i);
        wait_frame_started(2);
        wait (dut.core.reader.in_echo && dut.core.reader.echo_header[31:0] == 32'd1002);
        stop_link(5.0e6);
        if (!in_echo_at_event) fail("link loss did not meet a read in progress");
        transmitter.send_idle(300);
        for (int i = 4; i < frame_count; i++) push_frame(i);
      end

      // link domain reset alone, in the middle of a frame and of a read
      4: begin
        for (int i = 0; i < 3; i++) push_frame(i);
        wait_frame_started(2);
        wait (dut.core.reader.in_echo);
        #(10.0e6);
        reset_link_domain(200000.0);
        if (!in_echo_at_event) fail("link reset did not meet a read in progress");
        wait_trained(150.0e6);
        for (int i = 3; i < frame_count; i++) push_frame(i);
      end

      // dp domain reset alone, in the middle of a frame and of a read
      5: begin
        for (int i = 0; i < frame_count; i++) push_frame(i);
        wait_frame_started(2);
        wait (dut.core.reader.in_echo);
        #(10.0e6);
        reset_dp_domain(100000.0);
        if (!in_echo_at_event) fail("dp reset did not meet a read in progress");
      end

      // four frames in a row with a broken sync word
      6: begin
        for (int i = 2; i < 6; i++) bad_sync[i] = 1'b1;
        for (int i = 0; i < frame_count; i++) push_frame(i);
        wait_frame_started(5);
        note_disturbance(0, transmitter.frame_start_time[5],
                         transmitter.frame_start_time[5] + FRAME_WORDS * 4.0e6 / 600.0);
      end

      // forwarded clock stopped for good while a committed echo is being read
      7: begin
        for (int i = 0; i < 3; i++) push_frame(i);
        wait (dut.core.reader.in_echo && dut.core.reader.echo_header[31:0] == 32'd1002);
        event_time          = $realtime;
        transmitter.stopped = 1'b1;
        transmitter.queue.delete();
        note_disturbance(0, event_time, 1.0e15);
        stopped_for_good = 1'b1;
        #(100.0e6);
        if (status_trained) fail("link reads trained 100 us after its clock stopped for good");
      end

      default: fail("unknown scenario");
    endcase

    // let the last frame through and drain
    wait (transmitter.queue.size() == 0);
    #(150.0e6);
    finish_checks();
  end

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic finish_checks();
    int  missing;
    int  expected_crc;
    int  required_after;
    real start_time;
    real end_time;
    real settled;
    bit  armed;

    missing        = 0;
    expected_crc   = 0;
    required_after = 0;
    for (int i = 0; i < frame_count; i++) begin
      start_time  = transmitter.frame_start_time[i];
      end_time    = start_time + FRAME_WORDS * 4.0 * 1.0e6 / 600.0;
      required[i] = i < transmitter.frames_started && !corrupted[i] && !bad_sync[i];

      // the receiver must have been armed since the last loss or link reset
      settled = -1.0;
      for (int d = 0; d < disturbances; d++)
        if (disturbance_kind[d] != 2 && disturbance_end[d] < start_time
            && disturbance_end[d] > settled)
          settled = disturbance_end[d];
      armed = 1'b0;
      for (int a = 0; a < armings; a++)
        if (armed_time[a] > settled && armed_time[a] < start_time) armed = 1'b1;
      if (!armed) required[i] = 1'b0;

      // a loss spares committed echoes, a reset drops every unread one
      for (int d = 0; d < disturbances; d++) begin
        real reach;
        reach = (disturbance_kind[d] == 0) ? end_time + 1.0e6 : end_time + 300.0e6;
        if (disturbance_start[d] < reach && disturbance_end[d] > start_time - 1.0e6)
          required[i] = 1'b0;
      end
      if (required[i] && !received[i]) begin
        missing++;
        fail($sformatf("frame %0d was not delivered", i));
      end
      if (corrupted[i]) expected_crc++;
      if (required[i] && disturbances > 0 && start_time > disturbance_end[disturbances - 1])
        required_after++;
    end

    if (scenario == 1) begin
      if (status_crc_errors != 16'(expected_crc)) fail("CRC error count wrong");
      if (fails_seen != expected_crc)             fail("echo_fail count wrong");
      if (status_link_losses != 16'd0)            fail("link loss counted without a loss");
    end
    if (scenario == 6 && (status_crc_errors != 16'd0 || fails_seen != 0))
      fail("a broken sync word was reported as a failed echo");
    if (scenario == 2 || scenario == 3 || scenario == 6) begin
      if (status_link_losses != 16'd1) fail($sformatf("link losses %0d, expected 1",
                                                      status_link_losses));
    end
    if (scenario == 4 && aborts_seen != 1) fail("cut echo was not aborted");
    if (scenario == 7) begin
      if (!received[2])                fail("the echo committed before the stop was not delivered");
      if (status_link_losses != 16'd1) fail($sformatf("link losses %0d, expected 1", status_link_losses));
      if (status_trained)              fail("link reads trained with its clock stopped");
    end
    if (scenario != 1 && scenario != 7 && required_after < 2)
      fail($sformatf("only %0d required frames after the disturbance", required_after));
    if (scenario == 5 && status_echoes == 16'd0) fail("no echo after the dp reset");
    if (scenario != 5 && status_echoes != 16'(echoes_seen) && scenario != 4)
      fail($sformatf("echo count %0d, delivered %0d", status_echoes, echoes_seen));
    if (scenario != 7 && !status_trained) fail("not trained at the end");

    $display("SKEW %0.0f %0.0f %0.0f %0.0f ps slip %0d %0d %0d %0d skew %0d %0d %0d %0d",
             transmitter.skew_ps[0], transmitter.skew_ps[1], transmitter.skew_ps[2],
             transmitter.skew_ps[3], dut.core.train.slip[0], dut.core.train.slip[1],
             dut.core.train.slip[2], dut.core.train.slip[3], dut.core.train.skew[0],
             dut.core.train.skew[1], dut.core.train.skew[2], dut.core.train.skew[3]);
    $display("RESULT scenario %0d delivered %0d of %0d missing %0d after %0d crc_errors %0d fails %0d aborts %0d losses %0d drops %0d delays %0d %0d %0d %0d",
             scenario, echoes_seen, frame_count, missing, required_after, status_crc_errors,
             fails_seen,
             aborts_seen, status_link_losses, status_drops, status_lane_delay[0],
             status_lane_delay[1], status_lane_delay[2], status_lane_delay[3]);
    if (errors == 0) $display("PASS tw_link_rx_tb scenario %0d", scenario);
    else             $display("FAIL tw_link_rx_tb scenario %0d errors %0d", scenario, errors);
    $finish;
  endtask

  // overall limit
  initial begin
    #(3.0e9);
    fail("time limit");
    finish_checks();
  end

endmodule
