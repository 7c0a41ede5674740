// ============================================================================
// tw_top_host.sv : RGMII PHY, host and image line checker
// ============================================================================

`timescale 1ps / 1ps

module tw_top_host (
  input  logic       phy_reset_n,
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  // ---------------------------------------------------------------- addresses
  localparam logic [47:0] DEVICE_MAC   = 48'h02_54_57_00_00_01;
  localparam logic [31:0] DEVICE_IP    = {8'd192, 8'd168, 8'd10, 8'd20};
  localparam logic [15:0] DEVICE_PORT  = 16'h5457;
  localparam logic [47:0] HOST_MAC     = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP      = {8'd192, 8'd168, 8'd10, 8'd1};
  localparam logic [15:0] HOST_PORT    = 16'h6000;
  localparam logic [15:0] IMAGE_PORT   = 16'h5500;
  localparam logic [15:0] MAGIC        = 16'h5457;

  localparam int PIXELS     = 3072;
  localparam int FRAGMENT   = 1024;
  localparam int MAX_LINES  = 1024;

  typedef byte unsigned bytes_t[$];

  // ---------------------------------------------------------------- settings
  real ppm           = -140.0;
  int  ack_timeout_us = 400;
  int  retries        = 3;

  // Diagnosis only: report the first difference of every line and go on
  bit  keep_going     = 1'b0;

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ns  FAIL  %s", $time / 1000, message);
  endfunction

  function automatic void note(input string message);
    $display("%0t ns  NOTE  %s", $time / 1000, message);
  endfunction

  // ============================================================================
  // Frame building
  // ============================================================================

  // Fields of every width go through put(), which zero-extends them.
  /* verilator lint_off WIDTHEXPAND */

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

  function automatic logic [31:0] field(input bytes_t frame, input int offset, input int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[23:0], frame[offset + i]};
    return value;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t frame);
    logic [31:0] sum = '0;
    for (int i = 14; i < 34; i += 2) sum += 32'({frame[i], frame[i+1]});
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return ~sum[15:0];
  endfunction

  function automatic bytes_t command_frame(input logic [15:0] sequence_number,
                                           input logic [7:0] opcode, input int count,
                                           input logic [31:0] address,
                                           input logic [31:0] words [$]);
    bytes_t      frame;
    logic [15:0] checksum;
    int          payload = 16 + 4 * words.size();
    put(frame, DEVICE_MAC, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 64'(payload + 28), 2);
    put(frame, sequence_number, 2);
    put(frame, 16'h4000, 2);
    put(frame, 16'h4011, 2);
    put(frame, 16'h0000, 2);
    put(frame, HOST_IP, 4);
    put(frame, DEVICE_IP, 4);
    put(frame, HOST_PORT, 2);
    put(frame, DEVICE_PORT, 2);
    put(frame, 64'(payload + 8), 2);
    put(frame, 16'h0000, 2);
    checksum  = ip_checksum(frame);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put(frame, MAGIC, 2);
    put(frame, sequence_number, 2);
    put(frame, opcode, 1);
    put(frame, 0, 1);
    put(frame, 64'(count), 2);
    put(frame, address, 4);
    put(frame, IMAGE_PORT, 2);
    put(frame, 0, 2);
    foreach (words[i]) put(frame, words[i], 4);
    return frame;
  endfunction

  function automatic bytes_t arp_request();
    bytes_t frame;
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 64'h0806_0001_0800_0604, 8);
    put(frame, 16'h0001, 2);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 48'h0, 6);
    put(frame, DEVICE_IP, 4);
    return frame;
  endfunction

  /* verilator lint_on WIDTHEXPAND */

  // ============================================================================
  // PHY receive side, host to device
  // ============================================================================

  // Every delay below comes from a clock period or a fixed offset and is
  // never zero.
  /* verilator lint_off ZERODLY */
  real rxc_half;

  initial begin
    rgmii_rxc    = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = '0;
    #1500;
    forever begin
      rxc_half = 4000.0 / (1.0 + ppm * 1.0e-6);
      #(rxc_half) rgmii_rxc = ~rgmii_rxc;
    end
  end
  /* verilator lint_on ZERODLY */

  bytes_t send_queue [$];
  bit     sending       = 1'b0;
  bit     hold_sending  = 1'b0;
  int     frames_sent   = 0;

  // Data changes a quarter cycle after each RXC edge, as from a PHY with its
  // receive clock delay enabled.
  task automatic phy_send(input bytes_t frame);
    bytes_t      serial;
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = fcs_of(frame);
    repeat (7) serial.push_back(8'h55);
    serial.push_back(8'hD5);
    foreach (frame[i]) serial.push_back(frame[i]);
    for (int i = 0; i < 4; i++) serial.push_back(fcs[8*i +: 8]);
    foreach (serial[i]) begin
      if (i != 0) @(negedge rgmii_rxc);
      #1000;
      rgmii_rxd    = serial[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #1000;
      rgmii_rxd    = serial[i][7:4];
    end
    @(negedge rgmii_rxc);
    #1000;
    rgmii_rxd    = '0;
    rgmii_rx_ctl = 1'b0;
    frames_sent++;
    repeat (12) @(posedge rgmii_rxc);
  endtask

  initial begin
    bytes_t frame;
    forever begin
      @(negedge rgmii_rxc);
      if (send_queue.size() == 0 || hold_sending || phy_reset_n !== 1'b1) continue;
      frame   = send_queue.pop_front();
      sending = 1'b1;
      phy_send(frame);
      sending = 1'b0;
    end
  end

  // Sends a frame whose first nibble is taken on the next rising RXC edge,
  // bypassing the queue. Used to reach a port in its first cycle after reset.
  task automatic send_at_next_edge(input bytes_t frame);
    hold_sending = 1'b1;
    while (sending) @(posedge rgmii_rxc);
    phy_send(frame);
    hold_sending = 1'b0;
  endtask

  // ============================================================================
  // PHY transmit side, device to host
  // ============================================================================

  bytes_t acks [$];
  bytes_t arp_replies [$];
  int     frames_received = 0;
  int     cut_frames      = 0;
  real    cut_allowed_until = -1.0;

  initial begin
    bytes_t      serial, frame;
    logic [3:0]  low;
    logic        enable;
    logic [31:0] fcs;
    forever begin
      @(posedge rgmii_txc);
      low    = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      if (enable === 1'b1) begin
        serial.push_back({rgmii_txd, low});
      end else if (serial.size() != 0) begin
        frame  = serial;
        serial = {};
        frames_received++;
        if (frame.size() < 72 || field(frame, 0, 4) != 32'h5555_5555
            || field(frame, 4, 4) != 32'h5555_55D5) begin
          if ($realtime <= cut_allowed_until) cut_frames++;
          else fail($sformatf("transmit frame of %0d bytes without preamble", frame.size()));
        end else begin
          frame = frame[8:$];
          fcs   = {frame[$], frame[$-1], frame[$-2], frame[$-3]};
          frame = frame[0:$-4];
          if (fcs !== fcs_of(frame)) begin
            if ($realtime <= cut_allowed_until) cut_frames++;
            else fail($sformatf("transmit frame of %0d bytes with a bad FCS", frame.size()));
          end else
            dispatch(frame);
        end
      end
    end
  end

  function automatic void dispatch(input bytes_t frame);
    if (frame.size() >= 42 && field(frame, 12, 2) == 32'h0806) begin
      arp_replies.push_back(frame);
    end else if (frame.size() >= 58 && field(frame, 12, 2) == 32'h0800
                 && field(frame, 36, 2) == 32'(IMAGE_PORT)) begin
      image_packet(frame);
    end else if (frame.size() >= 58 && field(frame, 12, 2) == 32'h0800
                 && field(frame, 36, 2) == 32'(HOST_PORT)) begin
      acks.push_back(frame);
    end else begin
      fail($sformatf("unexpected frame of %0d bytes, type %04h", frame.size(), field(frame, 12, 2)));
    end
  endfunction

  // ============================================================================
  // Commands
  // ============================================================================

  logic [15:0] next_sequence = 16'h0100;
  int          commands      = 0;
  int          command_retries = 0;

  function automatic bit ack_matches(input bytes_t frame, input logic [15:0] sequence_number);
    return field(frame, 42, 2) == 32'(MAGIC) && field(frame, 44, 2) == 32'(sequence_number);
  endfunction

  // One command with retries under the same sequence number. Status 255 is
  // returned when no acknowledgement arrives at all.
  task automatic command(input logic [7:0] opcode, input logic [31:0] address, input int count,
                         input logic [31:0] words [$], output int status, output int done,
                         output logic [31:0] data [$]);
    logic [15:0] sequence_number;
    bytes_t      frame, reply;
    bit          found;
    int          expected_length;

    sequence_number = next_sequence;
    next_sequence   = next_sequence + 1;
    frame           = command_frame(sequence_number, opcode, count, address, words);
    status          = 255;
    done            = 0;
    data            = {};
    found           = 1'b0;
    commands++;

    for (int attempt = 0; attempt <= retries && !found; attempt++) begin
      if (attempt != 0) command_retries++;
      send_queue.push_back(frame);
      for (int t = 0; t < ack_timeout_us * 10 && !found; t++) begin
        foreach (acks[i])
          if (!found && ack_matches(acks[i], sequence_number)) begin
            reply = acks[i];
            acks.delete(i);
            found = 1'b1;
          end
        if (!found) #100000;
      end
    end
    if (!found) return;

    // acknowledgement fields
    checks++;
    status = int'(reply[47]);
    done   = int'(field(reply, 48, 2));
    if (field(reply, 0, 4) != HOST_MAC[47:16] || field(reply, 6, 4) != DEVICE_MAC[47:16]
        || field(reply, 26, 4) != DEVICE_IP || field(reply, 30, 4) != HOST_IP
        || field(reply, 34, 2) != 32'(DEVICE_PORT) || field(reply, 18, 2) != 32'(sequence_number)
        || reply[46] != (opcode | 8'h80) || field(reply, 50, 4) != address)
      fail($sformatf("acknowledgement of sequence %04h has wrong addressing or fields",
                     sequence_number));
    expected_length = 58 + ((opcode == 8'h02 && status == 0) ? 4 * done : 0);
    if (expected_length < 60) expected_length = 60;
    if (reply.size() != expected_length)
      fail($sformatf("acknowledgement of sequence %04h has %0d bytes, expected %0d",
                     sequence_number, reply.size(), expected_length));
    if (opcode == 8'h02)
      for (int i = 0; i < done && 58 + 4 * i + 3 < reply.size(); i++)
        data.push_back(field(reply, 58 + 4 * i, 4));
  endtask

  task automatic write_block(input logic [31:0] address, input logic [31:0] words [$],
                             output int status);
    int          done;
    logic [31:0] unused [$];
    command(8'h01, address, words.size(), words, status, done, unused);
    checks++;
    if (status == 0 && done != words.size())
      fail($sformatf("write block at %06h: %0d words done of %0d", address, done, words.size()));
  endtask

  task automatic read_block(input logic [31:0] address, input int count, output int status,
                            output logic [31:0] data [$]);
    int          done;
    logic [31:0] none [$];
    command(8'h02, address, count, none, status, done, data);
    checks++;
    if (status == 0 && (done != count || data.size() != count))
      fail($sformatf("read block at %06h: %0d words done of %0d", address, done, count));
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] value,
                            output int status);
    logic [31:0] words [$];
    words.push_back(value);
    write_block(address, words, status);
  endtask

  task automatic read_word(input logic [31:0] address, output int status,
                           output logic [31:0] value);
    logic [31:0] data [$];
    read_block(address, 1, status, data);
    value = (data.size() != 0) ? data[0] : 32'hX;
  endtask

  task automatic check_arp();
    bytes_t reply;
    send_queue.push_back(arp_request());
    for (int t = 0; t < 2000 && arp_replies.size() == 0; t++) #100000;
    checks++;
    if (arp_replies.size() == 0) begin
      fail("no ARP reply");
      return;
    end
    reply = arp_replies.pop_front();
    if (field(reply, 0, 4) != HOST_MAC[47:16] || field(reply, 20, 2) != 2
        || field(reply, 22, 4) != DEVICE_MAC[47:16] || field(reply, 28, 4) != DEVICE_IP
        || field(reply, 38, 4) != HOST_IP)
      fail("ARP reply with wrong fields");
  endtask

  // ============================================================================
  // Flash commands
  // ============================================================================

  localparam logic [31:0] FLASH_BUFFER  = 32'h004000;
  localparam logic [31:0] FLASH_ADDRESS = 32'h004040;
  localparam logic [31:0] FLASH_STATUS  = 32'h004042;

  // ADDRESS and COMMAND in one write block. The acknowledgement status and
  // the words done are returned, the operation may still run.
  task automatic flash_start(input logic [31:0] address, input logic [8:0] code,
                             output int status, output int done);
    logic [31:0] words [$];
    logic [31:0] unused [$];
    words = {address, 32'(code)};
    command(8'h01, FLASH_ADDRESS, 2, words, status, done, unused);
  endtask

  // A page, its address and a program or compare command in one block
  task automatic flash_page(input logic [31:0] address, input logic [31:0] page [64],
                            input logic [8:0] code, output int status, output int done);
    logic [31:0] words [$];
    logic [31:0] unused [$];
    foreach (page[i]) words.push_back(page[i]);
    words.push_back(address);
    words.push_back(32'(code));
    command(8'h01, FLASH_BUFFER, 66, words, status, done, unused);
  endtask

  // Polls FLASH_STATUS until the operation has ended. Status 255 means no
  // acknowledgement, 254 an operation still running after the poll limit.
  task automatic flash_wait(output logic [31:0] flash_status, output int status);
    for (int poll = 0; poll < 2000; poll++) begin
      read_word(FLASH_STATUS, status, flash_status);
      if (status != 0 || !flash_status[0]) return;
      #2000000;
    end
    status = 254;
  endtask

  // ============================================================================
  // Expected lines
  // ============================================================================

  logic [127:0] expected_header [2][MAX_LINES];
  byte unsigned expected_codes  [2][MAX_LINES * PIXELS];
  int           expected_count  [2] = '{0, 0};
  int           pending [2][4][$];

  function automatic int nibble(input byte character);
    if (character >= "0" && character <= "9") return int'(character) - int'("0");
    if (character >= "a" && character <= "f") return int'(character) - int'("a") + 10;
    if (character >= "A" && character <= "F") return int'(character) - int'("A") + 10;
    return -1;
  endfunction

  task automatic load_lines(input int polarization, input string path);
    int           handle, index, digit;
    logic [1:0]   subswath;
    string        text;
    logic [127:0] header;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open expected lines %s", path));
      return;
    end
    while ($fgets(text, handle) != 0) begin
      if (text.len() < 33 + 2 * PIXELS) continue;
      index = expected_count[polarization];
      if (index == MAX_LINES) begin
        fail("too many expected lines");
        break;
      end
      header = '0;
      for (int i = 0; i < 32; i++) begin
        digit = nibble(text[i]);
        if (digit < 0) fail($sformatf("%s: bad header digit in row %0d", path, index));
        header = {header[123:0], 4'(digit)};
      end
      for (int x = 0; x < PIXELS; x++)
        expected_codes[polarization][index * PIXELS + x] =
            8'({4'(nibble(text[33 + 2 * x])), 4'(nibble(text[34 + 2 * x]))});
      expected_header[polarization][index] = header;
      subswath = header[95:94];
      pending[polarization][subswath].push_back(index);
      expected_count[polarization]++;
    end
    $fclose(handle);
    note($sformatf("polarization %0d: %0d expected lines from %s", polarization,
                   expected_count[polarization], path));
  endtask

  // A polarization relaxed to the end is complete once a line with looks has
  // left after its reset, because a burst dropped by the reset is declared
  // missing only by a later burst of its subswath, which may lie past the
  // stimulus. Every other polarization needs every expected line.
  function automatic bit lines_complete();
    for (int p = 0; p < 2; p++) begin
      if (relaxed_from[p] >= 0.0 && relaxed_until[p] < 0.0) begin
        if (lines_after[p] == 0) return 1'b0;
        if (rejoin_expected[p] && lines_rejoined[p] == 0) return 1'b0;
        continue;
      end
      for (int s = 0; s < 4; s++)
        if (pending[p][s].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int outstanding(input int polarization);
    int count = 0;
    for (int s = 0; s < 4; s++) count += pending[polarization][s].size();
    return count;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ============================================================================
  // Image packets and line check
  // ============================================================================

  // A polarization is relaxed between relaxed_from and relaxed_until: lines
  // may be skipped, repeated or carry other looks there, as after a reset.
  real relaxed_from  [2] = '{-1.0, -1.0};
  real relaxed_until [2] = '{-1.0, -1.0};

  byte unsigned line_pixels   [2][PIXELS];
  int           fragment_next [2] = '{0, 0};
  logic [31:0]  line_number   [2];
  logic [31:0]  line_echo     [2];
  logic [7:0]   line_info     [2][7];
  int           last_packet   [2] = '{-1, -1};
  bit           restart_expected [2] = '{1'b0, 1'b0};
  bit           images_forbidden = 1'b0;
  int           last_line     [2][4] = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};

  int lines_received [2] = '{0, 0};
  int lines_matched  [2] = '{0, 0};
  int lines_extra    [2] = '{0, 0};
  int lines_skipped  [2] = '{0, 0};
  int lines_relaxed  [2] = '{0, 0};
  int lines_partial  [2] = '{0, 0};
  int image_packets  [2] = '{0, 0};
  int lines_after    [2] = '{0, 0};
  int lines_flagged  [2] = '{0, 0};
  int lines_near     [2] = '{0, 0};
  int nearest_limit  [2] = '{0, 0};
  int largest_step   [2] = '{0, 0};
  int lines_rejoined [2] = '{0, 0};
  bit flagged_seen   [2][4];
  bit rejoin_expected [2] = '{1'b0, 1'b0};
  real first_line_time [2] = '{-1.0, -1.0};

  // Arrival of each line for the rate harness
  int line_log = 0;

  // Polarization indices are int so that loop variables pass unchanged.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit relaxed(input int polarization);
    return $realtime >= relaxed_from[polarization] && relaxed_from[polarization] >= 0.0
           && (relaxed_until[polarization] < 0.0 || $realtime <= relaxed_until[polarization]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic void image_packet(input bytes_t frame);
    int          polarization, first, count, index, fragments, subswath, flags, packet;
    logic [31:0] line, echo;

    checks++;
    if (frame.size() != 1098 || field(frame, 0, 4) != HOST_MAC[47:16]
        || field(frame, 6, 4) != DEVICE_MAC[47:16] || field(frame, 26, 4) != DEVICE_IP
        || field(frame, 30, 4) != HOST_IP || field(frame, 34, 2) != 32'(DEVICE_PORT)
        || field(frame, 16, 2) != 32'd1084 || field(frame, 38, 2) != 32'd1064
        || field(frame, 42, 2) != 32'(MAGIC) || frame[44] != 8'h49) begin
      fail($sformatf("image packet of %0d bytes with wrong framing", frame.size()));
      return;
    end
    polarization = int'(frame[45]);
    line         = field(frame, 46, 4);
    echo         = field(frame, 50, 4);
    first        = int'(field(frame, 54, 2));
    count        = int'(field(frame, 56, 2));
    index        = int'(frame[58]);
    fragments    = int'(frame[59]);
    subswath     = int'(frame[60]);
    flags        = int'(frame[61]);
    packet       = int'(field(frame, 70, 4));
    if (polarization > 1) begin
      fail($sformatf("image packet with polarization %0d", polarization));
      return;
    end
    image_packets[polarization]++;

    // After control_reset no image packet may leave before the next command,
    // and packet numbers restart at zero.
    if (images_forbidden)
      fail($sformatf("polarization %0d: image packet %0d before the first command after control_reset",
                     polarization, packet));
    if (restart_expected[polarization]) begin
      checks++;
      if (packet != 0)
        fail($sformatf("polarization %0d: first packet after control_reset is number %0d",
                       polarization, packet));
      restart_expected[polarization] = 1'b0;
    end

    // packet numbers
    if (last_packet[polarization] >= 0 && packet != last_packet[polarization] + 1
        && !relaxed(polarization))
      fail($sformatf("polarization %0d: packet %0d follows packet %0d", polarization, packet,
                     last_packet[polarization]));
    last_packet[polarization] = packet;

    // fragment layout
    if (fragments != 3 || count != FRAGMENT || first != FRAGMENT * index || subswath > 3
        || flags[0] || flags[7:3] != 0
        || flags[1] != (frame[63] != 0) || flags[2] != (field(frame, 64, 2) != 0)) begin
      fail($sformatf("polarization %0d line %0d: fragment %0d with count %0d, first %0d, flags %02h",
                     polarization, line, index, count, first, flags));
      return;
    end
    if (index != fragment_next[polarization]
        || (index != 0 && (line != line_number[polarization] || echo != line_echo[polarization]))) begin
      if (relaxed(polarization)) begin
        lines_partial[polarization]++;
      end else begin
        fail($sformatf("polarization %0d line %0d: fragment %0d where fragment %0d of line %0d was due",
                       polarization, line, index, fragment_next[polarization],
                       line_number[polarization]));
      end
      fragment_next[polarization] = 0;
      if (index != 0) return;
    end
    if (index == 0) begin
      line_number[polarization] = line;
      line_echo[polarization]   = echo;
      for (int i = 0; i < 7; i++) line_info[polarization][i] = frame[60 + i];
    end
    for (int x = 0; x < FRAGMENT; x++) line_pixels[polarization][first + x] = frame[74 + x];
    fragment_next[polarization] = (index + 1) % 3;
    if (index == 2) line_done(polarization);
  endfunction

  // The reserved bits and bit 93 of the expected header have no field in
  // the image packet, so they stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void line_done(input int polarization);
    int           subswath, index, line, expected_line;
    logic [127:0] want;
    logic [7:0]   looks, missing, version;
    logic [15:0]  replaced;
    bit           same_header;
    int           wrong;

    subswath = int'(line_info[polarization][0]);
    looks    = line_info[polarization][2];
    missing  = line_info[polarization][3];
    replaced = {line_info[polarization][4], line_info[polarization][5]};
    version  = line_info[polarization][6];
    line     = int'(line_number[polarization]);
    lines_received[polarization]++;
    if (first_line_time[polarization] < 0.0) first_line_time[polarization] = $realtime;
    if (relaxed_from[polarization] >= 0.0 && $realtime > relaxed_from[polarization] && looks != 0)
      lines_after[polarization]++;

    // A line without a missing burst after a flagged one of its subswath
    // can hold only bursts that were focused after the chain rejoined.
    if (relaxed_from[polarization] >= 0.0 && $realtime > relaxed_from[polarization]) begin
      if (missing != 0) begin
        lines_flagged[polarization]++;
        flagged_seen[polarization][subswath] = 1'b1;
      end else if (looks != 0 && flagged_seen[polarization][subswath]) begin
        lines_rejoined[polarization]++;
      end
    end
    if (line_log != 0)
      $fdisplay(line_log, "line %0d %0d %0d %0d %0d %0d %0d %0.0f", polarization, subswath, line,
                line_echo[polarization], looks, missing, replaced, $realtime);

    // order within the subswath
    if (line <= last_line[polarization][subswath] && !relaxed(polarization))
      fail($sformatf("polarization %0d subswath %0d: line %0d after line %0d", polarization,
                     subswath, line, last_line[polarization][subswath]));
    last_line[polarization][subswath] = line;

    // find the expected line
    forever begin
      if (pending[polarization][subswath].size() == 0) begin
        lines_extra[polarization]++;
        return;
      end
      index         = pending[polarization][subswath][0];
      want          = expected_header[polarization][index];
      expected_line = int'(want[127:96]);
      if (line == expected_line) break;
      if (relaxed(polarization)) begin
        if (line < expected_line) begin
          lines_relaxed[polarization]++;
          return;
        end
        void'(pending[polarization][subswath].pop_front());
        lines_skipped[polarization]++;
        continue;
      end
      fail($sformatf("polarization %0d subswath %0d: line %0d received, line %0d expected",
                     polarization, subswath, line, expected_line));
      if (!keep_going) $fatal(1, "first mismatch");
      if (line < expected_line) return;
      void'(pending[polarization][subswath].pop_front());
      lines_skipped[polarization]++;
    end
    void'(pending[polarization][subswath].pop_front());

    // header
    checks++;
    same_header = looks == want[87:80] && missing == want[79:72] && replaced == want[71:56]
                  && version == want[55:48] && line_echo[polarization] == want[31:0];
    if (!same_header) begin
      if (relaxed(polarization) && (missing != 0 || replaced != 0 || looks != want[87:80])) begin
        lines_relaxed[polarization]++;
        return;
      end
      fail($sformatf("polarization %0d subswath %0d line %0d: looks %0d missing %0d replaced %0d version %0d echo %0d, expected %0d %0d %0d %0d %0d",
                     polarization, subswath, line, looks, missing, replaced, version,
                     line_echo[polarization], want[87:80], want[79:72], want[71:56],
                     want[55:48], want[31:0]));
      if (!keep_going) $fatal(1, "first mismatch");
    end

    // A rejoined chain focuses the first burst of each subswath with the
    // host's centroid, so where nearest_limit is set a relaxed line with the
    // expected header may differ from the reference by that many codes.
    if (relaxed(polarization) && nearest_limit[polarization] > 0) begin
      int step;
      wrong = 0;
      for (int x = 0; x < PIXELS; x++) begin
        step = int'(line_pixels[polarization][x]) - int'(expected_codes[polarization][index * PIXELS + x]);
        if (step < 0) step = -step;
        if (step > largest_step[polarization]) largest_step[polarization] = step;
        if (step > nearest_limit[polarization]) wrong++;
      end
      checks++;
      if (wrong != 0)
        fail($sformatf("polarization %0d subswath %0d line %0d: %0d codes differ by more than %0d",
                       polarization, subswath, line, wrong, nearest_limit[polarization]));
      else
        lines_near[polarization]++;
      return;
    end

    // pixels
    wrong = 0;
    for (int x = 0; x < PIXELS; x++)
      if (line_pixels[polarization][x] != expected_codes[polarization][index * PIXELS + x]) begin
        if (wrong == 0)
          fail($sformatf("polarization %0d subswath %0d line %0d column %0d: code %02h, expected %02h",
                         polarization, subswath, line, x, line_pixels[polarization][x],
                         expected_codes[polarization][index * PIXELS + x]));
        if (!keep_going) $fatal(1, "first mismatch");
        wrong++;
      end
    if (wrong != 0) begin
      note($sformatf("polarization %0d subswath %0d line %0d: %0d of %0d codes differ", polarization,
                     subswath, line, wrong, PIXELS));
      return;
    end
    if (!same_header) return;
    lines_matched[polarization]++;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
