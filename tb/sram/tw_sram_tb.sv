// ============================================================================
// tw_sram_tb.sv : corner turn and SRAM controller against the NoBL model
// ============================================================================

`timescale 1ps/1ps

module tw_sram_tb
  import tw_pkg::*;
#(
  parameter int ROW_WORDS = 96
);

  localparam int ROWS        = 32;
  localparam int DP_PERIOD   = 11111;
  localparam int SRAM_PERIOD = 6667;
  localparam int CAPTURE     = 4167;
  localparam int BOARD_OUT   = 4000;
  localparam int BOARD_CLOCK = 3500;
  localparam int BOARD_IN    = 500;
  localparam int MOSAIC_LOW  = MOSAIC_BASE;

  // ==========================================================================
  // Run options
  // ==========================================================================

  int seed            = 1;
  int bursts          = 12;
  int min_echoes      = 4;
  int max_echoes      = 16;
  int replace_percent = 0;
  int drop_percent    = 0;
  int sram_resets     = 0;
  int stall_percent   = 0;
  int mosaic_percent  = 0;
  int echo_period     = 0;
  int first_replaced  = 0;
  int last_replaced   = 0;
  int drop_in_row     = 0;
  int reset_probe     = 0;
  int sram_period     = SRAM_PERIOD;
  int paced           = 0;
  int alternate       = 0;
  int column_pace     = 0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic dp_clock = 1'b0;
  logic sram_clock = 1'b0;
  logic capture_clock = 1'b0;
  logic dp_reset = 1'b0;
  logic sram_reset = 1'b0;

  // both resets rise after time zero, so the asynchronous presets see an edge
  initial begin
    #1;
    dp_reset   = 1'b1;
    sram_reset = 1'b1;
  end

  always #(DP_PERIOD / 2) dp_clock = !dp_clock;

  initial begin
    #(SRAM_PERIOD);
    forever begin
      sram_clock = 1'b1;
      #(sram_period / 2) sram_clock = 1'b0;
      #(sram_period - sram_period / 2);
    end
  end

  always @(sram_clock) capture_clock <= #(CAPTURE) sram_clock;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        open_valid, open_ready;
  burst_desc_t open_descriptor;
  logic [3:0]  open_tag;
  logic        close_valid, close_drop;
  logic [3:0]  close_tag;
  logic [8:0]  close_echoes;
  logic        ring_flush;
  logic [3:0]  descriptor_tag;
  burst_desc_t descriptor;

  logic        bin_valid, bin_ready, bin_last;
  logic [35:0] bin_data;
  logic [11:0] bin_index;
  logic [8:0]  bin_echo_index;
  logic [3:0]  bin_burst_tag;

  logic        column_valid, column_ready, column_first, column_last;
  logic [35:0] column_data;
  logic [11:0] column_index;
  logic [8:0]  column_echo_index;
  logic [3:0]  column_burst_tag;

  logic        row_request_valid, row_request_ready;
  logic [20:0] row_request_address;
  logic [35:0] row_request_data;
  logic [15:0] row_retired;
  logic        column_request_valid, column_request_ready;
  logic [20:0] column_request_address;
  logic [7:0]  column_request_tag;
  logic        column_response_valid;
  logic [35:0] column_response_data;
  logic [7:0]  column_response_tag;

  logic        mosaic_request_valid, mosaic_request_ready, mosaic_request_write;
  logic [20:0] mosaic_request_address;
  logic [35:0] mosaic_request_data;
  logic [7:0]  mosaic_request_tag;
  logic        mosaic_response_valid;
  logic [35:0] mosaic_response_data;
  logic [7:0]  mosaic_response_tag;

  logic        sram_ready;
  logic [9:0]  free_rows;
  logic [15:0] dropped_rows;
  logic        protocol_error;

  logic [31:0] count_row_writes, count_column_reads, count_mosaic;
  logic [31:0] count_turnarounds, count_idle, count_dropped_responses;

  wire         sram_clock_pin;
  wire  [20:0] sram_address_pin;
  wire  [35:0] dq_fpga;
  wire         sram_ce_n_pin, sram_we_n_pin, sram_adv_ld_n_pin, sram_oe_n_pin;

  tw_corner_turn #(.ROW_WORDS(ROW_WORDS), .ROWS(ROWS)) corner_turn (
    .clock                  (dp_clock),
    .reset                  (dp_reset),
    .open_valid             (open_valid),
    .open_ready             (open_ready),
    .open_descriptor        (open_descriptor),
    .open_tag               (open_tag),
    .close_valid            (close_valid),
    .close_tag              (close_tag),
    .close_drop             (close_drop),
    .close_echoes           (close_echoes),
    .ring_flush             (ring_flush),
    .descriptor_tag         (descriptor_tag),
    .descriptor             (descriptor),
    .bin_valid              (bin_valid),
    .bin_ready              (bin_ready),
    .bin_data               (bin_data),
    .bin_index              (bin_index),
    .bin_echo_index         (bin_echo_index),
    .bin_burst_tag          (bin_burst_tag),
    .bin_last               (bin_last),
    .column_valid           (column_valid),
    .column_ready           (column_ready),
    .column_data            (column_data),
    .column_index           (column_index),
    .column_echo_index      (column_echo_index),
    .column_first           (column_first),
    .column_last            (column_last),
    .column_burst_tag       (column_burst_tag),
    .row_request_valid      (row_request_valid),
    .row_request_ready      (row_request_ready),
    .row_request_address    (row_request_address),
    .row_request_data       (row_request_data),
    .row_retired            (row_retired),
    .column_request_valid   (column_request_valid),
    .column_request_ready   (column_request_ready),
    .column_request_address (column_request_address),
    .column_request_tag     (column_request_tag),
    .column_response_valid  (column_response_valid),
    .column_response_data   (column_response_data),
    .column_response_tag    (column_response_tag),
    .sram_ready             (sram_ready),
    .free_rows              (free_rows),
    .dropped_rows           (dropped_rows),
    .protocol_error         (protocol_error)
  );

  tw_sram_controller controller (
    .dp_clock                (dp_clock),
    .dp_reset                (dp_reset),
    .sram_clock              (sram_clock),
    .sram_reset              (sram_reset),
    .capture_clock           (capture_clock),
    .row_request_valid       (row_request_valid),
    .row_request_ready       (row_request_ready),
    .row_request_address     (row_request_address),
    .row_request_data        (row_request_data),
    .row_retired             (row_retired),
    .column_request_valid    (column_request_valid),
    .column_request_ready    (column_request_ready),
    .column_request_address  (column_request_address),
    .column_request_tag      (column_request_tag),
    .column_response_valid   (column_response_valid),
    .column_response_data    (column_response_data),
    .column_response_tag     (column_response_tag),
    .mosaic_request_valid    (mosaic_request_valid),
    .mosaic_request_ready    (mosaic_request_ready),
    .mosaic_request_write    (mosaic_request_write),
    .mosaic_request_address  (mosaic_request_address),
    .mosaic_request_data     (mosaic_request_data),
    .mosaic_request_tag      (mosaic_request_tag),
    .mosaic_response_valid   (mosaic_response_valid),
    .mosaic_response_data    (mosaic_response_data),
    .mosaic_response_tag     (mosaic_response_tag),
    .sram_ready              (sram_ready),
    .count_row_writes        (count_row_writes),
    .count_column_reads      (count_column_reads),
    .count_mosaic            (count_mosaic),
    .count_turnarounds       (count_turnarounds),
    .count_idle              (count_idle),
    .count_dropped_responses (count_dropped_responses),
    .sram_clock_out          (sram_clock_pin),
    .sram_address            (sram_address_pin),
    .sram_dq                 (dq_fpga),
    .sram_ce_n               (sram_ce_n_pin),
    .sram_we_n               (sram_we_n_pin),
    .sram_adv_ld_n           (sram_adv_ld_n_pin),
    .sram_oe_n               (sram_oe_n_pin)
  );

  // ==========================================================================
  // Board
  // ==========================================================================

  // Every pin is delayed as a transport delay, so the forwarded clock keeps
  // its shape. The clock arrives 0.5 ns ahead of address and data, which is
  // the hold time that the board is assumed to give. The FPGA drive is taken
  // from its pin registers.
  logic        clock_at_sram;
  logic [20:0] address_at_sram;
  logic        ce_n_at_sram, we_n_at_sram, adv_ld_n_at_sram, oe_n_at_sram;
  logic [35:0] fpga_drive, fpga_drive_at_sram;
  logic        fpga_enable, fpga_enable_at_sram;
  logic [35:0] sram_drive_at_fpga;
  wire  [35:0] dq_sram;

  always @(sram_clock_pin)   clock_at_sram    <= #(BOARD_CLOCK) sram_clock_pin;
  always @(sram_address_pin) address_at_sram  <= #(BOARD_OUT) sram_address_pin;
  always @(sram_ce_n_pin)    ce_n_at_sram     <= #(BOARD_OUT) sram_ce_n_pin;
  always @(sram_we_n_pin)    we_n_at_sram     <= #(BOARD_OUT) sram_we_n_pin;
  always @(sram_adv_ld_n_pin) adv_ld_n_at_sram <= #(BOARD_OUT) sram_adv_ld_n_pin;
  always @(sram_oe_n_pin)    oe_n_at_sram     <= #(BOARD_OUT) sram_oe_n_pin;

  // pins set by the reset at time zero, before the blocks above first wait
  initial begin
    #1;
    ce_n_at_sram     = sram_ce_n_pin;
    we_n_at_sram     = sram_we_n_pin;
    adv_ld_n_at_sram = sram_adv_ld_n_pin;
    oe_n_at_sram     = sram_oe_n_pin;
  end

  always_comb begin
    fpga_enable = 1'b0;
    for (int i = 0; i < 36; i++) begin
      fpga_drive[i] = controller.dq_tristate_pin[i] === 1'b0 ? controller.dq_out_pin[i] : 1'bz;
      if (controller.dq_tristate_pin[i] === 1'b0) fpga_enable = 1'b1;
    end
  end

  initial fpga_enable_at_sram = 1'b0;

  always @(fpga_drive)  fpga_drive_at_sram  <= #(BOARD_OUT) fpga_drive;
  always @(fpga_enable) fpga_enable_at_sram <= #(BOARD_OUT) fpga_enable;
  always @(sram.drive or sram.drive_value or oe_n_at_sram)
    sram_drive_at_fpga <= #(BOARD_IN) ((sram.drive && oe_n_at_sram === 1'b0) ? sram.drive_value
                                                                            : {36{1'bz}});

  assign dq_sram = fpga_drive_at_sram;
  assign dq_fpga = sram_drive_at_fpga;

  tw_nobl_sram_model sram (
    .clock       (clock_at_sram),
    .address     (address_at_sram),
    .ce_n        (ce_n_at_sram),
    .we_n        (we_n_at_sram),
    .adv_ld_n    (adv_ld_n_at_sram),
    .oe_n        (oe_n_at_sram),
    .dq          (dq_sram),
    .fpga_enable (fpga_enable_at_sram)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int         burst_serial   [16];
  int         burst_echoes   [16];
  bit [255:0] burst_mask     [16];
  bit         burst_expected [16];
  bit         burst_complete [16];
  int     read_order [$];
  int     errors = 0;
  int     opened = 0;
  int     dropped = 0;
  int     completed = 0;
  int     samples = 0;
  int     flushes = 0;
  int     mosaic_checked = 0;
  int     open_wait = 0;
  int     bin_wait = 0;
  int     retire_wait = 0;
  int     late_echoes = 0;
  int     worst_lateness = 0;
  int     peak_rows = 0;

  // Cycles in which a closed burst waits only for its last row write to
  // retire, which shows that a run reaches the window of ring rule 2
  always @(posedge dp_clock)
    if (corner_turn.scan_ready && corner_turn.scan_written && corner_turn.scan_margin[15]
        && !corner_turn.flushing)
      retire_wait++;

  always @(posedge dp_clock)
    if (!dp_reset && ROWS - int'(free_rows) > peak_rows) peak_rows = ROWS - int'(free_rows);

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("tw_sram_tb: ERROR %0t %s", $time, message);
  endtask

  function automatic logic [35:0] word_of(int serial, int echo, int column);
    logic [6:0] mix;
    mix = 7'(serial * 13 + echo * 7 + column * 3);
    return {8'(serial), 9'(echo), 12'(column), mix};
  endfunction

  // drop a burst from the bursts that must be read
  task automatic forget(input int tag);
    foreach (read_order[i])
      if (read_order[i] == tag) begin
        read_order.delete(i);
        break;
      end
  endtask

  // ==========================================================================
  // Burst source
  // ==========================================================================

  logic flush_seen = 1'b0;

  // With paced set, echo e of a burst arrives at a fixed time, and bursts
  // follow each other with no gap. The echo FIFO in front of the compressor
  // holds one echo, so a row that is not taken in full before the next echo
  // arrives stands for an overflow.
  longint schedule_next = -1;

  always @(posedge dp_clock) if (ring_flush) flush_seen <= 1'b1;

  task automatic send_close(input int tag, input bit drop, input int echoes);
    close_valid  <= 1'b1;
    close_tag    <= 4'(tag);
    close_drop   <= drop;
    close_echoes <= 9'(echoes);
    @(posedge dp_clock);
    close_valid  <= 1'b0;
  endtask

  task automatic send_row(input int tag, input int serial, input int echo,
                          input bit drop_midway, inout bit dropped_here, inout int committed);
    for (int column = 0; column < ROW_WORDS; column++) begin
      bin_valid      <= 1'b1;
      bin_data       <= word_of(serial, echo, column);
      bin_index      <= 12'(column);
      bin_echo_index <= 9'(echo);
      bin_burst_tag  <= 4'(tag);
      bin_last       <= column == ROW_WORDS - 1;
      @(posedge dp_clock);
      while (!bin_ready) begin
        bin_wait++;
        @(posedge dp_clock);
      end
      // The link is lost while this row is in the compressor, so the drop
      // reaches the corner turn before the rest of the row.
      if (drop_midway && column == ROW_WORDS / 2) begin
        bin_valid <= 1'b0;
        send_close(tag, 1'b1, committed + 1);
        dropped_here = 1;
      end
    end
    bin_valid <= 1'b0;
    committed++;
  endtask

  task automatic run_burst(input int serial, input int echoes);
    bit [255:0] replaced = '0;
    int         first = -1;
    int         tag;
    int         committed = 0;
    int         drop_at = -1;
    bit         dropped_here = 0;
    int         start_time;
    longint     burst_start;
    longint     arrival;

    for (int e = 0; e < echoes; e++)
      if ($urandom_range(99) < replace_percent) replaced[e] = 1;
    if (first_replaced) replaced[0] = 1;
    if (last_replaced)  replaced[echoes-1] = 1;
    for (int e = echoes - 1; e >= 0; e--) if (!replaced[e]) first = e;
    if (first < 0) return;
    if ($urandom_range(99) < drop_percent) drop_at = $urandom_range(echoes - 1);

    // wait for the next burst start after a flush
    while (ring_flush) @(posedge dp_clock);
    flush_seen = 1'b0;

    if (paced) begin
      if (schedule_next < 0) schedule_next = $time;
      burst_start   = schedule_next;
      schedule_next = schedule_next + longint'(echoes) * echo_period * DP_PERIOD;
      while ($time < burst_start + longint'(first) * echo_period * DP_PERIOD) @(posedge dp_clock);
    end

    open_valid                        <= 1'b1;
    open_descriptor                   <= '0;
    open_descriptor.echoes            <= 9'(echoes);
    open_descriptor.burst_number      <= 12'(serial);
    open_descriptor.first_echo_number <= 32'(serial * 1000 + first);
    @(posedge dp_clock);
    while (!open_ready) begin
      // the first burst waits for the mask sweep after the reset
      if (opened > 0) open_wait++;
      @(posedge dp_clock);
    end
    tag = open_tag;
    open_valid <= 1'b0;
    opened++;
    burst_serial[tag]   = serial;
    burst_echoes[tag]   = echoes;
    burst_mask[tag]     = '0;
    burst_expected[tag] = 1;
    burst_complete[tag] = 0;
    read_order.push_back(tag);

    for (int e = first; e < echoes; e++) begin
      start_time = $time;
      if (flush_seen || dropped_here) break;
      if (e == drop_at && !drop_in_row) begin
        send_close(tag, 1'b1, committed);
        dropped_here = 1;
        break;
      end
      arrival = burst_start + longint'(e) * echo_period * DP_PERIOD;
      if (paced) while ($time < arrival) @(posedge dp_clock);
      if (!replaced[e]) begin
        send_row(tag, serial, e, e == drop_at && drop_in_row, dropped_here, committed);
        burst_mask[tag][e] = 1;
      end
      if (paced) begin
        if ($time - arrival > longint'(echo_period) * DP_PERIOD) late_echoes++;
        if (($time - arrival) / DP_PERIOD > worst_lateness)
          worst_lateness = int'(($time - arrival) / DP_PERIOD);
      end else begin
        while ($time - start_time < echo_period * DP_PERIOD) @(posedge dp_clock);
      end
    end

    if (flush_seen && !dropped_here) begin
      send_close(tag, 1'b1, committed);
      dropped_here = 1;
    end
    if (dropped_here) begin
      burst_expected[tag] = 0;
      forget(tag);
      dropped++;
    end else begin
      send_close(tag, 1'b0, committed);
    end
  endtask

  // ==========================================================================
  // Column sink
  // ==========================================================================

  int          current_tag = -1;
  int          expect_column;
  int          expect_echo;
  int          tag;
  logic [35:0] expected;

  // With column_pace set (0.1 M/s), the sink takes columns at that rate,
  // banking at most four samples, in place of random stalls.
  int pace_credit = 0;

  always @(posedge dp_clock) begin
    if (column_pace > 0) begin
      if (column_valid && column_ready) pace_credit -= 900;
      pace_credit  = pace_credit + column_pace > 4 * 900 ? 4 * 900 : pace_credit + column_pace;
      column_ready <= pace_credit >= 900;
    end else begin
      column_ready <= $urandom_range(99) >= stall_percent;
    end
  end

  always @(posedge dp_clock) begin
    // the flush drops the sample in the output register with its burst
    if (ring_flush) current_tag = -1;
    if (ring_flush) begin
      for (int t = 0; t < 16; t++) if (burst_expected[t] && !burst_complete[t]) begin
        burst_expected[t] = 0;
        forget(t);
      end
    end

    if (column_valid && column_ready && !dp_reset) begin
      tag = column_burst_tag;
      samples++;

      begin
        if (current_tag < 0) begin
          if (read_order.size() == 0 || read_order[0] != tag)
            fail($sformatf("burst with tag %0d read out of order", tag));
          else
            void'(read_order.pop_front());
          current_tag   = tag;
          expect_column = 0;
          expect_echo   = 0;
          if (descriptor.burst_number != 12'(burst_serial[tag]))
            fail($sformatf("descriptor of tag %0d holds burst %0d", tag, descriptor.burst_number));
        end
        if (tag != current_tag || column_index != 12'(expect_column)
            || column_echo_index != 9'(expect_echo))
          fail($sformatf("sample tag %0d column %0d echo %0d, expected tag %0d column %0d echo %0d",
                         tag, column_index, column_echo_index, current_tag, expect_column,
                         expect_echo));
        if (column_first != (expect_echo == 0) || column_last != (expect_echo == burst_echoes[tag] - 1))
          fail("column first or last flag wrong");
        expected = burst_mask[tag][expect_echo] ? word_of(burst_serial[tag], expect_echo, expect_column) : '0;
        if (column_data !== expected)
          fail($sformatf("burst %0d column %0d echo %0d read %h, expected %h", burst_serial[tag],
                         expect_column, expect_echo, column_data, expected));
        expect_echo++;
        if (expect_echo == burst_echoes[tag]) begin
          expect_echo = 0;
          expect_column++;
          if (expect_column == ROW_WORDS) begin
            burst_complete[tag] = 1;
            completed++;
            current_tag = -1;
          end
        end
      end
    end
  end

  assign descriptor_tag = column_burst_tag;

  // ==========================================================================
  // Mosaic traffic
  // ==========================================================================

  // a word is known when it was written in the current SRAM epoch
  logic [35:0] shadow       [MOSAIC_WORDS];
  int          shadow_epoch [MOSAIC_WORDS];
  int          epoch = 1;
  int          mosaic_expect [$];
  int          mosaic_written [$];
  int          mosaic_next = 0;
  int          mosaic_reads = 0;
  bit          mosaic_enable = 1;
  bit          probe_active = 0;
  int          mosaic_address;

  always @(posedge dp_clock) if (!probe_active) begin
    if (!sram_ready) begin
      // outstanding reads and unfinished writes are lost with the SRAM reset
      mosaic_expect.delete();
      mosaic_written.delete();
      epoch = flushes + 2;
    end

    if (mosaic_request_valid && mosaic_request_ready) begin
      if (mosaic_request_write) begin
        shadow[int'(mosaic_request_address) - MOSAIC_LOW]       = mosaic_request_data;
        shadow_epoch[int'(mosaic_request_address) - MOSAIC_LOW] = epoch;
        mosaic_written.push_back(int'(mosaic_request_address));
      end else begin
        mosaic_expect.push_back(int'(mosaic_request_address));
      end
    end

    if (mosaic_response_valid) begin
      if (mosaic_expect.size() == 0) begin
        if (sram_ready) fail("mosaic response with no read outstanding");
      end else begin
        mosaic_address = mosaic_expect.pop_front();
        if (mosaic_response_tag != 8'(mosaic_address))
          fail("mosaic response tag out of order");
        if (shadow_epoch[mosaic_address - MOSAIC_LOW] == epoch
            && mosaic_response_data !== shadow[mosaic_address - MOSAIC_LOW])
          fail($sformatf("mosaic read of %h returned %h, expected %h", mosaic_address,
                         mosaic_response_data, shadow[mosaic_address - MOSAIC_LOW]));
        mosaic_checked++;
      end
    end

    if (!(mosaic_request_valid && !mosaic_request_ready)) begin
      mosaic_request_valid <= 1'b0;
      if (mosaic_enable && $urandom_range(999) < mosaic_percent * 10 && mosaic_expect.size() < 24) begin
        // reads go only to words written long enough ago to be in the SRAM
        if (mosaic_written.size() > 64 && $urandom_range(1) == 1) begin
          mosaic_address = mosaic_written.pop_front();
          mosaic_request_valid   <= 1'b1;
          mosaic_request_write   <= 1'b0;
          mosaic_request_address <= 21'(mosaic_address);
          mosaic_request_tag     <= 8'(mosaic_address);
          mosaic_reads++;
        end else begin
          mosaic_request_valid   <= 1'b1;
          mosaic_request_write   <= 1'b1;
          mosaic_request_address <= 21'(MOSAIC_LOW + (mosaic_next % MOSAIC_WORDS));
          mosaic_request_data    <= {$urandom, 4'(mosaic_next)};
          mosaic_request_tag     <= 8'(MOSAIC_LOW + (mosaic_next % MOSAIC_WORDS));
          mosaic_next += 7;
        end
      end
    end
  end

  // ==========================================================================
  // SRAM resets
  // ==========================================================================

  // With reset_probe set, a mosaic write is held at the port from the reset
  // onward, so it is taken in the first cycle that the port is open again,
  // and is read back once the write has had time to land.
  int          probe_checked = 0;
  int          probe_ready_cycle;
  int          probe_taken_cycle;
  int          dp_cycle = 0;
  logic [35:0] probe_data;
  logic [20:0] probe_address;

  always @(posedge dp_clock) dp_cycle++;

  task automatic probe_after_reset();
    probe_active  = 1;
    probe_address = 21'(MOSAIC_LOW + 5 + 16 * flushes);
    probe_data    = {$urandom, 4'(flushes)};
    @(posedge dp_clock);
    mosaic_request_valid   <= 1'b1;
    mosaic_request_write   <= 1'b1;
    mosaic_request_address <= probe_address;
    mosaic_request_data    <= probe_data;
    mosaic_request_tag     <= 8'hA5;
    probe_ready_cycle = -1;
    do begin
      @(posedge dp_clock);
      if (probe_ready_cycle < 0 && mosaic_request_ready) probe_ready_cycle = dp_cycle;
    end while (!mosaic_request_ready);
    probe_taken_cycle = dp_cycle;
    mosaic_request_valid <= 1'b0;
    if (probe_taken_cycle != probe_ready_cycle) fail("probe write not taken when the port opened");
    repeat (200) @(posedge dp_clock);
    mosaic_request_valid   <= 1'b1;
    mosaic_request_write   <= 1'b0;
    mosaic_request_tag     <= 8'h5A;
    do @(posedge dp_clock); while (!mosaic_request_ready);
    mosaic_request_valid <= 1'b0;
    while (!mosaic_response_valid) @(posedge dp_clock);
    if (mosaic_response_data !== probe_data || mosaic_response_tag != 8'h5A)
      fail($sformatf("probe read returned %h, expected %h", mosaic_response_data, probe_data));
    else
      probe_checked++;
    epoch = flushes + 2;
    mosaic_expect.delete();
    mosaic_written.delete();
    @(posedge dp_clock);
    probe_active = 0;
  endtask

  task automatic sram_reset_pulse();
    sram_reset = 1'b1;
    flushes++;
    if (reset_probe) begin
      // wait for the generator to settle before the probe takes the port
      probe_active = 1;
      @(posedge dp_clock);
      mosaic_request_valid <= 1'b0;
    end
    repeat (3 + $urandom_range(5)) @(posedge sram_clock);
    if (reset_probe) fork probe_after_reset(); join_none
    #1 sram_reset = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int     resets_done = 0;
  longint start;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("min_echoes=%d", min_echoes));
    void'($value$plusargs("max_echoes=%d", max_echoes));
    void'($value$plusargs("replace=%d", replace_percent));
    void'($value$plusargs("drop=%d", drop_percent));
    void'($value$plusargs("sram_resets=%d", sram_resets));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("mosaic=%d", mosaic_percent));
    void'($value$plusargs("echo_period=%d", echo_period));
    void'($value$plusargs("first_replaced=%d", first_replaced));
    void'($value$plusargs("last_replaced=%d", last_replaced));
    void'($value$plusargs("drop_in_row=%d", drop_in_row));
    void'($value$plusargs("reset_probe=%d", reset_probe));
    void'($value$plusargs("sram_period=%d", sram_period));
    void'($value$plusargs("paced=%d", paced));
    void'($value$plusargs("alternate=%d", alternate));
    void'($value$plusargs("column_pace=%d", column_pace));
    if (paced && echo_period == 0) begin
      $display("tw_sram_tb: FAIL paced needs echo_period");
      $finish;
    end
    void'($urandom(seed));

    open_valid = 0;
    close_valid = 0;
    bin_valid = 0;
    mosaic_request_valid = 0;
    column_ready = 0;

    #(20 * DP_PERIOD);
    @(posedge sram_clock) #1 sram_reset = 1'b0;
    @(posedge dp_clock) dp_reset <= 1'b0;

    fork
      begin
        for (int b = 0; b < bursts; b++)
          run_burst(b + 1, !alternate ? $urandom_range(max_echoes, min_echoes)
                                      : b % 2 == 0 ? max_echoes : min_echoes);
      end
      begin
        // SRAM resets land at random points of the run
        while (resets_done < sram_resets) begin
          repeat ($urandom_range(4000, 1500)) @(posedge dp_clock);
          sram_reset_pulse();
          resets_done++;
        end
      end
    join

    // drain: every burst read, every row free, no request left
    start = $time;
    while ((read_order.size() != 0 || free_rows != 10'(ROWS) || current_tag >= 0 || probe_active)
           && $time - start < 64'd400 * ROWS * ROW_WORDS * DP_PERIOD)
      @(posedge dp_clock);
    mosaic_enable = 0;
    repeat (200) @(posedge dp_clock);

    if (read_order.size() != 0) fail($sformatf("%0d bursts never read", read_order.size()));
    if (free_rows != 10'(ROWS)) fail($sformatf("%0d rows leaked", ROWS - free_rows));
    if (protocol_error) fail("corner turn flagged a protocol error");
    if (sram.errors != 0) fail($sformatf("SRAM model found %0d bus errors", sram.errors));
    if (mosaic_expect.size() != 0) fail("mosaic reads never answered");
    if (reset_probe && probe_checked != flushes)
      fail($sformatf("%0d of %0d probes after a reset checked", probe_checked, flushes));

    $display("tw_sram_tb: waits open %0d bin %0d retire %0d", open_wait, bin_wait, retire_wait);
    $display("tw_sram_tb: schedule late %0d worst_lateness %0d peak_rows %0d", late_echoes,
             worst_lateness, peak_rows);
    $display("tw_sram_tb: counters writes %0d reads %0d mosaic %0d turnarounds %0d idle %0d dropped_responses %0d",
             count_row_writes, count_column_reads, count_mosaic, count_turnarounds, count_idle,
             count_dropped_responses);
    if (errors == 0)
      $display("tw_sram_tb: PASS bursts %0d opened %0d read %0d dropped %0d flushes %0d samples %0d mosaic_checked %0d time_ns %0d",
               bursts, opened, completed, dropped, flushes, samples, mosaic_checked + probe_checked,
               $time / 1000);
    else
      $display("tw_sram_tb: FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000_000);
    $display("tw_sram_tb: FAIL timeout");
    $finish;
  end

endmodule
