// ============================================================================
// tw_eth_tb.sv : RGMII PHY and host model for the Ethernet block
// ============================================================================

`timescale 1ps / 1ps

module tw_eth_tb;

  import tw_eth_pkg::*;

  // ---------------------------------------------------------------- host and device
  localparam logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP    = {8'd192, 8'd168, 8'd10, 8'd1};
  localparam logic [15:0] HOST_PORT  = 16'h6000;
  localparam logic [15:0] IMAGE_PORT = 16'h5500;
  localparam logic [31:0] OTHER_IP   = {8'd192, 8'd168, 8'd10, 8'd99};

  localparam int FLASH_BASE   = 'h4000;
  localparam int SILENT_BASE  = 'hF000;

  typedef byte unsigned bytes_t[$];

  logic [31:0] no_words [$];
  logic [31:0] busy_word [$] = '{32'h0000_0001};

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ns  FAIL  %s", $time / 1000, message);
  endfunction

  function automatic void expect_true(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // ---------------------------------------------------------------- clocks
  // RXC runs 250 ppm fast against the transmit clock
  logic dp_clock = 1'b0, eth_tx_clock = 1'b0, eth_txc_clock = 1'b0, rgmii_rxc = 1'b0;

  always #5555 dp_clock = ~dp_clock;
  always #4000 eth_tx_clock = ~eth_tx_clock;
  initial begin
    #2000;
    forever #4000 eth_txc_clock = ~eth_txc_clock;
  end
  always #3999 rgmii_rxc = ~rgmii_rxc;

  logic eth_rx_reset = 1'b1, eth_tx_reset = 1'b1, control_reset = 1'b1;

  // ---------------------------------------------------------------- device
  logic [3:0]   rgmii_rxd = '0;
  logic         rgmii_rx_ctl = 1'b0;
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;

  logic         register_request, register_write, register_done, register_error;
  logic [23:0]  register_address;
  logic [31:0]  register_write_data, register_read_data;

  logic [1:0]   line_valid = '0, line_ready, line_first = '0, line_last = '0;
  logic [7:0]   line_data [2];
  logic [127:0] line_header [2];
  logic         rx_frame_good, rx_frame_dropped;

  tw_ethernet dut (
    .eth_rx_clock        (rgmii_rxc),
    .eth_rx_reset        (eth_rx_reset),
    .eth_tx_clock        (eth_tx_clock),
    .eth_txc_clock  (eth_txc_clock),
    .eth_tx_reset        (eth_tx_reset),
    .dp_clock            (dp_clock),
    .control_reset            (control_reset),
    .rgmii_rxd           (rgmii_rxd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .rgmii_txc           (rgmii_txc),
    .rgmii_txd           (rgmii_txd),
    .rgmii_tx_ctl        (rgmii_tx_ctl),
    .device_mac          (DEFAULT_MAC),
    .device_ip           (DEFAULT_IP),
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
  // Frame building
  // ============================================================================

  function automatic logic [31:0] fcs_of(input bytes_t data);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++) begin
        feedback = data[i][b] ^ crc[0];
        crc      = crc >> 1;
        if (feedback) crc = crc ^ 32'hEDB8_8320;
      end
    return ~crc;
  endfunction

  function automatic void put(ref bytes_t frame, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t frame);
    logic [31:0] sum;
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      if (i != 24) sum += {frame[i], frame[i+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic bytes_t udp_frame(input logic [47:0] destination_mac, source_mac,
                                       input logic [31:0] source_ip, destination_ip,
                                       input logic [15:0] source_port, destination_port,
                                       input logic [15:0] identification, input bytes_t payload);
    bytes_t      frame;
    logic [15:0] checksum;
    put(frame, destination_mac, 6);
    put(frame, source_mac, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 64'(payload.size() + 28), 2);
    put(frame, identification, 2);
    put(frame, 16'h4000, 2);
    put(frame, 16'h4011, 2);
    put(frame, 16'h0000, 2);
    put(frame, source_ip, 4);
    put(frame, destination_ip, 4);
    put(frame, source_port, 2);
    put(frame, destination_port, 2);
    put(frame, 64'(payload.size() + 8), 2);
    put(frame, 16'h0000, 2);
    checksum  = ip_checksum(frame);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  function automatic bytes_t padded(input bytes_t frame);
    bytes_t result = frame;
    while (result.size() < MIN_FRAME) result.push_back(8'h00);
    return result;
  endfunction

  function automatic bytes_t command_frame(input logic [15:0] sequence_number, input logic [7:0] opcode,
                                           input int count, input logic [31:0] address,
                                           input logic [31:0] words [$],
                                           input logic [31:0] destination_ip = DEFAULT_IP);
    bytes_t payload;
    put(payload, MAGIC, 2);
    put(payload, sequence_number, 2);
    put(payload, opcode, 1);
    put(payload, 0, 1);
    put(payload, 64'(count), 2);
    put(payload, address, 4);
    put(payload, IMAGE_PORT, 2);
    put(payload, 0, 2);
    foreach (words[i]) put(payload, words[i], 4);
    return udp_frame(DEFAULT_MAC, HOST_MAC, HOST_IP, destination_ip, HOST_PORT, COMMAND_PORT,
                     16'h1234, payload);
  endfunction

  function automatic bytes_t ack_frame(input logic [15:0] sequence_number, input logic [7:0] opcode,
                                       input logic [7:0] status, input int done,
                                       input logic [31:0] address, input logic [31:0] words [$]);
    bytes_t payload;
    put(payload, MAGIC, 2);
    put(payload, sequence_number, 2);
    put(payload, opcode | OPCODE_ACK, 1);
    put(payload, status, 1);
    put(payload, 64'(done), 2);
    put(payload, address, 4);
    put(payload, 0, 4);
    foreach (words[i]) put(payload, words[i], 4);
    return padded(udp_frame(HOST_MAC, DEFAULT_MAC, DEFAULT_IP, HOST_IP, COMMAND_PORT, HOST_PORT,
                            sequence_number, payload));
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target_ip);
    bytes_t frame;
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 64'h0806_0001_0800_0604, 8);
    put(frame, 16'h0001, 2);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 48'h0, 6);
    put(frame, target_ip, 4);
    return padded(frame);
  endfunction

  function automatic bytes_t arp_reply();
    bytes_t frame;
    put(frame, HOST_MAC, 6);
    put(frame, DEFAULT_MAC, 6);
    put(frame, 64'h0806_0001_0800_0604, 8);
    put(frame, 16'h0002, 2);
    put(frame, DEFAULT_MAC, 6);
    put(frame, DEFAULT_IP, 4);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    return padded(frame);
  endfunction

  function automatic string hex_of(input bytes_t frame, input int first, input int count);
    string text = "";
    for (int i = first; i < first + count && i < frame.size(); i++)
      text = {text, $sformatf("%02x", frame[i])};
    return text;
  endfunction

  function automatic bit same(input bytes_t got, input bytes_t want, input string what);
    checks++;
    if (got.size() != want.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", what, got.size(), want.size()));
      return 0;
    end
    foreach (want[i])
      if (got[i] !== want[i]) begin
        fail($sformatf("%s: byte %0d is %02x, expected %02x (got %s, want %s)", what, i, got[i],
                       want[i], hex_of(got, i - (i % 16), 16), hex_of(want, i - (i % 16), 16)));
        return 0;
      end
    return 1;
  endfunction

  // ============================================================================
  // PHY receive side: host to device
  // ============================================================================

  // Data changes a quarter cycle after each RXC edge, as a PHY with its
  // receive clock delay enabled would place it.
  task automatic phy_send(input bytes_t frame, input bit bad_fcs = 0, input int error_at = -1,
                          input int cut_at = 0);
    bytes_t      serial;
    logic [31:0] fcs;
    if (cut_at > 0) frame = frame[0:cut_at-1];
    frame = padded(frame);
    fcs   = fcs_of(frame);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    repeat (7) serial.push_back(8'h55);
    serial.push_back(8'hD5);
    foreach (frame[i]) serial.push_back(frame[i]);
    for (int i = 0; i < 4; i++) serial.push_back(fcs[8*i +: 8]);
    foreach (serial[i]) begin
      @(negedge rgmii_rxc);
      #1000;
      rgmii_rxd    = serial[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #1000;
      rgmii_rxd    = serial[i][7:4];
      rgmii_rx_ctl = !(error_at >= 0 && i == error_at + 8);
    end
    @(negedge rgmii_rxc);
    #1000;
    rgmii_rxd    = '0;
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(posedge rgmii_rxc);
  endtask

  // ============================================================================
  // PHY transmit side: device to host
  // ============================================================================

  bytes_t control_frames[$];
  int     image_packets = 0, cut_frames = 0, short_gaps = 0;
  bit     tx_cut_allowed = 0;

  initial begin
    bytes_t      serial, frame;
    logic [3:0]  low;
    logic        enable;
    int          idle;
    logic [31:0] fcs;
    idle = 100;
    forever begin
      @(posedge rgmii_txc);
      low    = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      if (enable) begin
        if (serial.size() == 0 && idle < 12) short_gaps++;
        serial.push_back({rgmii_txd, low});
      end else if (serial.size() != 0) begin
        checks++;
        idle = 0;
        frame = serial;
        serial  = {};
        if (frame.size() < 72 || hex_of(frame, 0, 8) != "55555555555555d5") begin
          if (tx_cut_allowed) cut_frames++;
          else fail($sformatf("malformed transmit frame of %0d bytes", frame.size()));
        end else begin
          frame = frame[8:$];
          fcs   = {frame[$], frame[$-1], frame[$-2], frame[$-3]};
          frame = frame[0:$-4];
          if (fcs !== fcs_of(frame)) begin
            if (tx_cut_allowed) cut_frames++;
            else fail("transmit frame with a bad FCS");
          end else if (frame.size() > 44 && {frame[12], frame[13]} == 16'h0800
                       && {frame[36], frame[37]} == IMAGE_PORT)
            check_image(frame);
          else
            control_frames.push_back(frame);
        end
      end else
        idle++;
    end
  end

  task automatic expect_control(input bytes_t want, input string what, input int timeout_us = 200);
    bytes_t got;
    for (int t = 0; t < timeout_us * 10 && control_frames.size() == 0; t++) #100000;
    checks++;
    if (control_frames.size() == 0) begin
      fail($sformatf("%s: no answer", what));
      return;
    end
    got = control_frames.pop_front();
    void'(same(got, want, what));
  endtask

  task automatic expect_silence(input string what, input int wait_us = 60);
    #(wait_us * 1000000);
    checks++;
    if (control_frames.size() != 0) begin
      fail($sformatf("%s: unexpected frame %s", what, hex_of(control_frames[0], 0, 48)));
      control_frames = {};
    end
  endtask

  // ============================================================================
  // Register file stub on the dp side
  // ============================================================================

  logic [31:0] registers [FLASH_BASE];
  int          bus_delay;
  bit          bus_busy = 0, bus_was_write = 0;
  logic [23:0] bus_address;
  logic [31:0] bus_data;
  int          bus_requests = 0;

  initial foreach (registers[i]) registers[i] = 32'hDEAD_0000 | i;

  always @(posedge dp_clock) begin
    register_done      <= 1'b0;
    register_error     <= 1'b0;
    register_read_data <= 32'hX;
    if (register_request) begin
      bus_requests++;
      if (bus_busy) fail("register request while one is outstanding");
      bus_busy      = register_address != 24'(SILENT_BASE);
      bus_delay     = $urandom_range(0, 3);
      bus_was_write = register_write;
      bus_address   = register_address;
      bus_data      = register_write_data;
    end else if (bus_busy) begin
      if (bus_delay == 0) begin
        bus_busy      = 0;
        register_done <= 1'b1;
        if (bus_address < 24'(FLASH_BASE)) begin
          if (bus_was_write) registers[bus_address[13:0]] = bus_data;
          else               register_read_data <= registers[bus_address[13:0]];
        end else if (bus_address < 24'(FLASH_BASE + 16) && !bus_was_write)
          register_read_data <= 32'h0000_0001;
        else
          register_error <= 1'b1;
      end else
        bus_delay--;
    end
    if (control_reset) bus_busy = 0;
  end

  // ============================================================================
  // Image lines on the dp side
  // ============================================================================

  int          lines_sent [2] = '{0, 0};
  int          fragment_mask [int];
  bit          may_lose [int];
  int          last_packet [2] = '{-1, -1};
  bit          reset_seen [2] = '{0, 0};
  bit          images_expected = 0;
  int          stall_percent = 30;
  longint      backpressure_cycles = 0;
  int          lost_fragments = 0;

  function automatic logic [7:0] pixel(input int polarization, input int line, input int column);
    logic [31:0] mix;
    mix = 32'(line) * 32'd2654435761 ^ 32'(column) * 32'd40503 ^ 32'(polarization) * 32'd97;
    return mix[23:16] ^ mix[7:0];
  endfunction

  function automatic logic [127:0] header_of(input int line);
    logic [127:0] header = '0;
    header[LH_LINE +: 32]     = 32'(line);
    header[LH_SUBSWATH +: 2]  = 2'(line % 4);
    header[LH_LOOKS +: 8]     = 8'(1 + line % 5);
    header[LH_MISSING +: 8]   = 8'(line % 3 == 0 ? 1 : 0);
    header[LH_REPLACED +: 16] = 16'(line % 4 == 1 ? 3 * line : 0);
    header[LH_VERSION +: 8]   = 8'(line / 7);
    header[LH_ECHO +: 32]     = 32'(line) * 32'd977 + 32'h8000_0000;
    header[93]                = 1'b1;
    return header;
  endfunction

  function automatic int key_of(input int polarization, input int line);
    return polarization * 65536 + line;
  endfunction

  // Every received image packet is rebuilt from the line's own content
  function automatic void check_image(input bytes_t frame);
    int          polarization, line, first_column, count, fragment, key, packet;
    bytes_t      payload, want;
    logic [7:0]  flags;
    logic [127:0] header;
    image_packets++;
    payload      = frame[42:$];
    polarization = payload[3];
    line         = {payload[4], payload[5], payload[6], payload[7]};
    first_column = {payload[12], payload[13]};
    count        = {payload[14], payload[15]};
    fragment     = payload[16];
    packet       = {payload[28], payload[29], payload[30], payload[31]};
    key          = key_of(polarization, line);
    header       = header_of(line);
    checks++;
    if (polarization > 1 || !fragment_mask.exists(key)) begin
      fail($sformatf("image packet for unknown line %0d of polarization %0d", line, polarization));
      return;
    end
    if (!reset_seen[polarization] && packet != last_packet[polarization] + 1)
      fail($sformatf("polarization %0d packet number %0d after %0d", polarization, packet,
                     last_packet[polarization]));
    last_packet[polarization] = packet;
    reset_seen[polarization]  = 0;
    if (fragment_mask[key][fragment]) fail($sformatf("line %0d fragment %0d twice", line, fragment));
    fragment_mask[key][fragment] = 1'b1;
    flags = {5'd0, header[LH_REPLACED +: 16] != 0, header[LH_MISSING +: 8] != 0, 1'b0};
    put(want, MAGIC, 2);
    put(want, KIND_IMAGE, 1);
    put(want, 64'(polarization), 1);
    put(want, 64'(line), 4);
    put(want, header[LH_ECHO +: 32], 4);
    put(want, 64'(fragment * FRAGMENT_PIXELS), 2);
    put(want, FRAGMENT_PIXELS, 2);
    put(want, 64'(fragment), 1);
    put(want, LINE_FRAGMENTS, 1);
    put(want, 64'(header[LH_SUBSWATH +: 2]), 1);
    put(want, flags, 1);
    put(want, header[LH_LOOKS +: 8], 1);
    put(want, header[LH_MISSING +: 8], 1);
    put(want, header[LH_REPLACED +: 16], 2);
    put(want, header[LH_VERSION +: 8], 1);
    put(want, 0, 3);
    put(want, 64'(packet), 4);
    for (int c = 0; c < FRAGMENT_PIXELS; c++)
      want.push_back(pixel(polarization, line, fragment * FRAGMENT_PIXELS + c));
    want = udp_frame(HOST_MAC, DEFAULT_MAC, DEFAULT_IP, HOST_IP, COMMAND_PORT, IMAGE_PORT,
                     16'(packet), want);
    void'(same(frame, want, $sformatf("image packet of line %0d, polarization %0d, fragment %0d",
                                      line, polarization, fragment)));
    if (first_column != fragment * FRAGMENT_PIXELS || count != FRAGMENT_PIXELS)
      fail("image fragment position");
  endfunction

  // A line stopped short of its last column stands for one cut by a chain
  // reset, and a line started past column 0 for the tail after a control
  // reset.
  task automatic send_line(input int polarization, input int line, input int start = 0,
                           input int stop = LINE_PIXELS);
    int key = key_of(polarization, line);
    for (int column = start; column < stop; column++) begin
      @(negedge dp_clock);
      while ($urandom_range(0, 99) < stall_percent) begin
        line_valid[polarization] = 1'b0;
        @(negedge dp_clock);
      end
      line_valid[polarization]  = 1'b1;
      line_data[polarization]   = pixel(polarization, line, column);
      line_first[polarization]  = column == 0;
      line_last[polarization]   = column == LINE_PIXELS - 1;
      line_header[polarization] = column == 0 ? header_of(line) : 128'hX;
      while (!line_ready[polarization]) begin
        backpressure_cycles++;
        @(negedge dp_clock);
      end
      if (column == 0) begin
        fragment_mask[key] = 0;
        may_lose[key]      = !images_expected;
      end
    end
    @(negedge dp_clock);
    line_valid[polarization] = 1'b0;
    if (stop == LINE_PIXELS) lines_sent[polarization]++;
  endtask

  // Only the fragments completed before the cut may leave
  int cut_masks [int];

  task automatic send_cut_line(input int polarization, input int line, input int stop);
    int key = key_of(polarization, line);
    send_line(polarization, line, 0, stop);
    may_lose[key]  = 1;
    cut_masks[key] = (1 << (stop / FRAGMENT_PIXELS)) - 1;
  endtask

  task automatic send_lines(input int polarization, input int first, input int count);
    for (int line = first; line < first + count; line++) send_line(polarization, line);
  endtask

  // No port takes a transfer while the logic behind it is in reset
  always @(negedge dp_clock)
    if ((control_reset || eth_tx_reset) && line_ready != 2'b00) fail("line_ready high during reset");

  function automatic void mark_open_lines();
    foreach (fragment_mask[key])
      if (fragment_mask[key] != 3'b111) may_lose[key] = 1;
    reset_seen = '{1, 1};
  endfunction

  // ============================================================================
  // Host commands
  // ============================================================================

  typedef logic [31:0] words_t[$];

  function automatic words_t pattern(input int count, input int seed);
    words_t words;
    for (int i = 0; i < count; i++) words.push_back(32'(seed) * 32'h0101_0101 + 32'(i) * 32'h0001_0003);
    return words;
  endfunction

  function automatic words_t registers_at(input int address, input int count);
    words_t words;
    for (int i = 0; i < count; i++) words.push_back(registers[address + i]);
    return words;
  endfunction

  task automatic write_block(input logic [15:0] sequence_number, input int address, input words_t words,
                             input string what);
    phy_send(command_frame(sequence_number, OPCODE_WRITE, words.size(), 32'(address), words));
    expect_control(ack_frame(sequence_number, OPCODE_WRITE, STATUS_DONE, words.size(), 32'(address), no_words),
                   what);
    checks++;
    if (registers_at(address, words.size()) != words) fail($sformatf("%s: register contents", what));
  endtask

  task automatic read_block(input logic [15:0] sequence_number, input int address, input int count,
                            input string what);
    words_t want = registers_at(address, count);
    phy_send(command_frame(sequence_number, OPCODE_READ, count, 32'(address), no_words));
    expect_control(ack_frame(sequence_number, OPCODE_READ, STATUS_DONE, count, 32'(address), want), what);
  endtask

  task automatic release_reset(ref logic reset, ref logic clock);
    @(posedge clock);
    #100 reset = 1'b0;
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    words_t saved, words;
    bytes_t frame;

    line_data   = '{8'h00, 8'h00};
    line_header = '{128'h0, 128'h0};
    #200000;
    fork
      release_reset(eth_rx_reset, rgmii_rxc);
      release_reset(eth_tx_reset, eth_tx_clock);
      release_reset(control_reset, dp_clock);
    join
    #2000000;

    // ---------------------------------------------------------------- ARP
    phy_send(arp_request(DEFAULT_IP));
    expect_control(arp_reply(), "ARP reply");
    phy_send(arp_request(OTHER_IP));
    expect_silence("ARP request for another address");

    // ---------------------------------------------------------------- register writes and reads
    write_block(1, 'h10, pattern(16, 1), "write block of 16");
    read_block(2, 'h10, 16, "read block of 16");
    read_block(3, 'h0, 1, "read of one word");

    // ---------------------------------------------------------------- repeated packet
    saved = registers_at('h10, 16);
    write_block(1, 'h10, pattern(16, 1), "repeated write block");
    checks++;
    if (registers_at('h10, 16) != saved) fail("repeated write changed the registers");

    // ---------------------------------------------------------------- lost command and lost acknowledgement
    phy_send(command_frame(4, OPCODE_WRITE, 8, 'h40, pattern(8, 4)), 1, -1, 30);
    expect_silence("command cut on the wire", 20);
    write_block(4, 'h40, pattern(8, 4), "write block repeated after a lost command");
    phy_send(command_frame(5, OPCODE_WRITE, 8, 'h40, pattern(8, 5)));
    #60000000;
    control_frames = {};
    write_block(5, 'h40, pattern(8, 5), "write block after a lost acknowledgement");

    // ---------------------------------------------------------------- bad frames
    saved = registers_at('h40, 8);
    phy_send(command_frame(6, OPCODE_WRITE, 8, 'h40, pattern(8, 6)), 1);
    expect_silence("bad FCS");
    phy_send(command_frame(6, OPCODE_WRITE, 8, 'h40, pattern(8, 6)), 0, 30);
    expect_silence("receive error");
    checks++;
    if (registers_at('h40, 8) != saved) fail("dropped frame changed the registers");
    phy_send(command_frame(6, OPCODE_WRITE, 8, 'h40, pattern(8, 6), OTHER_IP));
    expect_silence("command for another address");
    frame = command_frame(6, OPCODE_WRITE, 8, 'h40, pattern(8, 6));
    frame[24] ^= 8'h01;
    phy_send(frame);
    expect_silence("bad IP header checksum");

    // ---------------------------------------------------------------- refused, malformed, unanswered
    phy_send(command_frame(7, OPCODE_WRITE, 4, FLASH_BASE - 2, pattern(4, 7)));
    words = pattern(4, 7);
    expect_control(ack_frame(7, OPCODE_WRITE, STATUS_REFUSED, 2, FLASH_BASE - 2, no_words), "write into the busy flash registers");
    checks++;
    if (registers_at(FLASH_BASE - 2, 2) != words[0:1]) fail("words before the refused one");
    phy_send(command_frame(8, OPCODE_READ, 1, FLASH_BASE, no_words));
    expect_control(ack_frame(8, OPCODE_READ, STATUS_DONE, 1, FLASH_BASE, busy_word), "flash status read");
    phy_send(command_frame(9, 8'h07, 1, 'h10, no_words));
    expect_control(ack_frame(9, 8'h07, STATUS_MALFORMED, 0, 'h10, no_words), "unknown opcode");
    phy_send(command_frame(10, OPCODE_READ, 0, 'h10, no_words));
    expect_control(ack_frame(10, OPCODE_READ, STATUS_MALFORMED, 0, 'h10, no_words), "zero count");
    phy_send(command_frame(11, OPCODE_READ, 2, 'hFFFFFF, no_words));
    expect_control(ack_frame(11, OPCODE_READ, STATUS_MALFORMED, 0, 'hFFFFFF, no_words), "block past the address space");
    phy_send(command_frame(12, OPCODE_READ, 1, 'h20000, no_words));
    expect_control(ack_frame(12, OPCODE_READ, STATUS_REFUSED, 0, 'h20000, no_words), "unmapped address");
    phy_send(command_frame(13, OPCODE_READ, 2, SILENT_BASE, no_words));
    expect_control(ack_frame(13, OPCODE_READ, STATUS_NO_ANSWER, 0, SILENT_BASE, no_words), "unanswered read");

    // ---------------------------------------------------------------- largest blocks
    write_block(14, 'h100, pattern(MAX_WORDS, 14), "write block of 364");
    read_block(15, 'h100, MAX_WORDS, "read block of 364");
    phy_send(command_frame(16, OPCODE_READ, MAX_WORDS + 1, 'h100, no_words));
    expect_control(ack_frame(16, OPCODE_READ, STATUS_MALFORMED, 0, 'h100, no_words), "read block of 365");

    // ---------------------------------------------------------------- image lines with commands between
    images_expected = 1;
    fork
      send_lines(0, 100, 6);
      send_lines(1, 200, 6);
      begin
        #100000000;
        read_block(17, 'h10, 16, "read block during image traffic");
        write_block(18, 'h80, pattern(32, 18), "write block during image traffic");
      end
    join
    #200000000;
    stall_percent = 0;
    fork
      send_lines(0, 106, 3);
      send_lines(1, 206, 3);
    join

    // ---------------------------------------------------------------- transmit reset in mid-traffic
    stall_percent = 10;
    fork
      send_lines(0, 110, 5);
      send_lines(1, 210, 5);
      begin
        #150000000;
        @(posedge dp_clock);
        #10;
        tx_cut_allowed = 1;
        eth_tx_reset   = 1'b1;
        mark_open_lines();
        #300000;
        release_reset(eth_tx_reset, eth_tx_clock);
        #20000000;
        tx_cut_allowed = 0;
      end
    join
    #100000000;
    read_block(19, 'h80, 32, "read block after the transmit reset");

    // ---------------------------------------------------------------- receive reset in mid-frame
    fork
      phy_send(command_frame(20, OPCODE_WRITE, 64, 'h200, pattern(64, 20)));
      begin
        #1500000;
        eth_rx_reset = 1'b1;
        #100000;
        release_reset(eth_rx_reset, rgmii_rxc);
      end
    join
    expect_silence("command cut by the receive reset");
    eth_rx_reset = 1'b1;
    #100000;
    @(posedge rgmii_rxc);
    #100 eth_rx_reset = 1'b0;
    phy_send(command_frame(21, OPCODE_READ, 4, 'h10, no_words));
    expect_control(ack_frame(21, OPCODE_READ, STATUS_DONE, 4, 'h10, registers_at('h10, 4)),
                   "command in the first cycle after the receive reset");

    // ---------------------------------------------------------------- control reset in mid-traffic
    fork
      send_lines(0, 120, 2);
      begin
        #40000000;
        @(posedge dp_clock);
        #10;
        tx_cut_allowed  = 1;
        control_reset        = 1'b1;
        images_expected = 0;
        mark_open_lines();
        #300000;
        @(posedge dp_clock);
        #100 control_reset = 1'b0;
        send_lines(1, 220, 1);
      end
    join
    tx_cut_allowed = 0;
    read_block(22, 'h10, 4, "command after the control reset");
    images_expected = 1;
    fork
      send_lines(0, 130, 2);
      send_lines(1, 230, 2);
    join
    #200000000;

    // ---------------------------------------------------------------- lines cut by a chain reset
    // Each cut line is followed by whole lines, which must leave in three
    // fragments from column 0. The cuts fall inside fragment 0, exactly at
    // the end of fragment 0, inside fragment 1 and one pixel before the end
    // of the line, where the next line follows at once.
    stall_percent = 20;
    fork
      begin
        send_cut_line(0, 140, 500);
        #20000000;
        send_lines(0, 141, 1);
        send_cut_line(0, 142, FRAGMENT_PIXELS);
        #20000000;
        send_lines(0, 143, 1);
      end
      begin
        send_cut_line(1, 240, FRAGMENT_PIXELS + 300);
        #20000000;
        send_lines(1, 241, 1);
        send_cut_line(1, 242, LINE_PIXELS - 1);
        send_lines(1, 243, 1);
      end
    join
    #100000000;

    // A control reset leaves the packetizer dropping the tail of line 150,
    // and a chain reset cuts that tail too
    fork
      send_line(0, 150, 0, 600);
      begin
        #2000000;
        @(posedge dp_clock);
        #10;
        control_reset   = 1'b1;
        images_expected = 0;
        mark_open_lines();
        #300000;
        @(posedge dp_clock);
        #100 control_reset = 1'b0;
      end
    join
    send_line(0, 150, 600, 1800);
    read_block(23, 'h10, 4, "command after the second control reset");
    images_expected = 1;
    send_lines(0, 151, 2);
    #100000000;

    // ---------------------------------------------------------------- image summary
    begin
      static int complete = 0, partial = 0;
      foreach (cut_masks[key]) begin
        checks++;
        if (fragment_mask[key] != cut_masks[key])
          fail($sformatf("line %0d of polarization %0d cut by a chain reset, fragments %b, expected %b",
                         key % 65536, key / 65536, fragment_mask[key][2:0], cut_masks[key][2:0]));
      end
      foreach (fragment_mask[key]) begin
        checks++;
        if (fragment_mask[key] == 3'b111) complete++;
        else if (may_lose[key]) begin
          partial++;
          for (int f = 0; f < 3; f++) if (!fragment_mask[key][f]) lost_fragments++;
        end else
          fail($sformatf("line %0d of polarization %0d incomplete, fragments %b", key % 65536,
                         key / 65536, fragment_mask[key][2:0]));
      end
      $display("image lines complete %0d, lost to resets %0d (%0d fragments), packets %0d",
               complete, partial, lost_fragments, image_packets);
      $display("back-pressure cycles %0d, cut frames at resets %0d, register requests %0d",
               backpressure_cycles, cut_frames, bus_requests);
      $display("lines cut by chain resets %0d", cut_masks.size());
      expect_true(backpressure_cycles > 0, "image lines were never back-pressured");
      expect_true(short_gaps == 0, "interframe gap under 12 bytes");
    end
    expect_silence("end of run", 10);

    if (errors == 0) $display("PASS  %0d checks", checks);
    else             $display("FAIL  %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #10000000000;
    fail("simulation time limit");
    $display("FAIL  %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
