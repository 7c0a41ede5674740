// ============================================================================
// tw_top_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ps / 1ps

// Probes into the RTL hierarchy, which neither the stand-in nor the
// flattened netlist has
`ifndef TW_STAND_IN
`ifndef TW_NETLIST
`define TW_TOP_PROBES
`endif
`endif

// Delays are clock periods and run times taken from the options, never zero.
/* verilator lint_off ZERODLY */

module tw_top_tb #(
  parameter int FRAME_LIMIT = 1024
);

  localparam int FRAME_STRIDE = 'h2000;
  localparam int FRAME_WORDS  = 7176;
  localparam int WORD_LIMIT   = FRAME_LIMIT * FRAME_STRIDE;

  // ---------------------------------------------------------------- register addresses
  localparam logic [31:0] IDENT        = 32'h000000;
  localparam logic [31:0] CHAIN_ENABLE = 32'h000001;
  localparam logic [31:0] SOFT_RESET   = 32'h000002;
  localparam logic [31:0] STATUS       = 32'h000003;
  localparam logic [31:0] ERROR        = 32'h000004;
  localparam logic [31:0] ENVELOPE     = 32'h000006;
  localparam logic [31:0] COUNTERS     = 32'h000020;
  localparam logic [31:0] REPLICA_A    = 32'h001000;

  // ============================================================================
  // Options
  // ============================================================================

  string case_folder, lines_a, lines_b, reset_name, echo_log_path, line_log_path, refused_path;
  string flash_mode;
  int    frames [2];
  int    loss_frame [2];
  int    outage_us [2];
  int    gap_words, timeout_ms, settle_ms, due_lines, reset_frame, stall_every_us, stall_us;
  int    cut_frame, cut_sample;
  int    crc_fails [2];
  int    nearest_codes;
  real   reference_ppm;
  bit    full_rate, compare;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/chain/short";
    if (!$value$plusargs("lines_a=%s", lines_a)) lines_a = {case_folder, "/lines_a.txt"};
    if (!$value$plusargs("lines_b=%s", lines_b)) lines_b = {case_folder, "/lines_b.txt"};
    if (!$value$plusargs("frames_a=%d", frames[0])) frames[0] = 0;
    if (!$value$plusargs("frames_b=%d", frames[1])) frames[1] = 0;
    if (!$value$plusargs("loss_a=%d", loss_frame[0])) loss_frame[0] = -1;
    if (!$value$plusargs("loss_b=%d", loss_frame[1])) loss_frame[1] = -1;
    if (!$value$plusargs("outage_us_a=%d", outage_us[0])) outage_us[0] = 5;
    if (!$value$plusargs("outage_us_b=%d", outage_us[1])) outage_us[1] = 5;
    if (!$value$plusargs("crc_fails_a=%d", crc_fails[0])) crc_fails[0] = -1;
    if (!$value$plusargs("crc_fails_b=%d", crc_fails[1])) crc_fails[1] = -1;
    if (!$value$plusargs("gap=%d", gap_words)) gap_words = 3538;
    if (!$value$plusargs("timeout_ms=%d", timeout_ms)) timeout_ms = 100;
    if (!$value$plusargs("settle_ms=%d", settle_ms)) settle_ms = 60;
    if (!$value$plusargs("due_lines=%d", due_lines)) due_lines = 0;
    if (!$value$plusargs("reset=%s", reset_name)) reset_name = "none";
    if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = 100;
    if (!$value$plusargs("cut_frame=%d", cut_frame)) cut_frame = -1;
    if (!$value$plusargs("cut_sample=%d", cut_sample)) cut_sample = 0;
    if (!$value$plusargs("stall_every_us=%d", stall_every_us)) stall_every_us = 3000;
    if (!$value$plusargs("stall_us=%d", stall_us)) stall_us = 400;
    if (!$value$plusargs("reference_ppm=%f", reference_ppm)) reference_ppm = 60.0;
    if (!$value$plusargs("nearest_codes=%d", nearest_codes)) nearest_codes = 0;
    if (!$value$plusargs("echo_log=%s", echo_log_path)) echo_log_path = "";
    if (!$value$plusargs("line_log=%s", line_log_path)) line_log_path = "";
    if (!$value$plusargs("refused=%s", refused_path)) refused_path = "";
    if (!$value$plusargs("flash=%s", flash_mode)) flash_mode = "none";
    full_rate = $test$plusargs("full_rate");
    compare   = !full_rate || $test$plusargs("compare");
    host.keep_going = $test$plusargs("keep_going");
  end

  // ============================================================================
  // Board
  // ============================================================================

  logic        reference_clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        reconfigure_n;

  // Board outputs without a model in this bench
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  led;
  logic        phy_mdc;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        flash_cs_n, flash_mosi, flash_miso, flash_sck;

  logic        link_a_forwarded_clock, link_b_forwarded_clock;
  logic [3:0]  link_a_lane, link_b_lane;

  logic        sram_a_clock, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n;
  logic        sram_b_clock, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n;
  logic [20:0] sram_a_address, sram_b_address;
  wire  [35:0] sram_a_dq, sram_b_dq;

  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_txd, rgmii_rxd;
  logic        phy_reset_n;
  wire         phy_mdio;

  // Reference oscillator off nominal, so every PLL output drifts against the
  // link transmitters and the PHY
  real reference_half;

  initial begin
    #700;
    forever begin
      reference_half = 20000.0 / (1.0 + reference_ppm * 1.0e-6);
      #(reference_half) reference_clock = ~reference_clock;
    end
  end

`ifdef TW_STAND_IN
  tw_top_stand_in dut (
`else
  tw_top dut (
`endif
    .reference_clock        (reference_clock),
    .reset_n                (reset_n),
    .reconfigure_n          (reconfigure_n),
    .led                    (led),
    .link_a_forwarded_clock (link_a_forwarded_clock),
    .link_a_lane            (link_a_lane),
    .link_b_forwarded_clock (link_b_forwarded_clock),
    .link_b_lane            (link_b_lane),
    .sram_a_clock           (sram_a_clock),
    .sram_a_address         (sram_a_address),
    .sram_a_dq              (sram_a_dq),
    .sram_a_ce_n            (sram_a_ce_n),
    .sram_a_we_n            (sram_a_we_n),
    .sram_a_adv_ld_n        (sram_a_adv_ld_n),
    .sram_a_oe_n            (sram_a_oe_n),
    .sram_b_clock           (sram_b_clock),
    .sram_b_address         (sram_b_address),
    .sram_b_dq              (sram_b_dq),
    .sram_b_ce_n            (sram_b_ce_n),
    .sram_b_we_n            (sram_b_we_n),
    .sram_b_adv_ld_n        (sram_b_adv_ld_n),
    .sram_b_oe_n            (sram_b_oe_n),
    .rgmii_txc              (rgmii_txc),
    .rgmii_tx_ctl           (rgmii_tx_ctl),
    .rgmii_txd              (rgmii_txd),
    .rgmii_rxc              (rgmii_rxc),
    .rgmii_rx_ctl           (rgmii_rx_ctl),
    .rgmii_rxd              (rgmii_rxd),
    .phy_mdc                (phy_mdc),
    .phy_mdio               (phy_mdio),
    .phy_reset_n            (phy_reset_n),
    .flash_cs_n             (flash_cs_n),
    .flash_mosi             (flash_mosi),
    .flash_miso             (flash_miso)
  );

  // ---------------------------------------------------------------- configuration flash
  // MCLK has no port, so the flash takes it from the USRMCLK model
`ifdef TW_STAND_IN
  assign flash_sck = 1'b0;
`else
  assign flash_sck = dut.u_flash_clock.MCLK;
