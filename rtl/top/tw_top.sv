// ============================================================================
// tw_top.sv : top level of the LFE5U-85F image
// ============================================================================

module tw_top #(
  // eth_tx cycles that phy_reset_n stays low after the PLLs are ready
  parameter int PHY_RESET_CYCLES = 8192
) (
  // ---------------------------------------------------------------- board
  input  logic        reference_clock,
  input  logic        reset_n,
  output logic        reconfigure_n,
  output logic [4:0]  led,

  // ---------------------------------------------------------------- link A, polarization H
  input  logic        link_a_forwarded_clock,
  input  logic [3:0]  link_a_lane,

  // ---------------------------------------------------------------- link B, polarization V
  input  logic        link_b_forwarded_clock,
  input  logic [3:0]  link_b_lane,

  // ---------------------------------------------------------------- SRAM A
  // The controllers capture read data three sram cycles and 4.17 ns after
  // its address leaves the pins. For an SRAM with 2.5 ns clock to output
  // and 1.0 ns output hold, the forwarded clock's delay to the SRAM plus the
  // read data's delay back to the DQ registers must lie between 3.2 and
  // 8.3 ns. With less, every read returns the word of the access after it.
  output logic        sram_a_clock,
  output logic [20:0] sram_a_address,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,
  output logic        sram_a_oe_n,

  // ---------------------------------------------------------------- SRAM B
  output logic        sram_b_clock,
  output logic [20:0] sram_b_address,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,
  output logic        sram_b_oe_n,

  // ---------------------------------------------------------------- Ethernet PHY
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // ---------------------------------------------------------------- configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  import tw_control_pkg::*;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  logic       dp_clock;
  logic       sram_clock;
  logic       sram_capture_clock;
  logic       eth_tx_clock;
  logic       eth_txc_clock;
  logic [1:0] pll_ready;
  logic [1:0] link_clock;

  // Every unit on a dp reset takes its own copy, and the first copies of
  // a chain reset go to its tw_chain.
  localparam int CONTROL_COPIES   = 4;
  localparam int CONTROL_BLOCK    = 0;
  localparam int CONTROL_ETHERNET = 1;
  localparam int CONTROL_OWN      = 2;
  localparam int CONTROL_FLASH    = 3;

  localparam int CHAIN_UNITS      = tw_pkg::CHAIN_RESET_COPIES;
  localparam int CHAIN_COPIES     = CHAIN_UNITS + 3;
  localparam int CHAIN_PHASEGEN   = CHAIN_UNITS;
  localparam int CHAIN_STATUS     = CHAIN_UNITS + 1;
  localparam int CHAIN_OWN        = CHAIN_UNITS + 2;

  logic [CONTROL_COPIES-1:0] control_reset;
  logic [CHAIN_COPIES-1:0]   chain_a_reset;
  logic [CHAIN_COPIES-1:0]   chain_b_reset;

  logic       link_a_reset;
  logic       link_b_reset;
  logic       sram_a_reset;
  logic       sram_b_reset;
  logic       eth_rx_reset;
  logic       eth_tx_reset;

  logic [5:0] software_reset;

  tw_clocks #(
    .CONTROL_COPIES (CONTROL_COPIES),
    .CHAIN_COPIES   (CHAIN_COPIES)
  ) u_clocks (
    .reference_clock        (reference_clock),
    .link_a_clock           (link_clock[0]),
    .link_b_clock           (link_clock[1]),
    .eth_rx_clock           (rgmii_rxc),
    .reset_n                (reset_n),
    .software_reset_link_a  (software_reset[0]),
    .software_reset_link_b  (software_reset[1]),
    .software_reset_chain_a (software_reset[2]),
    .software_reset_chain_b (software_reset[3]),
    .software_reset_sram_a  (software_reset[4]),
    .software_reset_sram_b  (software_reset[5]),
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
  // Control block
  // ============================================================================

  logic             register_request, register_write, register_done, register_error;
  logic [23:0]      register_address;
  logic [31:0]      register_write_data, register_read_data;

  logic             forward_request, forward_write, forward_done, forward_error;
  logic [1:0]       forward_region;
  logic [11:0]      forward_address;
  logic [31:0]      forward_write_data, forward_read_data;

  logic [1:0]       chain_enable;
  logic [1:0][3:0]  detect_shift;
  logic [1:0][7:0]  output_offset;
  logic             geometry_active, grid_active;
  logic [31:0]      grid_pitch;
  logic             geometry_bank;
  logic [15:0]      geometry_prf;
  logic [1:0]       geometry_reading;
  logic [1:0][7:0]  geometry_address;
  logic [1:0][31:0] geometry_data;

  logic [1:0]       link_trained, sram_ready, link_lost, ring_overflow;
  logic [1:0]       echo_committed, crc_failed, burst_focused, burst_missing, line_sent;
  logic [1:0][1:0]  sram_accesses;
  logic [1:0]       mosaic_access;
  logic [1:0][9:0]  ring_rows;
  logic [1:0]       ring_flush;

  tw_control u_control (
    .clock               (dp_clock),
    .reset               (control_reset[CONTROL_BLOCK]),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .forward_request     (forward_request),
    .forward_region      (forward_region),
    .forward_write       (forward_write),
    .forward_address     (forward_address),
    .forward_write_data  (forward_write_data),
    .forward_done        (forward_done),
    .forward_read_data   (forward_read_data),
    .forward_error       (forward_error),
    .chain_enable        (chain_enable),
    .detect_shift        (detect_shift),
    .output_offset       (output_offset),
    .software_reset      (software_reset),
    .geometry_active     (geometry_active),
    .grid_active         (grid_active),
    .grid_pitch          (grid_pitch),
    .geometry_bank       (geometry_bank),
    .geometry_prf        (geometry_prf),
    .geometry_reading    (geometry_reading),
    .geometry_address    (geometry_address),
    .geometry_data       (geometry_data),
    .domain_reset        ({sram_b_reset, sram_a_reset, chain_b_reset[CHAIN_STATUS],
                           chain_a_reset[CHAIN_STATUS], link_b_reset, link_a_reset}),
    .link_trained        (link_trained),
    .sram_ready          (sram_ready),
    .link_lost           (link_lost),
    .ring_overflow       (ring_overflow),
    .echo_committed      (echo_committed),
    .crc_failed          (crc_failed),
    .burst_focused       (burst_focused),
    .burst_missing       (burst_missing),
    .line_sent           (line_sent),
    .sram_accesses       (sram_accesses),
    .mosaic_access       (mosaic_access),
    .ring_rows           (ring_rows)
  );

  // ---------------------------------------------------------------- replica, weighting and flash access
  // Regions 0 and 1 are the replicas of chain A and B, region 2 the shared
  // weighting and region 3 the flash controller.
  logic [1:0] replica_write, replica_refused;
  logic       weight_write;

  assign replica_write[0] = forward_request && forward_write && forward_region == 2'd0;
  assign replica_write[1] = forward_request && forward_write && forward_region == 2'd1;
  assign weight_write     = forward_request && forward_write && forward_region == 2'd2;

  // The compressor has no read port, so every accepted replica word is kept
  // in a copy here for the host to read back. Weighting reads are refused.
  logic [31:0] replica_copy_a [4096];
  logic [31:0] replica_copy_b [4096];
  logic [31:0] replica_read_a, replica_read_b;

  always_ff @(posedge dp_clock) begin
    if (replica_write[0] && !replica_refused[0]) replica_copy_a[forward_address] <= forward_write_data;
    if (replica_write[1] && !replica_refused[1]) replica_copy_b[forward_address] <= forward_write_data;
    replica_read_a <= replica_copy_a[forward_address];
    replica_read_b <= replica_copy_b[forward_address];
  end

  logic        forward_taken, forward_refused;
  logic        flash_error;
  logic [31:0] flash_read_data;

  always_ff @(posedge dp_clock) begin
    if (control_reset[CONTROL_OWN]) begin
      forward_taken <= 1'b0;
      forward_done  <= 1'b0;
    end else begin
      forward_taken <= forward_request;
      forward_done  <= forward_taken;
    end
    forward_refused <= |(replica_write & replica_refused);
    forward_error   <= forward_region == 2'd3 ? flash_error
                     : forward_write ? forward_refused : forward_region == 2'd2;
  end

  // The replica word is selected into a register, so no block RAM output
  // reaches the control unit. It is taken with forward_done, two clocks
  // after the request, while the region and address are held. The flash
  // read word already leaves registers in its own unit.
  logic [31:0] replica_read_data;

  always_ff @(posedge dp_clock) begin
    replica_read_data <= forward_region[0] ? replica_read_b : replica_read_a;
  end

  assign forward_read_data = forward_region == 2'd3 ? flash_read_data : replica_read_data;

  // ============================================================================
  // Chains A and B
  // ============================================================================

  logic [1:0]        phase_request_valid, phase_request_ready;
  logic [1:0][11:0]  phase_request_bin;
  logic [1:0][47:0]  phase_request_centroid;
  logic [1:0][7:0]   phase_request_centre;
  logic [1:0][8:0]   phase_request_echoes;
  logic [1:0][31:0]  phase_request_scale, phase_request_near_range, phase_request_spacing;
  logic [1:0]        phase_valid, phase_ready, phase_first, phase_last;
  logic [1:0][35:0]  phase_even, phase_odd;
  logic [1:0][47:0]  phase_rate;

  logic [1:0]        line_valid, line_ready, line_first, line_last;
  logic [7:0]        line_data   [2];
  logic [127:0]      line_header [2];

  tw_chain #(
    .POLARIZATION (1'b0)
  ) u_chain_a (
    .dp_clock                 (dp_clock),
    .chain_reset              (chain_a_reset[CHAIN_UNITS-1:0]),
    .link_clock               (link_clock[0]),
    .link_reset               (link_a_reset),
    .sram_clock               (sram_clock),
    .sram_capture_clock       (sram_capture_clock),
    .sram_reset               (sram_a_reset),
    .link_forwarded_clock     (link_a_forwarded_clock),
    .link_lane                (link_a_lane),
    .sram_clock_out           (sram_a_clock),
    .sram_address             (sram_a_address),
    .sram_dq                  (sram_a_dq),
    .sram_ce_n                (sram_a_ce_n),
    .sram_we_n                (sram_a_we_n),
    .sram_adv_ld_n            (sram_a_adv_ld_n),
    .sram_oe_n                (sram_a_oe_n),
    .enable                   (chain_enable[0]),
    .geometry_active          (geometry_active),
    .geometry_bank            (geometry_bank),
    .geometry_prf             (geometry_prf),
    .geometry_reading         (geometry_reading[0]),
    .geometry_address         (geometry_address[0]),
    .geometry_data            (geometry_data[0]),
    .grid_pitch               (grid_pitch),
    .detection_shift          (detect_shift[0]),
    .output_offset            (output_offset[0]),
    .replica_write            (replica_write[0]),
    .replica_address          (forward_address),
    .replica_data             (forward_write_data),
    .replica_refused          (replica_refused[0]),
    .weight_write             (weight_write),
    .weight_subswath          (forward_address[9:8]),
    .weight_index             (forward_address[7:0]),
    .weight_value             (forward_write_data[17:0]),
    .phase_request_valid      (phase_request_valid[0]),
    .phase_request_ready      (phase_request_ready[0]),
    .phase_request_bin        (phase_request_bin[0]),
    .phase_request_centroid   (phase_request_centroid[0]),
    .phase_request_centre     (phase_request_centre[0]),
    .phase_request_echoes     (phase_request_echoes[0]),
    .phase_request_scale      (phase_request_scale[0]),
    .phase_request_near_range (phase_request_near_range[0]),
    .phase_request_spacing    (phase_request_spacing[0]),
    .phase_valid              (phase_valid[0]),
    .phase_ready              (phase_ready[0]),
    .phase_even               (phase_even[0]),
    .phase_odd                (phase_odd[0]),
    .phase_first              (phase_first[0]),
    .phase_last               (phase_last[0]),
    .phase_rate               (phase_rate[0]),
    .line_valid               (line_valid[0]),
    .line_ready               (line_ready[0]),
    .line_data                (line_data[0]),
    .line_first               (line_first[0]),
    .line_last                (line_last[0]),
    .line_header              (line_header[0]),
    .link_trained             (link_trained[0]),
    .sram_ready               (sram_ready[0]),
    .link_lost                (link_lost[0]),
    .ring_overflow            (ring_overflow[0]),
    .echo_committed           (echo_committed[0]),
    .crc_failed               (crc_failed[0]),
    .burst_focused            (burst_focused[0]),
    .burst_missing            (burst_missing[0]),
    .line_sent                (line_sent[0]),
    .sram_accesses            (sram_accesses[0]),
    .mosaic_access            (mosaic_access[0]),
    .ring_rows                (ring_rows[0]),
    .ring_flush               (ring_flush[0])
  );

  tw_chain #(
    .POLARIZATION (1'b1)
  ) u_chain_b (
    .dp_clock                 (dp_clock),
    .chain_reset              (chain_b_reset[CHAIN_UNITS-1:0]),
    .link_clock               (link_clock[1]),
    .link_reset               (link_b_reset),
    .sram_clock               (sram_clock),
    .sram_capture_clock       (sram_capture_clock),
    .sram_reset               (sram_b_reset),
    .link_forwarded_clock     (link_b_forwarded_clock),
    .link_lane                (link_b_lane),
    .sram_clock_out           (sram_b_clock),
    .sram_address             (sram_b_address),
    .sram_dq                  (sram_b_dq),
    .sram_ce_n                (sram_b_ce_n),
    .sram_we_n                (sram_b_we_n),
    .sram_adv_ld_n            (sram_b_adv_ld_n),
    .sram_oe_n                (sram_b_oe_n),
    .enable                   (chain_enable[1]),
    .geometry_active          (geometry_active),
    .geometry_bank            (geometry_bank),
    .geometry_prf             (geometry_prf),
    .geometry_reading         (geometry_reading[1]),
    .geometry_address         (geometry_address[1]),
    .geometry_data            (geometry_data[1]),
    .grid_pitch               (grid_pitch),
    .detection_shift          (detect_shift[1]),
    .output_offset            (output_offset[1]),
    .replica_write            (replica_write[1]),
    .replica_address          (forward_address),
    .replica_data             (forward_write_data),
    .replica_refused          (replica_refused[1]),
    .weight_write             (weight_write),
    .weight_subswath          (forward_address[9:8]),
    .weight_index             (forward_address[7:0]),
    .weight_value             (forward_write_data[17:0]),
    .phase_request_valid      (phase_request_valid[1]),
    .phase_request_ready      (phase_request_ready[1]),
    .phase_request_bin        (phase_request_bin[1]),
    .phase_request_centroid   (phase_request_centroid[1]),
    .phase_request_centre     (phase_request_centre[1]),
    .phase_request_echoes     (phase_request_echoes[1]),
    .phase_request_scale      (phase_request_scale[1]),
    .phase_request_near_range (phase_request_near_range[1]),
    .phase_request_spacing    (phase_request_spacing[1]),
    .phase_valid              (phase_valid[1]),
    .phase_ready              (phase_ready[1]),
    .phase_even               (phase_even[1]),
    .phase_odd                (phase_odd[1]),
    .phase_first              (phase_first[1]),
    .phase_last               (phase_last[1]),
    .phase_rate               (phase_rate[1]),
    .line_valid               (line_valid[1]),
    .line_ready               (line_ready[1]),
    .line_data                (line_data[1]),
    .line_first               (line_first[1]),
    .line_last                (line_last[1]),
    .line_header              (line_header[1]),
    .link_trained             (link_trained[1]),
    .sram_ready               (sram_ready[1]),
    .link_lost                (link_lost[1]),
    .ring_overflow            (ring_overflow[1]),
    .echo_committed           (echo_committed[1]),
    .crc_failed               (crc_failed[1]),
    .burst_focused            (burst_focused[1]),
    .burst_missing            (burst_missing[1]),
    .line_sent                (line_sent[1]),
    .sram_accesses            (sram_accesses[1]),
    .mosaic_access            (mosaic_access[1]),
    .ring_rows                (ring_rows[1]),
    .ring_flush               (ring_flush[1])
  );

  // ============================================================================
  // Deramp phase generator, shared
  // ============================================================================

  tw_phasegen u_phasegen (
    .clk                (dp_clock),
    .chain_reset        ({chain_b_reset[CHAIN_PHASEGEN] || ring_flush[1],
                          chain_a_reset[CHAIN_PHASEGEN] || ring_flush[0]}),
    .request_valid      (phase_request_valid),
    .request_ready      (phase_request_ready),
    .request_bin        (phase_request_bin),
    .request_centroid   (phase_request_centroid),
    .request_centre     (phase_request_centre),
    .request_echoes     (phase_request_echoes),
    .request_scale      (phase_request_scale),
    .request_near_range (phase_request_near_range),
    .request_spacing    (phase_request_spacing),
    .phase_valid        (phase_valid),
    .phase_ready        (phase_ready),
    .phase_even         (phase_even),
    .phase_odd          (phase_odd),
    .phase_first        (phase_first),
    .phase_last         (phase_last),
    .phase_rate         (phase_rate)
  );

  // ============================================================================
  // Ethernet block
  // ============================================================================

  // No register holds the device address, so the defaults are fixed here
  localparam logic [47:0] DEVICE_MAC = 48'h02_54_57_00_00_01;
  localparam logic [31:0] DEVICE_IP  = {8'd192, 8'd168, 8'd10, 8'd20};

  // Frame counts in eth_rx have no register yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_frame_good, rx_frame_dropped;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_ethernet u_ethernet (
    .eth_rx_clock        (rgmii_rxc),
    .eth_rx_reset        (eth_rx_reset),
    .eth_tx_clock        (eth_tx_clock),
    .eth_txc_clock       (eth_txc_clock),
    .eth_tx_reset        (eth_tx_reset),
    .dp_clock            (dp_clock),
    .control_reset       (control_reset[CONTROL_ETHERNET]),
    .rgmii_rxd           (rgmii_rxd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .rgmii_txc           (rgmii_txc),
    .rgmii_txd           (rgmii_txd),
    .rgmii_tx_ctl        (rgmii_tx_ctl),
    .device_mac          (DEVICE_MAC),
    .device_ip           (DEVICE_IP),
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

  // ---------------------------------------------------------------- PHY reset
  // The release cannot wait for eth_rx_reset, because the PHY drives no RXC
  // while it is held in reset. It follows both PLLs through eth_tx_reset
  // and control_reset instead, and a counter sets the pulse width.
  logic        control_seen;
  logic [15:0] phy_count;

  tw_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_phy_control_sync (
    .clock    (eth_tx_clock),
    .reset_n  (1'b1),
    .data_in  (control_reset[CONTROL_OWN]),
    .data_out (control_seen)
  );

  always_ff @(posedge eth_tx_clock) begin
    if (eth_tx_reset || control_seen) begin
      phy_count   <= '0;
      phy_reset_n <= 1'b0;
    end else if (phy_count != 16'(PHY_RESET_CYCLES)) begin
      phy_count <= phy_count + 16'd1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- management
  // No unit drives MDC or MDIO. The PHY takes its settings from its strap
  // pins, MDIO is left to the board pull-up and MDC is held low. MDIO gets a
  // buffer with its output disabled, because synthesis turns a bare 'z
  // assignment into an output driver.
  logic mdio_unused;

  assign phy_mdc = 1'b0;

  BB mdio_buffer (
    .I (1'b0),
    .T (1'b1),
    .O (mdio_unused),
    .B (phy_mdio)
  );

  // ============================================================================
  // Configuration flash and board
  // ============================================================================

  // MCLK reaches its dedicated pin through USRMCLK, driven from the first
  // clock after configuration, and idles low between commands.
  logic flash_clock;

  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

  // reconfigure_n is open drain, so a high output releases PROGRAMN
  tw_flash u_flash (
    .clock         (dp_clock),
    .reset         (control_reset[CONTROL_FLASH]),
    .request       (forward_request && forward_region == 2'd3),
    .write         (forward_write),
    .address       (forward_address),
    .write_data    (forward_write_data),
    .error         (flash_error),
    .read_data     (flash_read_data),
    .flash_clock   (flash_clock),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .reconfigure_n (reconfigure_n)
  );

  // ---------------------------------------------------------------- status LEDs
  always_ff @(posedge dp_clock) begin
    led <= {chain_enable[1] && !chain_b_reset[CHAIN_OWN],
            chain_enable[0] && !chain_a_reset[CHAIN_OWN],
            link_trained[1], link_trained[0], &pll_ready};
  end

  // grid_active is read through STATUS inside the control block
  /* verilator lint_off UNUSEDSIGNAL */
  logic grid_unused;
  assign grid_unused = grid_active;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
