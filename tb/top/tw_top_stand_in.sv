// ============================================================================
// tw_top_stand_in.sv : stand-in top level without the chains
// ============================================================================

`timescale 1ps / 1ps

// Carries the ports of tw_top with the real clocks, link receivers and
// Ethernet block, a behavioural register file and a player of the expected
// lines, so the testbench itself can be run and broken while the chains are
// not wired. Echoes are taken from the receivers and dropped.
/* verilator lint_off UNUSEDSIGNAL */
module tw_top_stand_in (
  input  logic        reference_clock,
  input  logic        reset_n,
  output logic        reconfigure_n,
  output logic [4:0]  led,
  input  logic        link_a_forwarded_clock,
  input  logic [3:0]  link_a_lane,
  input  logic        link_b_forwarded_clock,
  input  logic [3:0]  link_b_lane,
  output logic        sram_a_clock,
  output logic [20:0] sram_a_address,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,
  output logic        sram_a_oe_n,
  output logic        sram_b_clock,
  output logic [20:0] sram_b_address,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,
  output logic        sram_b_oe_n,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  logic       dp_clock, sram_clock, sram_capture_clock, eth_tx_clock, eth_txc_clock;
  logic [1:0] pll_ready;
  // The Ethernet block samples control_reset on dp_clock, and the bench
  // models below reset asynchronously on it.
  /* verilator lint_off SYNCASYNCNET */
  logic       control_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic       chain_a_reset, chain_b_reset, link_a_reset, link_b_reset;
  logic       sram_a_reset, sram_b_reset, eth_rx_reset, eth_tx_reset;

  logic [1:0] link_clock;
  logic [5:0] software_reset;

  tw_clocks u_clocks (
    .reference_clock        (reference_clock),
    .link_a_clock           (link_clock[0]),
    .link_b_clock           (link_clock[1]),
    .eth_rx_clock           (rgmii_rxc),
    .reset_n                (reset_n),
    .software_reset_link_a  (software_reset[0]),
    .software_reset_link_b  (software_reset[1]),
    .software_reset_chain_a (1'b0),
    .software_reset_chain_b (1'b0),
    .software_reset_sram_a  (1'b0),
    .software_reset_sram_b  (1'b0),
    .dp_clock               (dp_clock),
    .sram_clock             (sram_clock),
    .sram_capture_clock     (sram_capture_clock),
    .eth_tx_clock           (eth_tx_clock),
    .eth_txc_clock          (eth_txc_clock),
    .pll_ready              (pll_ready),
    .control_reset          (control_reset),
    .chain_a_reset          (chain_a_reset),
    .chain_b_reset          (chain_b_reset),
    .link_a_reset           (link_a_reset),
    .link_b_reset           (link_b_reset),
    .sram_a_reset           (sram_a_reset),
    .sram_b_reset           (sram_b_reset),
    .eth_rx_reset           (eth_rx_reset),
    .eth_tx_reset           (eth_tx_reset)
  );

  // ============================================================================
  // Link receivers
  // ============================================================================

  logic [1:0]       trained;
  logic [1:0][15:0] echoes, crc_errors, drops, losses;

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic [3:0][6:0] lane_delay;
    logic            echo_valid, echo_first, echo_last, echo_fail, echo_abort;
    logic [31:0]     echo_data;
    logic [63:0]     echo_header;
    logic [1:0]      fail_subswath;
    logic [11:0]     fail_burst;

    tw_link_rx u_link (
      .forwarded_clock    (link == 0 ? link_a_forwarded_clock : link_b_forwarded_clock),
      .lane_pads          (link == 0 ? link_a_lane : link_b_lane),
      .link_clock         (link_clock[link]),
      .link_reset_n       (link == 0 ? !link_a_reset : !link_b_reset),
      .dp_clock           (dp_clock),
      .dp_reset_n         (!control_reset),
      .echo_valid         (echo_valid),
      .echo_ready         (1'b1),
      .echo_data          (echo_data),
      .echo_first         (echo_first),
      .echo_last          (echo_last),
      .echo_header        (echo_header),
      .echo_fail          (echo_fail),
      .echo_fail_subswath (fail_subswath),
      .echo_fail_burst    (fail_burst),
      .echo_abort         (echo_abort),
      .status_trained     (trained[link]),
      .status_lane_delay  (lane_delay),
      .status_echoes      (echoes[link]),
      .status_crc_errors  (crc_errors[link]),
      .status_drops       (drops[link]),
      .status_link_losses (losses[link])
    );
  end

  // ============================================================================
  // Ethernet block
  // ============================================================================

  logic         register_request, register_write, register_done, register_error;
  logic [23:0]  register_address;
  logic [31:0]  register_write_data, register_read_data;
  logic [1:0]   line_valid, line_ready, line_first, line_last;
  logic [7:0]   line_data [2];
  logic [127:0] line_header [2];
  logic         rx_frame_good, rx_frame_dropped;

  tw_ethernet u_ethernet (
    .eth_rx_clock        (rgmii_rxc),
    .eth_rx_reset        (eth_rx_reset),
    .eth_tx_clock        (eth_tx_clock),
    .eth_txc_clock       (eth_txc_clock),
    .eth_tx_reset        (eth_tx_reset),
    .dp_clock            (dp_clock),
    .control_reset       (control_reset),
    .rgmii_rxd           (rgmii_rxd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .rgmii_txc           (rgmii_txc),
    .rgmii_txd           (rgmii_txd),
    .rgmii_tx_ctl        (rgmii_tx_ctl),
    .device_mac          (48'h02_54_57_00_00_01),
    .device_ip           ({8'd192, 8'd168, 8'd10, 8'd20}),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .line_valid          (line_valid),
    .line_ready          (line_ready),
    .line_data           (line_data),
    .line_first          (line_first),
    .line_last           (line_last),
    .line_header         (line_header),
    .rx_frame_good       (rx_frame_good),
    .rx_frame_dropped    (rx_frame_dropped)
  );

  // ============================================================================
  // Register file
  // ============================================================================

  // Geometry and grid always read as active. ECHOES and CRC_FAILS come
  // from the link receivers and the other counters read as zero.
  logic [31:0] registers [logic [23:0]];
  logic [1:0]  enabled;
  logic [1:0]  lost;
  logic [1:0][15:0] losses_seen;

  always @(posedge dp_clock or posedge control_reset) begin
    if (control_reset) begin
      registers.delete();
      enabled        <= 2'b00;
      register_done  <= 1'b0;
      register_error <= 1'b0;
      software_reset <= '0;
      lost           <= '0;
      losses_seen    <= losses;
    end else begin
      register_done  <= register_request;
      register_error <= 1'b0;
      software_reset <= (register_request && register_write && register_address == 24'h000002) ?
                        register_write_data[5:0] : 6'b0;
      for (int link = 0; link < 2; link++)
        if (losses[link] != losses_seen[link]) begin
          lost[link]        <= 1'b1;
          losses_seen[link] <= losses[link];
        end
      if (register_request && register_write && register_address == 24'h000004)
        lost <= lost & ~register_write_data[5:4];
      if (register_request && register_write) begin
        // An associative array takes no nonblocking write, and nothing reads
        // it in the same cycle.
        /* verilator lint_off BLKSEQ */
        registers[register_address] = register_write_data;
        /* verilator lint_on BLKSEQ */
        if (register_address == 24'h000001) enabled <= register_write_data[1:0];
      end else if (register_request) begin
        case (register_address)
          24'h000000: register_read_data <= 32'h5457_0001;
          24'h000002: register_read_data <= 32'h0;
          24'h000003: register_read_data <= {22'b0, 2'b11, 6'b0, trained};
          24'h000004: register_read_data <= {26'b0, lost, 4'b0};
          24'h000020: register_read_data <= {16'b0, echoes[0]};
          24'h000021: register_read_data <= {16'b0, echoes[1]};
          24'h000022: register_read_data <= {16'b0, crc_errors[0]};
          24'h000023: register_read_data <= {16'b0, crc_errors[1]};
          default:    register_read_data <= registers.exists(register_address) ?
                                            registers[register_address] : 32'h0;
        endcase
      end
    end
  end

  // ============================================================================
  // Line player
  // ============================================================================

  localparam int PIXELS    = 3072;
  localparam int MAX_LINES = 1024;

  logic [127:0] play_header [2][MAX_LINES];
  logic [7:0]   play_codes  [2][MAX_LINES * PIXELS];
  int           play_count  [2] = '{0, 0};

  function automatic int nibble(input byte character);
    if (character >= "0" && character <= "9") return int'(character) - int'("0");
    if (character >= "a" && character <= "f") return int'(character) - int'("a") + 10;
    return 0;
  endfunction

  task automatic load(input int polarization, input string path);
    int    handle;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) return;
    while ($fgets(text, handle) != 0 && play_count[polarization] < MAX_LINES) begin
      if (text.len() < 33 + 2 * PIXELS) continue;
      for (int i = 0; i < 32; i++)
        play_header[polarization][play_count[polarization]][127 - 4 * i -: 4] = 4'(nibble(text[i]));
      for (int x = 0; x < PIXELS; x++)
        play_codes[polarization][play_count[polarization] * PIXELS + x] =
            8'({4'(nibble(text[33 + 2 * x])), 4'(nibble(text[34 + 2 * x]))});
      play_count[polarization]++;
    end
    $fclose(handle);
  endtask

  initial begin
    string path;
    if ($value$plusargs("play_a=%s", path)) load(0, path);
    if ($value$plusargs("play_b=%s", path)) load(1, path);
  end

  for (genvar p = 0; p < 2; p++) begin : g_player
    int line;
    int pixel;

    assign line_valid[p]  = enabled[p] && !(p == 0 ? chain_a_reset : chain_b_reset) && line < play_count[p];
    assign line_first[p]  = pixel == 0;
    assign line_last[p]   = pixel == PIXELS - 1;
    assign line_data[p]   = play_codes[p][(line % MAX_LINES) * PIXELS + pixel];
    assign line_header[p] = play_header[p][line % MAX_LINES] | (128'(p) << 93);

    always @(posedge dp_clock or posedge control_reset)
      if (control_reset) begin
        line  <= 0;
        pixel <= 0;
      end else if (line_valid[p] && line_ready[p]) begin
        pixel <= (pixel == PIXELS - 1) ? 0 : pixel + 1;
        if (pixel == PIXELS - 1) line <= line + 1;
      end
  end

  // ============================================================================
  // Idle pins
  // ============================================================================

  assign reconfigure_n   = 1'b1;
  assign led             = {4'b0000, &pll_ready};
  assign phy_reset_n     = !control_reset;
  assign phy_mdc         = 1'b0;
  assign flash_cs_n      = 1'b1;
  assign flash_mosi      = 1'b0;

  assign sram_a_clock    = 1'b0;
  assign sram_a_address  = '0;
  assign sram_a_ce_n     = 1'b1;
  assign sram_a_we_n     = 1'b1;
  assign sram_a_adv_ld_n = 1'b0;
  assign sram_a_oe_n     = 1'b1;
  assign sram_b_clock    = 1'b0;
  assign sram_b_address  = '0;
  assign sram_b_ce_n     = 1'b1;
  assign sram_b_we_n     = 1'b1;
  assign sram_b_adv_ld_n = 1'b0;
  assign sram_b_oe_n     = 1'b1;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