`endif

  tw_spi_nor_model flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // ---------------------------------------------------------------- link transmitters
  tw_top_link_tx link_a (
    .forwarded_clock (link_a_forwarded_clock),
    .lane_pads       (link_a_lane)
  );

  tw_top_link_tx link_b (
    .forwarded_clock (link_b_forwarded_clock),
    .lane_pads       (link_b_lane)
  );

  initial begin
    link_a.ppm = -180.0;
    link_b.ppm = 220.0;
    link_b.skew_ps[0] = 640.0;
    link_b.skew_ps[1] = 110.0;
    link_b.skew_ps[2] = 1180.0;
    link_b.skew_ps[3] = 300.0;
  end

  // ---------------------------------------------------------------- SRAMs and board traces
  // The FPGA side of DQ is taken from the I/O cells, because the delayed
  // write data cannot be told apart from the read data on one wire.
  logic        fpga_enable_a, fpga_enable_b;
  logic [35:0] fpga_value_a, fpga_value_b;

`ifdef TW_STAND_IN
  assign fpga_enable_a = 1'b0;
  assign fpga_enable_b = 1'b0;
  assign fpga_value_a  = '0;
  assign fpga_value_b  = '0;
`elsif TW_NETLIST
  // Flattened netlist names, escaped
  assign fpga_enable_a = !dut.\u_chain_a.sram.dq_tristate_pin [0];
  assign fpga_enable_b = !dut.\u_chain_b.sram.dq_tristate_pin [0];
  assign fpga_value_a  = dut.\u_chain_a.sram.dq_out_pin ;
  assign fpga_value_b  = dut.\u_chain_b.sram.dq_out_pin ;
`else
  assign fpga_enable_a = !dut.u_chain_a.sram.dq_tristate_pin[0];
  assign fpga_enable_b = !dut.u_chain_b.sram.dq_tristate_pin[0];
  assign fpga_value_a  = dut.u_chain_a.sram.dq_out_pin;
  assign fpga_value_b  = dut.u_chain_b.sram.dq_out_pin;
`endif

  tw_top_board board_a (
    .clock_pin    (sram_a_clock),
    .address_pin  (sram_a_address),
    .ce_n_pin     (sram_a_ce_n),
    .we_n_pin     (sram_a_we_n),
    .adv_ld_n_pin (sram_a_adv_ld_n),
    .oe_n_pin     (sram_a_oe_n),
    .dq_pin       (sram_a_dq),
    .fpga_enable  (fpga_enable_a),
    .fpga_value   (fpga_value_a)
  );

  tw_top_board board_b (
    .clock_pin    (sram_b_clock),
    .address_pin  (sram_b_address),
    .ce_n_pin     (sram_b_ce_n),
    .we_n_pin     (sram_b_we_n),
    .adv_ld_n_pin (sram_b_adv_ld_n),
    .oe_n_pin     (sram_b_oe_n),
    .dq_pin       (sram_b_dq),
    .fpga_enable  (fpga_enable_b),
    .fpga_value   (fpga_value_b)
  );

  // ---------------------------------------------------------------- PHY and host
  tw_top_host host (
    .phy_reset_n  (phy_reset_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // ============================================================================
  // Checks and reporting
  // ============================================================================

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ns  FAIL  %s", $time / 1000, message);
  endfunction

  function automatic void note(input string message);
    $display("%0t ns  NOTE  %s", $time / 1000, message);
  endfunction

  always @(negedge reconfigure_n)
    if (reset_n) fail("reconfigure_n asserted, the device would load another image");

  // ---------------------------------------------------------------- SRAM pin activity
  longint sram_cycles   [2];
  longint sram_accesses [2];
  bit     traffic       = 1'b0;
  real    traffic_start = 0.0;
  real    traffic_end   = 0.0;

  initial begin
    sram_cycles   = '{0, 0};
    sram_accesses = '{0, 0};
    forever begin
      @(posedge sram_a_clock or posedge sram_b_clock);
      if (traffic && sram_a_clock) begin
        sram_cycles[0]   += 1;
        sram_accesses[0] += longint'(sram_a_ce_n === 1'b0);
      end
      if (traffic && sram_b_clock) begin
        sram_cycles[1]   += 1;
        sram_accesses[1] += longint'(sram_b_ce_n === 1'b0);
      end
    end
  end

  // ============================================================================
  // Register access
  // ============================================================================

  logic [31:0] written [logic [31:0]];

  task automatic expect_done(input string what, input int status);
    checks++;
    if (status == 255) fail($sformatf("%s: no acknowledgement", what));
    else if (status != 0) fail($sformatf("%s: status %0d", what, status));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    int status;
    host.read_word(address, status, value);
    expect_done($sformatf("read of %06h", address), status);
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    int status;
    host.write_word(address, value, status);
    expect_done($sformatf("write of %06h", address), status);
  endtask

  // The compressor refuses replica words while an echo is still in it, so
  // after a control reset the host sends a refused replica block again.
  task automatic write_block_retried(input logic [31:0] start, input logic [31:0] words [$]);
    int status;
    host.write_block(start, words, status);
    for (int attempt = 0; attempt < 20 && status == 1
                          && (start[23:12] == 12'h001 || start[23:12] == 12'h002); attempt++) begin
      #100000000;
      note($sformatf("replica block at %06h refused, sent again", start));
      host.write_block(start, words, status);
    end
    expect_done($sformatf("write block at %06h", start), status);
  endtask

  // Consecutive addresses of the case file go out as one write block.
  task automatic configure(input string path);
    int          handle, count;
    logic [31:0] address, data, start;
    logic [31:0] words [$];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fscanf(handle, "%h %h\n", address, data) == 2) begin
      if (words.size() != 0 && (address != start + words.size() || words.size() == 364)) begin
        write_block_retried(start, words);
        words = {};
      end
      if (words.size() == 0) start = address;
      words.push_back(data);
      written[address] = data;
      count++;
    end
    if (words.size() != 0) write_block_retried(start, words);
    $fclose(handle);
    note($sformatf("%0d register writes from %s", count, path));
  endtask

  // Rows carry the expected status in a third column. The refused commit
  // must leave the accepted grid active, with its reasons in ENVELOPE.
  task automatic configure_refused(input string path);
    int          handle, status, expected;
    logic [31:0] address, data, value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(handle, "%h %h %d\n", address, data, expected) == 3) begin
      host.write_word(address, data, status);
      checks++;
      if (status != expected)
        fail($sformatf("write of %08h to %06h: status %0d, expected %0d", data, address, status,
                       expected));
    end
    $fclose(handle);
    read_register(ERROR, value);
    $display("refused grid: ERROR %08h", value);
    checks++;
    if (!value[1]) fail("grid commit refused without ERROR bit 1");
    read_register(ENVELOPE, value);
    $display("refused grid: ENVELOPE %08h", value);
    checks++;
    if (value[7:0] == 0) fail("grid commit refused without a mosaic rate or line slot reason");
    write_register(ERROR, 32'h0000_00FF);
  endtask

  task automatic check_trained(input int link, input int frame);
    while (link == 0 ? link_a.frames_started <= frame : link_b.frames_started <= frame) #1000000;
    #(FRAME_WORDS * 4.0e6 / 600.0 + 1.0e6);
    wait_trained(32'(1) << link, 1000, $sformatf("link %s after frame %0d", link == 0 ? "A" : "B", frame));
  endtask

  task automatic wait_trained(input logic [31:0] mask, input int limit_us, input string what);
    logic [31:0] value;
    value = '0;
    for (int t = 0; t < limit_us / 20; t++) begin
      read_register(STATUS, value);
      if ((value & mask) == mask) return;
      #20000000;
    end
    fail($sformatf("%s: STATUS %08h after %0d us", what, value, limit_us));
  endtask

  // ============================================================================
  // Link stimulus
  // ============================================================================

  logic [15:0] words_a [WORD_LIMIT];
  logic [15:0] words_b [WORD_LIMIT];
  int          frames_pushed [2] = '{0, 0};
  bit          feeding [2] = '{1'b0, 1'b0};

  task automatic load_frames();
    for (int i = 0; i < WORD_LIMIT; i++) begin
      words_a[i] = '0;
      words_b[i] = '0;
    end
    if (frames[0] > FRAME_LIMIT || frames[1] > FRAME_LIMIT)
      $fatal(1, "more frames than FRAME_LIMIT %0d", FRAME_LIMIT);
    if (frames[0] != 0) $readmemh({case_folder, "/link_a.hex"}, words_a);
    if (frames[1] != 0) $readmemh({case_folder, "/link_b.hex"}, words_b);
  endtask

  function automatic int queued(input int link);
    return (link == 0) ? link_a.queue.size() : link_b.queue.size();
  endfunction

  function automatic void push(input int link, input logic [31:0] entry);
    if (link == 0) link_a.queue.push_back(entry);
    else           link_b.queue.push_back(entry);
  endfunction

  // The receiver finishes training only on the sync word of the frame that
  // follows its deskew wait, and keeps that frame, so STATUS cannot show a
  // trained link on idle words alone. Frames therefore resume after a fixed
  // idle time that covers the tap search, and STATUS is checked afterwards.
  localparam real TRAINING_IDLE_PS = 300.0e6;

  // The clock is stopped only between frames, long past the 711 ns watchdog.
  // A negative outage leaves the link down to the end of the run.
  task automatic lose_link(input int link);
    while (queued(link) != 0) #100000;
    #20000;
    note($sformatf("link %s stopped before frame %0d", link == 0 ? "A" : "B", frames_pushed[link]));
    if (outage_us[link] < 0 || outage_us[link] >= 1000) fork
      automatic int stopped_link = link;
      check_untrained(stopped_link);
    join_none
    if (outage_us[link] < 0) begin
      if (link == 0) link_a.stopped = 1'b1;
      else           link_b.stopped = 1'b1;
      return;
    end
    if (link == 0) link_a.stop_for(real'(outage_us[link]) * 1.0e6);
    else           link_b.stop_for(real'(outage_us[link]) * 1.0e6);
    note($sformatf("link %s started again", link == 0 ? "A" : "B"));
    #(TRAINING_IDLE_PS);
  endtask

  // The watchdog and the drain of the committed echoes take far less than
  // the 200 us allowed here.
  task automatic check_untrained(input int link);
    logic [31:0] value;
    #200000000;
    read_register(STATUS, value);
    checks++;
    if (value[link])
      fail($sformatf("STATUS %08h 200 us after link %s stopped, the link reads trained", value,
                     link == 0 ? "A" : "B"));
    else
      note($sformatf("STATUS %08h 200 us after link %s stopped", value, link == 0 ? "A" : "B"));
  endtask

  function automatic bit down_to_end(input int link);
    return loss_frame[link] >= 0 && outage_us[link] < 0;
  endfunction

  task automatic feed(input int link);
    logic [15:0] word;
    feeding[link] = 1'b1;
    for (int frame = 0; frame <= frames[link]; frame++) begin
      if (frame == loss_frame[link]) lose_link(link);
      if (frame == frames[link] || down_to_end(link) && frame >= loss_frame[link]) break;
      while (queued(link) > 4 * FRAME_WORDS) #200000;
      for (int i = 0; i < FRAME_WORDS; i++) begin
        word = (link == 0) ? words_a[frame * FRAME_STRIDE + i] : words_b[frame * FRAME_STRIDE + i];
        push(link, {(i == 0) ? 16'(frame + 1) : 16'd0, word});
      end
      for (int i = 0; i < gap_words; i++) push(link, 32'h0000_FF00);
      frames_pushed[link] = frame + 1;
      if (frame == 0 || frame == loss_frame[link] && !down_to_end(link)) fork
        automatic int checked = frame;
        check_trained(link, checked);
      join_none
    end
    while (queued(link) != 0) #1000000;
    feeding[link] = 1'b0;
  endtask

  // ---------------------------------------------------------------- echo arrival log
  int echo_log = 0;

  always @(link_a.frames_started)
    if (echo_log != 0) $fdisplay(echo_log, "frame 0 %0d %0.0f", link_a.last_frame, $realtime);

  always @(link_b.frames_started)
    if (echo_log != 0) $fdisplay(echo_log, "frame 1 %0d %0.0f", link_b.last_frame, $realtime);

  // ---------------------------------------------------------------- SRAM accesses by class
  // Requests taken at the ports of each SRAM controller, in dp. The running
  // counts go to the echo log every 500 us with the pin count and the
  // controller's count of cycles in which work waited and no access went out.
  longint row_writes    [2];
  longint column_reads  [2];
  longint mosaic_reads  [2];
  longint mosaic_writes [2];

`ifdef TW_TOP_PROBES
  initial begin
    row_writes    = '{0, 0};
    column_reads  = '{0, 0};
    mosaic_reads  = '{0, 0};
    mosaic_writes = '{0, 0};
    forever begin
      @(posedge dut.dp_clock);
      if (traffic) begin
        row_writes[0]    += longint'(dut.u_chain_a.sram.row_request_valid && dut.u_chain_a.sram.row_request_ready);
        column_reads[0]  += longint'(dut.u_chain_a.sram.column_request_valid && dut.u_chain_a.sram.column_request_ready);
        mosaic_reads[0]  += longint'(dut.u_chain_a.sram.mosaic_request_valid && dut.u_chain_a.sram.mosaic_request_ready
                                     && !dut.u_chain_a.sram.mosaic_request_write);
        mosaic_writes[0] += longint'(dut.u_chain_a.sram.mosaic_request_valid && dut.u_chain_a.sram.mosaic_request_ready
                                     && dut.u_chain_a.sram.mosaic_request_write);
        row_writes[1]    += longint'(dut.u_chain_b.sram.row_request_valid && dut.u_chain_b.sram.row_request_ready);
        column_reads[1]  += longint'(dut.u_chain_b.sram.column_request_valid && dut.u_chain_b.sram.column_request_ready);
        mosaic_reads[1]  += longint'(dut.u_chain_b.sram.mosaic_request_valid && dut.u_chain_b.sram.mosaic_request_ready
                                     && !dut.u_chain_b.sram.mosaic_request_write);
        mosaic_writes[1] += longint'(dut.u_chain_b.sram.mosaic_request_valid && dut.u_chain_b.sram.mosaic_request_ready
                                     && dut.u_chain_b.sram.mosaic_request_write);
      end
    end
  end
`endif

  function automatic void sram_snapshot();
    logic [31:0] idle [2];
`ifndef TW_TOP_PROBES
    idle = '{0, 0};
`else
    idle = '{dut.u_chain_a.sram.count_idle, dut.u_chain_b.sram.count_idle};
`endif
    if (echo_log != 0)
      for (int s = 0; s < 2; s++)
        $fdisplay(echo_log, "sram %0d %0.0f %0d %0d %0d %0d %0d %0d %0d", s, $realtime,
                  row_writes[s], column_reads[s], mosaic_reads[s], mosaic_writes[s],
                  sram_accesses[s], sram_cycles[s], idle[s]);
  endfunction

  initial begin
    #1;
    forever begin
      #500000000;
      if (traffic) sram_snapshot();
    end
  end

  // ============================================================================
  // Ethernet stalls
  // ============================================================================

  // Two read blocks are kept outstanding for stall_us. Their acknowledgements
  // go ahead of image packets, so line output is held back, and the replica
  // words read back are checked against the configuration.
  task automatic replica_reader(input real deadline);
    int          status;
    logic [31:0] data [$];
    logic [31:0] address;
    int          block;
    block = 0;
    while ($realtime < deadline) begin
      address = REPLICA_A + 32'(364 * (block % 11));
      host.read_block(address, 364, status, data);
      expect_done($sformatf("replica read at %06h", address), status);
      foreach (data[i])
        if (written.exists(address + i) && data[i] !== written[address + i]) begin
          fail($sformatf("replica word %06h reads %08h, written %08h", address + i, data[i],
                         written[address + i]));
          break;
        end
      block++;
    end
  endtask

  int stalls = 0;

  task automatic stall_loop();
    real deadline;
    forever begin
      #(real'(stall_every_us) * 1.0e6);
      if (!traffic) return;
      deadline = $realtime + real'(stall_us) * 1.0e6;
      stalls++;
      fork
        replica_reader(deadline);
        replica_reader(deadline);
      join
    end
  endtask

  // ============================================================================
  // Resets of one domain
  // ============================================================================

  task automatic soft_reset(input int bit_number, input bit polarization);
    host.relaxed_from[polarization] = $realtime;
    note($sformatf("SOFT_RESET bit %0d in mid-traffic", bit_number));
    write_register(SOFT_RESET, 32'(1) << bit_number);
  endtask

  // The Ethernet and control domains have no software reset, so their reset
  // nets in the top level are forced, and released just after a falling edge
  // of their own clock so that the next rising edge is the first free cycle.
  task automatic first_cycle_command(input string what);
    logic [31:0] none [$];
    bit          acknowledged;
    
    host.send_at_next_edge(host.command_frame(16'hF000, 8'h02, 1, IDENT, none));
    acknowledged = 1'b0;
    for (int t = 0; t < 4000 && !acknowledged; t++) begin
      foreach (host.acks[i])
        if (!acknowledged && host.ack_matches(host.acks[i], 16'hF000)) begin
          acknowledged = host.field(host.acks[i], 58, 4) == 32'h5457_0001;
          host.acks.delete(i);
        end
      if (!acknowledged) #100000;
    end
    checks++;
    if (!acknowledged) fail($sformatf("%s: command sent in the first cycle after reset not answered", what));
  endtask

  // The register bus of the control block is driven by the bench in the
  // first dp cycle after control_reset, because the Ethernet command engine
  // leaves its own reset two cycles later. The engine and the host stay
  // quiet until the access completes, so that no other request meets it.
  // A released net keeps its forced value until its driver changes, and the
  // engine's request flop does not change in reset, so the request is forced
  // low for one cycle before it is released.
  int matched_at_reset [2] = '{0, 0};

  task automatic first_cycle_access();
    int          waited, again;
    logic        in_reset, error;
    logic [31:0] value;
    force dut.register_request    = 1'b1;
    force dut.register_write      = 1'b0;
    force dut.register_address    = 24'(STATUS);
    force dut.register_write_data = '0;
    @(posedge dut.dp_clock);
    in_reset = |dut.control_reset;
    @(negedge dut.dp_clock);
    force dut.register_request = 1'b0;
    waited = 1;
    if (dut.register_done !== 1'b1) begin
      @(negedge dut.dp_clock);
      waited++;
    end
    release dut.register_request;
    release dut.register_write;
    release dut.register_address;
    release dut.register_write_data;
    while (dut.register_done !== 1'b1 && waited < 1000) begin
      @(negedge dut.dp_clock);
      waited++;
    end
    value = dut.register_read_data;
    error = dut.register_error;
    again = 0;
    if (dut.register_done === 1'b1)
      repeat (300) begin
        @(negedge dut.dp_clock);
        if (dut.register_done === 1'b1) again++;
      end
    checks++;
    if (in_reset !== 1'b0 || waited >= 1000 || again != 0)
      fail($sformatf("STATUS read in the first dp cycle after control_reset: reset %b, done after %0d cycles, %0d more times",
                     in_reset, waited, again));
    else if (error !== 1'b0)
      fail($sformatf("STATUS read in the first dp cycle after control_reset: error %b", error));
`ifndef TW_STAND_IN
    else if (value[9:8] != 2'b00 || value[3:2] != 2'b00)
      fail($sformatf("STATUS read in the first dp cycle after control_reset: %08h, a set is active or a chain runs",
                     value));
`endif
    else
      note($sformatf("STATUS read in the first dp cycle after control_reset: %08h, done after %0d cycles",
                     value, waited));
  endtask

  task automatic forced_reset(input string name);
    logic [31:0] value;
    logic [31:0] none [$];
    note($sformatf("%s forced in mid-traffic", name));
    case (name)
      "eth_rx": begin
        host.send_queue.push_back(host.command_frame(16'hE000, 8'h02, 1, IDENT, none));
        #3000000;
        force dut.eth_rx_reset = 1'b1;
        #3000000;
        @(negedge rgmii_rxc);
        release dut.eth_rx_reset;
        #1;
        first_cycle_command("eth_rx_reset");
      end
      "eth_tx": begin
        host.relaxed_from  = '{$realtime, $realtime};
        host.cut_allowed_until = $realtime + 40.0e6;
        force dut.eth_tx_reset = 1'b1;
        #3000000;
        @(negedge dut.eth_tx_clock);
        release dut.eth_tx_reset;
        host.relaxed_until = '{$realtime + 300.0e6, $realtime + 300.0e6};
        host.cut_allowed_until = $realtime + 40.0e6;
      end
      "control": begin
        host.relaxed_from  = '{$realtime, $realtime};
        host.cut_allowed_until = $realtime + 40.0e6;
        matched_at_reset   = host.lines_matched;
        host.hold_sending  = 1'b1;
        force dut.control_reset = '1;
        #3000000;
        @(negedge dut.dp_clock);
        release dut.control_reset;
        first_cycle_access();
        host.hold_sending     = 1'b0;
        host.last_packet      = '{-1, -1};
        host.restart_expected = '{1'b1, 1'b1};

        // Only the answer to a command may bring image packets back
        fork
          host.send_at_next_edge(host.command_frame(16'hE100, 8'h02, 1, IDENT, none));
        join_none
        for (int t = 0; t < 200; t++) begin
          host.images_forbidden = 1'b1;
          foreach (host.acks[i])
            if (host.ack_matches(host.acks[i], 16'hE100)) host.images_forbidden = 1'b0;
          if (!host.images_forbidden) break;
          #100000;
        end
        host.images_forbidden = 1'b0;
        read_register(IDENT, value);
        checks++;
        if (value !== 32'h5457_0001) fail($sformatf("IDENT reads %08h after control_reset", value));
        read_register(CHAIN_ENABLE, value);
        checks++;
        if (value != 0) fail($sformatf("CHAIN_ENABLE reads %08h after control_reset", value));
        configure({case_folder, "/registers.txt"});
      end
      default: fail($sformatf("unknown reset %s", name));
    endcase
  endtask

  // ============================================================================
  // Link A reset that cuts one echo
  // ============================================================================

  // Chain A's compressor is held by forcing its echo_ready low once
  // cut_sample samples of the echo of frame cut_frame are taken. The link
  // reset then lands on that sample whatever its latency, and the hold is
  // released when the zero completion starts. The compressor stalls in the
  // same way when its bin queue is full.
`ifdef TW_TOP_PROBES
  bit cut_bins_seen = 1'b0;

  // Every range bin of the cut echo must leave the compressor as zero
  task automatic cut_bins(input logic [8:0] index, input logic [3:0] tag);
    int seen, nonzero;
    seen    = 0;
    nonzero = 0;
    while (seen < 3072) begin
      @(negedge dut.dp_clock);
      if (dut.u_chain_a.compressor.bin_valid && dut.u_chain_a.compressor.bin_ready
          && dut.u_chain_a.compressor.bin_echo_index == index
          && dut.u_chain_a.compressor.bin_burst_tag == tag) begin
        seen++;
        nonzero += int'(dut.u_chain_a.compressor.bin_data != '0);
      end
    end
    checks++;
    if (nonzero != 0) fail($sformatf("%0d of the 3,072 bins of the cut echo are not zero", nonzero));
    note($sformatf("cut echo: 3,072 bins at echo index %0d, %0d not zero", index, nonzero));
    cut_bins_seen = 1'b1;
  endtask

  task automatic cut_scenario();
    logic [31:0] number;
    bit          found, zero_seen, ended;
    int          taken, real_samples;
    number = {words_a[cut_frame * FRAME_STRIDE + 4], words_a[cut_frame * FRAME_STRIDE + 5]};
    found = 1'b0;
    taken = 0;
    forever begin
      @(negedge dut.dp_clock);
      if (!found && dut.u_chain_a.compressor.echo_valid && dut.u_chain_a.compressor.echo_first
          && dut.u_chain_a.compressor.echo_header[31:0] == number) begin
        found = 1'b1;
        fork
          automatic logic [8:0] index = dut.u_chain_a.compressor.echo_header[40:32];
          automatic logic [3:0] tag   = dut.u_chain_a.compressor.echo_burst_tag;
          cut_bins(index, tag);
        join_none
      end
      if (found && taken == cut_sample) break;
      if (found && dut.u_chain_a.compressor.echo_valid && dut.u_chain_a.compressor.echo_ready) taken++;
    end
    force dut.u_chain_a.compressor.echo_ready = 1'b0;
    note($sformatf("echo %0d of frame %0d held after %0d samples, link A reset", number, cut_frame, taken));
    write_register(SOFT_RESET, 32'h0000_0001);
    while (!dut.u_chain_a.complete.out_abort) @(negedge dut.dp_clock);
    release dut.u_chain_a.compressor.echo_ready;
    #1;

    // The rest of the echo, real samples first and then the zeros. The
    // first transfer is the one in the edge after the release.
    zero_seen    = 1'b0;
    ended        = 1'b0;
    real_samples = taken;
    while (!ended) begin
      if (dut.u_chain_a.compressor.echo_valid && dut.u_chain_a.compressor.echo_ready) begin
        if (taken == 0 && dut.u_chain_a.compressor.echo_header[31:0] != number)
          fail($sformatf("cut echo completed with header %016h", dut.u_chain_a.compressor.echo_header));
        if (!dut.u_chain_a.compressor.echo_abort && zero_seen)
          fail($sformatf("real sample %0d after the zeros of the cut echo", taken));
        if (!dut.u_chain_a.compressor.echo_abort) real_samples++;
        zero_seen |= dut.u_chain_a.compressor.echo_abort;
        taken++;
        ended = dut.u_chain_a.compressor.echo_last;
      end
      if (!ended) @(negedge dut.dp_clock);
    end
    checks += 3;
    if (real_samples != cut_sample)
      fail($sformatf("cut after %0d real samples, intended %0d", real_samples, cut_sample));
    if (taken != 3584) fail($sformatf("cut echo ended after %0d samples", taken));
    if (!zero_seen) fail("cut echo carries no abort");
    note($sformatf("echo %0d cut after %0d real samples, %0d samples in all", number, real_samples, taken));
  endtask

  always @(posedge dut.dp_clock)
    if (cut_frame >= 0 && dut.u_chain_a.compressor.echo_error) fail("chain A compressor framing error");
`endif

  // ---------------------------------------------------------------- SRAM reset with mosaic reads in flight
  // The reads of each mosaic are counted at its own ports. The SRAM reset is
  // forced only while reads of the in-flight table are outstanding, and the
  // count left when sram_ready returns is the number of reads that the reset
  // lost, which must not be zero.
  int mosaic_reads_out [2] = '{0, 0};
  int reads_lost       [2] = '{-1, -1};

`ifdef TW_TOP_PROBES
  always @(posedge dut.dp_clock) begin
    mosaic_reads_out[0] += int'(dut.u_chain_a.mosaic_request_valid && dut.u_chain_a.mosaic_request_ready
                                && !dut.u_chain_a.mosaic_request_write)
                         - int'(dut.u_chain_a.mosaic_response_valid);
    mosaic_reads_out[1] += int'(dut.u_chain_b.mosaic_request_valid && dut.u_chain_b.mosaic_request_ready
                                && !dut.u_chain_b.mosaic_request_write)
                         - int'(dut.u_chain_b.mosaic_response_valid);
  end

  function automatic bit table_reads_out(input int polarization);
    return polarization == 0
      ? dut.u_chain_a.mosaic.issue_pointer != dut.u_chain_a.mosaic.return_pointer
      : dut.u_chain_b.mosaic.issue_pointer != dut.u_chain_b.mosaic.return_pointer;
  endfunction

  task automatic sram_reset_with_reads(input int polarization);
    string name;
    bit    found;
    name  = polarization == 0 ? "sram_a" : "sram_b";
    found = 1'b0;
    for (int t = 0; t < 4000000 && !found; t++) begin
      @(posedge dut.dp_clock);
      found = table_reads_out(polarization) && mosaic_reads_out[polarization] >= 2;
    end
    checks++;
    if (!found) begin
      fail($sformatf("%s: no mosaic read in flight within 44 ms", name));
      return;
    end

    host.relaxed_from[polarization]    = $realtime;
    host.rejoin_expected[polarization] = 1'b1;
    host.nearest_limit[polarization]   = nearest_codes;
    note($sformatf("%s forced with %0d mosaic reads in flight", name, mosaic_reads_out[polarization]));
    if (polarization == 0) force dut.sram_a_reset = 1'b1;
    else                   force dut.sram_b_reset = 1'b1;
    #2000000;
    @(negedge dut.sram_clock);
    if (polarization == 0) release dut.sram_a_reset;
    else                   release dut.sram_b_reset;

    while (dut.sram_ready[polarization]) #10000;
    while (!dut.sram_ready[polarization]) #10000;
    reads_lost[polarization]       = mosaic_reads_out[polarization];
    mosaic_reads_out[polarization] = 0;
    note($sformatf("%s reset lost %0d mosaic reads", name, reads_lost[polarization]));
    checks++;
    if (reads_lost[polarization] <= 0) fail($sformatf("%s reset met no mosaic read in flight", name));
  endtask
`else
  task automatic sram_reset_with_reads(input int polarization);
    fail($sformatf("SRAM reset of polarization %0d needs the RTL hierarchy", polarization));
  endtask
`endif

  bit reset_done = 1'b0;

  task automatic reset_scenario();
`ifdef TW_TOP_PROBES
    if (cut_frame >= 0) begin
      cut_scenario();
      reset_done = 1'b1;
      return;
    end
`endif
    if (reset_name == "none") begin
      reset_done = 1'b1;
      return;
    end
    while (link_a.frames_started <= reset_frame) #1000000;
    #(FRAME_WORDS * 4.0e6 / 600.0 / 2.0);

    // The transmit side is reset while a line is on the wire
    if (reset_name == "eth_tx" || reset_name == "control")
      while (host.fragment_next[0] == 0 && host.fragment_next[1] == 0) #100000;
    case (reset_name)
      "link_a":  soft_reset(0, 0);
      "link_b":  soft_reset(1, 1);
      "chain_a": soft_reset(2, 0);
      "chain_b": soft_reset(3, 1);
      "sram_a":  soft_reset(4, 0);
      "sram_b":  soft_reset(5, 1);
      "sram_a_reads": sram_reset_with_reads(0);
      "sram_b_reads": sram_reset_with_reads(1);
      default:   forced_reset(reset_name);
    endcase
    reset_done = 1'b1;
  endtask

  // ============================================================================
  // Flash update
  // ============================================================================

  localparam logic [31:0] FLASH_ID      = 32'h004043;
  localparam logic [31:0] FLASH_STATUS  = 32'h004042;
  localparam logic [31:0] FLASH_REFUSED = 32'h004044;

  // The primary slot and the test image. The image spans three sectors like
  // the first sectors of a real slot: page 0 is left erased as ecpmulti pads
  // it, the header page 1 holds the preamble, and the rest is sparse so the
  // update fits a short run. Pages not listed stay 0xFF.
  localparam int SLOT        = 'h400000;
  localparam int SLOT_BYTES  = 'h400000;
  localparam int IMAGE_BYTES = 3 * 'h10000;
  localparam int HEADER_PAGE = 1;
  int image_pages [$] = '{1, 2, 3, 128, 255, 256, 257, 456, 512, 529};

  bit flash_done  = 1'b1;
  int flash_refusals = 0;

  // Busy times of the model, shortened so that an update fits a short run
  initial begin
    flash.erase_time   = 300.0e6;
    flash.program_time = 20.0e6;
  end

  function automatic bit image_page(input int page);
    foreach (image_pages[i]) if (image_pages[i] == page) return 1'b1;
    return 1'b0;
  endfunction

  function automatic byte unsigned image_byte(input int seed, input int offset);
    string       text = "tarwhine flash test";
    int          page = offset / 256;
    int          index = offset % 256;
    logic [31:0] hash;
    if (!image_page(page)) return 8'hFF;
    if (page == HEADER_PAGE) begin
      if (index == 0) return 8'hFF;
      if (index == 1) return 8'h00;
      if (index < 2 + text.len()) return text[index - 2];
      case (index - 2 - text.len())
        0: return 8'h00;
        1, 2, 3: return 8'hFF;
        4: return 8'hBD;
        5: return 8'hB3;
        default: ;
      endcase
    end
    hash = 32'(offset) * 32'h9E37_79B1 ^ 32'(seed) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    return hash[7:0];
  endfunction

  // The loop bound is a variable so that the simulator does not unroll the
  // loop with a copy of image_byte in every step, which made the bench
  // take half an hour to compile.
  int page_bytes = 256;

  function automatic void image_words(input int seed, input int page, output logic [31:0] words [64]);
    for (int i = 0; i < page_bytes; i++)
      words[i / 4][31 - 8 * (i % 4) -: 8] = image_byte(seed, 256 * page + i);
  endfunction

  // Boot rule: the slot is taken only with the preamble in its header page
  function automatic bit slot_bootable();
    int base = SLOT + 256 * HEADER_PAGE;
    for (int i = 0; i + 3 < 256; i++)
      if (flash.memory[base + i] == 8'hFF && flash.memory[base + i + 1] == 8'hFF
          && flash.memory[base + i + 2] == 8'hBD && flash.memory[base + i + 3] == 8'hB3)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int slot_differences(input int seed);
    int count = 0;
    for (int i = 0; i < IMAGE_BYTES; i++) if (flash.memory[SLOT + i] != image_byte(seed, i)) count++;
    return count;
  endfunction

  logic [31:0] golden_sum;

  function automatic logic [31:0] golden_checksum();
    logic [31:0] sum = '0;
    for (int i = 0; i < SLOT; i++) sum = {sum[30:0], sum[31]} ^ 32'(flash.memory[i]);
    return sum;
  endfunction

  // The golden slot and an older primary image, both bootable
  task automatic flash_fill();
    for (int i = 0; i < 'h40000; i++) flash.memory[i] = image_byte(7, i % IMAGE_BYTES);
    for (int i = 0; i < IMAGE_BYTES; i++) flash.memory[SLOT + i] = 8'(image_byte(3, i) ^ 8'h5A);
    for (int i = 0; i < 256; i++) flash.memory[SLOT + 256 * HEADER_PAGE + i] = image_byte(3, 256 + i);
    golden_sum = golden_checksum();
    checks++;
    if (!slot_bootable()) fail("flash model: the older primary image is not bootable");
  endtask

  // ---------------------------------------------------------------- host requests
  // Every flash step reaches the host through this one process. A call of
  // the host's command task in each step would be copied into every caller
  // and made the bench several times slower to build.
  typedef enum {FLASH_START, FLASH_PAGE, FLASH_READ, FLASH_WAIT} flash_request_t;

  flash_request_t flash_request = FLASH_START;
  logic [31:0]    flash_request_address;
  logic [8:0]     flash_request_code;
  logic [31:0]    flash_request_words [64];
  bit             flash_request_pending = 1'b0;
  int             flash_reply_status, flash_reply_done;
  logic [31:0]    flash_reply_value;

  initial forever begin
    wait (flash_request_pending);
    flash_reply_done  = 0;
    flash_reply_value = '0;
    case (flash_request)
      FLASH_START: host.flash_start(flash_request_address, flash_request_code, flash_reply_status,
                                    flash_reply_done);
      FLASH_PAGE:  host.flash_page(flash_request_address, flash_request_words, flash_request_code,
                                   flash_reply_status, flash_reply_done);
      FLASH_READ:  host.read_word(flash_request_address, flash_reply_status, flash_reply_value);
      default:     host.flash_wait(flash_reply_value, flash_reply_status);
    endcase
    flash_request_pending = 1'b0;
  end

  task automatic flash_host(input flash_request_t kind, input logic [31:0] address,
                            input logic [8:0] code, output int status, output int done,
                            output logic [31:0] value);
    flash_request         = kind;
    flash_request_address = address;
    flash_request_code    = code;
    flash_request_pending = 1'b1;
    wait (!flash_request_pending);
    status = flash_reply_status;
    done   = flash_reply_done;
    value  = flash_reply_value;
  endtask

  task automatic flash_read(input logic [31:0] address, output logic [31:0] value);
    int status, done;
    flash_host(FLASH_READ, address, 9'h0, status, done, value);
    expect_done($sformatf("read of %06h", address), status);
  endtask

  // ---------------------------------------------------------------- host steps
  task automatic flash_op(input logic [31:0] address, input logic [8:0] code, input string what,
                          output logic [31:0] value);
    int status, done;
    flash_host(FLASH_START, address, code, status, done, value);
    expect_done(what, status);
    flash_host(FLASH_WAIT, 32'h0, 9'h0, status, done, value);
    expect_done($sformatf("%s: status poll", what), status);
    checks++;
    if (!value[1] || value[5:2] != 0)
      fail($sformatf("%s at %06h: FLASH_STATUS %08h", what, address, value));
  endtask

  task automatic flash_page_op(input int seed, input int base, input int page, input logic [8:0] code,
                               input string what);
    logic [31:0] value;
    int          status, done;
    image_words(seed, page, flash_request_words);
    flash_host(FLASH_PAGE, 32'(base + 256 * page), code, status, done, value);
    expect_done(what, status);
    flash_host(FLASH_WAIT, 32'h0, 9'h0, status, done, value);
    expect_done($sformatf("%s: status poll", what), status);
    checks++;
    if (!value[1] || value[5:2] != 0)
      fail($sformatf("%s of page %0d: FLASH_STATUS %08h", what, page, value));
  endtask

  // Program one page and read it back while the page is still in the buffer
  task automatic flash_program(input int seed, input int page);
    logic [31:0] value;
    flash_page_op(seed, SLOT, page, 9'h002, "program");
    flash_op(32'(SLOT + 256 * page), 9'h103, "read-back", value);
  endtask

  // The update sequence stops before the step named by stop: "erase" in the
  // erase of the second sector, "program" in the program of the fourth
  // page, "header" before the header page, "none" runs it whole.
  task automatic flash_update(input int seed, input string stop, output bit cut);
    logic [31:0] value;
    int          status, done, programmed;
    cut = 1'b1;
    flash_op(32'(SLOT), 9'h0D8, "header sector erase", value);
    if (stop == "erase") begin
      flash_host(FLASH_START, 32'(SLOT + 'h10000), 9'h0D8, status, done, value);
      expect_done("erase before the cut", status);
      return;
    end
    for (int sector = 1; sector < IMAGE_BYTES / 'h10000; sector++)
      flash_op(32'(SLOT + 'h10000 * sector), 9'h0D8, "sector erase", value);
    programmed = 0;
    foreach (image_pages[i]) begin
      if (image_pages[i] == HEADER_PAGE) continue;
      if (stop == "program" && programmed == 3) begin
        image_words(seed, image_pages[i], flash_request_words);
        flash_host(FLASH_PAGE, 32'(SLOT + 256 * image_pages[i]), 9'h002, status, done, value);
        expect_done("program before the cut", status);
        return;
      end
      flash_program(seed, image_pages[i]);
      programmed++;
    end
    if (stop == "header") return;
    flash_program(seed, HEADER_PAGE);
    cut = 1'b0;
  endtask

  // ---------------------------------------------------------------- cuts
  task automatic wait_flash_quiet();
    int quiet = 0;
    while (quiet < 20) begin
      #1000000;
      quiet = (flash_cs_n && !flash.write_in_progress) ? quiet + 1 : 0;
    end
  endtask

  task automatic check_rejected(input string what);
    wait_flash_quiet();
    checks++;
    if (slot_bootable()) fail($sformatf("%s: the primary slot is bootable", what));
    else note($sformatf("flash %s: primary slot rejected by the boot rule", what));
  endtask

  // control_reset is forced while the update is at its cut point
  task automatic flash_reset_cut(input string stop);
    logic [31:0] value;
    int          erases, programs;
    bit          cut;
    erases   = flash.erases;
    programs = flash.programs;
    fork
      flash_update(11, stop, cut);
      begin
        if (stop == "erase") wait (flash.erases == erases + 2 && flash.write_in_progress);
        if (stop == "program") begin
          wait (flash.programs == programs + 3);
          wait (flash.opcode == 8'h02 && !flash_cs_n && flash.bit_count > 32 + 8 * 90 + 3);
        end
      end
    join
    force dut.control_reset = '1;
    #1;
    @(posedge dut.dp_clock);
    #1;
    checks++;
    if (!flash_cs_n && stop == "program") begin
      @(posedge dut.dp_clock);
      #1;
      if (!flash_cs_n) fail("flash_cs_n still low two clocks into control_reset");
    end
    #2000000;
    @(negedge dut.dp_clock);
    release dut.control_reset;
    note($sformatf("control_reset forced in the flash update, cut at %s", stop));
    check_rejected($sformatf("update cut by control_reset at %s", stop));

    // The flash master comes out idle and refuses nothing
    flash_read(FLASH_STATUS, value);
    checks++;
    if (value != 0) fail($sformatf("FLASH_STATUS %08h after control_reset", value));
  endtask

  // The host stops sending at the cut point and comes back later
  task automatic flash_host_cut(input string stop);
    logic [31:0] value;
    bit          cut;
    flash_update(13, stop, cut);
    note($sformatf("host stops sending in the flash update at %s", stop));
    check_rejected($sformatf("update left by the host at %s", stop));
    flash_read(FLASH_STATUS, value);
    checks++;
    if (value[0] || value[5:2] != 0) fail($sformatf("FLASH_STATUS %08h after the host returns", value));
  endtask

  // ---------------------------------------------------------------- refusals
  task automatic flash_refused(input logic [31:0] address, input logic [8:0] code);
    int          status, done;
    logic [31:0] value;
    int          transactions;
    transactions = flash.transactions;
    flash_host(FLASH_START, address, code, status, done, value);
    checks++;
    if (status != 1 || done != 1)
      fail($sformatf("command %03h at %06h: status %0d, %0d words done, refusal expected", code,
                     address, status, done));
    flash_read(FLASH_STATUS, value);
    checks += 2;
    if (!value[2] || value[0]) fail($sformatf("command %03h at %06h: FLASH_STATUS %08h", code, address, value));
    if (flash.transactions != transactions)
      fail($sformatf("refused command %03h at %06h reached the flash", code, address));
    flash_refusals++;
  endtask

  task automatic flash_golden_refusals();
    logic [31:0] value;
    int          status, done;
    flash_refused(32'h00_0000, 9'h0D8);
    flash_refused(32'h3F_0000, 9'h0D8);
    flash_refused(32'h80_0000, 9'h0D8);
    flash_refused(32'h00_0100, 9'h002);
    flash_refused(32'h3F_FF00, 9'h002);
    flash_refused(32'h80_0000, 9'h002);

    // A write while an erase runs stops the block with status refused
    flash_host(FLASH_START, 32'(SLOT + 'h3F0000), 9'h0D8, status, done, value);
    expect_done("erase of the last primary sector", status);
    image_words(5, 2, flash_request_words);
    flash_host(FLASH_PAGE, 32'h00_0000, 9'h002, status, done, value);
    checks++;
    if (status != 1 || done != 0)
      fail($sformatf("write block while busy: status %0d, %0d words done", status, done));
    flash_host(FLASH_WAIT, 32'h0, 9'h0, status, done, value);
    expect_done("erase of the last primary sector: status poll", status);
    checks++;
    if (!value[1] || flash.memory[SLOT + 'h3F0000] != 8'hFF)
      fail($sformatf("erase of the last primary sector: FLASH_STATUS %08h", value));
    flash_read(FLASH_REFUSED, value);
    checks++;
    if (value != 32'(flash_refusals)) fail($sformatf("FLASH_REFUSED %0d, %0d refused", value, flash_refusals));
    note($sformatf("flash: %0d golden and out-of-slot commands refused", flash_refusals));
  endtask

  // ---------------------------------------------------------------- scenarios
  // Before the chains are configured: a control reset at each cut point
  task automatic flash_before_traffic();
    logic [31:0] value;
    if (flash_mode != "update") return;
    flash_fill();
    flash_op(32'h0, 9'h09F, "read ID", value);
    flash_read(FLASH_ID, value);
    checks++;
    if (value != 32'h00A5_4018) fail($sformatf("FLASH_ID reads %08h", value));
    flash_reset_cut("erase");
    flash_reset_cut("program");
    flash_reset_cut("header");
  endtask

  // With the chains running: refusals, the host stopping at each cut point,
  // and a whole update whose slot must equal the image
  task automatic flash_with_traffic();
    logic [31:0] value;
    bit          cut;
    int          differences;
    if (flash_mode == "none") return;
    flash_done = 1'b0;
    if (flash_mode == "smoke") begin
      golden_sum = golden_checksum();
      flash_op(32'h0, 9'h09F, "read ID", value);
      flash_read(FLASH_ID, value);
      checks++;
      if (value != 32'h00A5_4018) fail($sformatf("FLASH_ID reads %08h", value));
      flash_refused(32'h00_0000, 9'h0D8);
      flash_op(32'(SLOT + 'h3F0000), 9'h0D8, "erase of the last primary sector", value);
      flash_page_op(21, SLOT + 'h3F0000, 2, 9'h002, "program");
      flash_op(32'(SLOT + 'h3F0000 + 512), 9'h103, "read-back", value);
      checks++;
      for (int i = 0; i < 256; i++)
        if (flash.memory[SLOT + 'h3F0000 + 512 + i] != image_byte(21, 512 + i)) begin
          fail($sformatf("flash byte %06h after the page program", SLOT + 'h3F0000 + 512 + i));
          break;
        end
      note("flash smoke: identity, refusal, erase, program and read-back");
    end else begin
      flash_golden_refusals();
      flash_host_cut("erase");
      flash_host_cut("program");
      flash_host_cut("header");
      flash_update(17, "none", cut);
      wait_flash_quiet();
      differences = slot_differences(17);
      checks += 2;
      if (differences != 0) fail($sformatf("flash update: %0d bytes of the slot differ from the image", differences));
      if (!slot_bootable()) fail("flash update: the primary slot is not bootable");
      else note("flash update complete: slot equals the image and the boot rule takes it");
    end
    flash_done = 1'b1;
  endtask

  task automatic flash_report();
    if (flash_mode == "none") return;
    flash.report();
    checks += 3;
    if (flash.timing_errors != 0) fail($sformatf("%0d flash timing errors", flash.timing_errors));
    if (flash.guard_errors != 0) fail($sformatf("%0d flash writes outside the primary slot", flash.guard_errors));
    if (golden_checksum() != golden_sum) fail("the golden slot changed");
    errors += flash.errors;
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  task automatic final_report();
    logic [31:0] counters [$];
    logic [31:0] value;
    int          status;
    string       names [8] = '{"ECHOES", "CRC_FAILS", "BURSTS", "MISSING", "LINES",
                                "SRAM_ACCESSES", "MOSAIC_ACCESSES", "RING_PEAK"};
    host.read_block(COUNTERS, 16, status, counters);
    expect_done("counter read", status);
    if (counters.size() == 16)
      for (int i = 0; i < 8; i++)
        $display("counter %-16s A %0d B %0d", names[i], counters[2 * i], counters[2 * i + 1]);
    read_register(ERROR, value);
    $display("register ERROR %08h", value);
    read_register(STATUS, value);
    $display("register STATUS %08h", value);
    read_register(ENVELOPE, value);
    $display("register ENVELOPE %08h", value);
    for (int p = 0; p < 2; p++) begin
      if (crc_fails[p] >= 0 && counters.size() == 16 && reset_name == "none" && !(p == 0 && cut_frame >= 0)) begin
        checks += 2;
        if (counters[2 + p] != 32'(crc_fails[p]))
          fail($sformatf("CRC_FAILS %s reads %0d, %0d frames carry a wrong CRC", p == 0 ? "A" : "B",
                         counters[2 + p], crc_fails[p]));
        if (loss_frame[p] < 0 && counters[p] != 32'(frames[p] - crc_fails[p]))
          fail($sformatf("ECHOES %s reads %0d, %0d good frames were sent", p == 0 ? "A" : "B",
                         counters[p], frames[p] - crc_fails[p]));
      end
    end

    // Lines of bursts closed before a control reset leave as without it.
    // The stand-in plays its lines again from the first.
`ifdef TW_TOP_PROBES
    if (reset_name == "control")
      for (int p = 0; p < 2; p++) begin
        checks++;
        if (host.lines_matched[p] <= matched_at_reset[p])
          fail($sformatf("polarization %0d: no line matched in full after control_reset", p));
      end
    if (cut_frame >= 0) begin
      checks++;
      if (!cut_bins_seen) fail("the bins of the cut echo never left the compressor");
    end
`endif

    // Every link ends trained, after a loss or a reset too, except a link
    // that stays down, which must not read as trained
    read_register(STATUS, value);
    checks++;
    if (frames[0] != 0 && frames[1] != 0)
      for (int p = 0; p < 2; p++)
        if (value[p] != !down_to_end(p))
          fail($sformatf("STATUS %08h at the end, link %s %s", value, p == 0 ? "A" : "B",
                         down_to_end(p) ? "reads trained with its clock stopped" : "is not trained"));
    for (int p = 0; p < 2; p++)
      $display("polarization %0d: lines received %0d, matched %0d, relaxed %0d, skipped %0d, extra %0d, partial %0d, outstanding %0d, after reset %0d, packets %0d",
               p, host.lines_received[p], host.lines_matched[p], host.lines_relaxed[p],
               host.lines_skipped[p], host.lines_extra[p], host.lines_partial[p],
               host.outstanding(p), host.lines_after[p], host.image_packets[p]);
    for (int p = 0; p < 2; p++)
      if (reads_lost[p] >= 0) begin
        $display("polarization %0d after the SRAM reset: %0d lines flagged missing, %0d lines rejoined, %0d lines within %0d codes, largest difference %0d",
                 p, host.lines_flagged[p], host.lines_rejoined[p], host.lines_near[p],
                 host.nearest_limit[p], host.largest_step[p]);
        checks += 2;
        if (host.lines_flagged[p] == 0)
          fail($sformatf("polarization %0d: no line flagged missing after the SRAM reset", p));
        if (host.lines_rejoined[p] == 0)
          fail($sformatf("polarization %0d: no line focused after the SRAM reset", p));
      end
    for (int s = 0; s < 2; s++)
      $display("sram %s: %0d accesses in %0d cycles, %0d model errors, %0.6f s of traffic",
               s == 0 ? "A" : "B", sram_accesses[s], sram_cycles[s],
               s == 0 ? board_a.sram.errors : board_b.sram.errors,
               (traffic_end - traffic_start) * 1.0e-12);
    sram_snapshot();
    $display("frames sent A %0d B %0d, stalls %0d, commands %0d, retries %0d, cut frames %0d",
             link_a.frames_started, link_b.frames_started, stalls, host.commands,
             host.command_retries, host.cut_frames);
  endtask

  task automatic finish();
    int total;
    total = errors + host.errors + board_a.sram.errors + board_b.sram.errors;
    if (total == 0) begin
      $display("PASS tw_top_tb %0d checks", checks + host.checks);
      $finish;
    end else begin
      $display("FAIL tw_top_tb %0d errors", total);
      $fatal(1, "testbench failed");
    end
  endtask

  // Watchdog on simulated time
  initial begin
    #1;
    #(real'(timeout_ms) * 1.0e9);
    fail($sformatf("time-out after %0d ms: frames sent A %0d B %0d, lines received %0d and %0d",
                   timeout_ms, link_a.frames_started, link_b.frames_started,
                   host.lines_received[0], host.lines_received[1]));
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 4; s++)
        if (host.pending[p][s].size() != 0)
          $display("polarization %0d subswath %0d: %0d lines outstanding, next line %0d", p, s,
                   host.pending[p][s].size(),
                   host.expected_header[p][host.pending[p][s][0]][127:96]);
    finish();
  end

  initial begin
    #1;
    if (echo_log_path != "") echo_log = $fopen(echo_log_path, "w");
    if (line_log_path != "") host.line_log = $fopen(line_log_path, "w");
    load_frames();
    if (compare) begin
      host.load_lines(0, lines_a);
      host.load_lines(1, lines_b);
    end

    // board reset
    #2000000;
    reset_n = 1'b1;

    // PHY out of reset
    checks++;
    for (int t = 0; t < 500 && phy_reset_n !== 1'b1; t++) #1000000;
    if (phy_reset_n !== 1'b1) begin
      fail("phy_reset_n still low 500 us after reset_n, the PHY cannot pass frames");
      finish();
    end
    #2000000;

    // address resolution, identity and configuration
    host.check_arp();
    begin
      logic [31:0] value;
      read_register(IDENT, value);
      checks++;
      if (value !== 32'h5457_0001) fail($sformatf("IDENT reads %08h", value));
      else note($sformatf("IDENT reads %08h", value));
    end
    flash_before_traffic();
    configure({case_folder, "/registers.txt"});
    if (refused_path != "") configure_refused(refused_path);
    #(TRAINING_IDLE_PS);
    note("frames start");

    // traffic
    traffic       = 1'b1;
    traffic_start = $realtime;
    fork
      feed(0);
      feed(1);
      reset_scenario();
      flash_with_traffic();
      if (!full_rate && stall_us > 0) stall_loop();
    join_none
    while (feeding[0] || feeding[1] || link_a.frames_started < frames[0]
           || link_b.frames_started < frames[1]) #1000000;
    note("last frame sent");

    // Rate runs wait out the line latency limit, others wait for every line
    if (full_rate) begin
      for (int t = 0; t < settle_ms * 10; t++) begin
        if (compare ? host.lines_complete()
                    : due_lines > 0 && host.lines_received[0] >= due_lines
                      && host.lines_received[1] >= due_lines) break;
        #100000000;
      end
      checks++;
      if (compare && !host.lines_complete())
        fail($sformatf("%0d and %0d expected lines outstanding %0d ms after the last frame",
                       host.outstanding(0), host.outstanding(1), settle_ms));
    end else
      while (!host.lines_complete() || !reset_done || !flash_done) #1000000;
    traffic     = 1'b0;
    traffic_end = $realtime;
    final_report();
    flash_report();
    if (echo_log != 0) $fclose(echo_log);
    if (host.line_log != 0) $fclose(host.line_log);
    finish();
  end

endmodule

/* verilator lint_on ZERODLY */
