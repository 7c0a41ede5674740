// ============================================================================
// tw_eth_control.sv : ARP responder and register command engine
// ============================================================================

module tw_eth_control
  import tw_eth_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        host_reset,
  input  logic        tx_reset,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,

  // ---------------------------------------------------------------- receive queue
  input  logic        rx_empty,
  input  logic [12:0] rx_descriptor,
  output logic        rx_pop,
  output logic [12:0] rx_read_address,
  input  logic [7:0]  rx_read_data,

  // ---------------------------------------------------------------- transmit queue
  input  logic        tx_full,
  output logic        tx_push,
  output logic [11:0] tx_descriptor,
  output logic        tx_write_enable,
  output logic [11:0] tx_write_address,
  output logic [7:0]  tx_write_data,

  // ---------------------------------------------------------------- register bus
  output logic        register_request,
  output logic        register_write,
  output logic [23:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_done,
  input  logic [31:0] register_read_data,
  input  logic        register_error,

  // ---------------------------------------------------------------- image destination
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] image_port,
  output logic        host_known
);

  typedef enum logic [4:0] {
    IDLE, HEADER, MEASURE, DECODE, CLASSIFY, CLAIM, ARP_WRITE, FETCH, REQUEST, WAIT,
    STORE, ACK_WRITE, UDP_START, UDP_WAIT, PUSH, RELEASE
  } state_t;

  localparam int CAPTURE = UDP_OFFSET + COMMAND_HEADER;

  state_t      state;
  logic [1:0]  rx_slot;
  logic [10:0] frame_length;
  logic [10:0] read_offset;
  logic [10:0] write_offset;
  logic [7:0]  frame [CAPTURE];

  // ---------------------------------------------------------------- buffer reads
  // Read data arrives one clock after its address
  logic        fetch_valid;
  logic [5:0]  fetch_index;
  logic [2:0]  fetch_issued;

  assign rx_read_address = {rx_slot, read_offset};

  // ---------------------------------------------------------------- frame fields
  logic [47:0] destination_mac, source_mac, arp_sender_mac;
  logic [31:0] source_ip, destination_ip, arp_sender_ip, arp_target_ip, start_address;
  logic [15:0] ethertype, ip_length, udp_length, source_port, destination_port;
  logic [15:0] magic, sequence_number, word_count, requested_port;
  logic [7:0]  opcode;

  assign destination_mac  = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
  assign source_mac       = {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]};
  assign ethertype        = {frame[12], frame[13]};
  assign ip_length        = {frame[16], frame[17]};
  assign source_ip        = {frame[26], frame[27], frame[28], frame[29]};
  assign destination_ip   = {frame[30], frame[31], frame[32], frame[33]};
  assign source_port      = {frame[34], frame[35]};
  assign destination_port = {frame[36], frame[37]};
  assign udp_length       = {frame[38], frame[39]};
  assign magic            = {frame[42], frame[43]};
  assign sequence_number  = {frame[44], frame[45]};
  assign opcode           = frame[46];
  assign word_count       = {frame[48], frame[49]};
  assign start_address    = {frame[50], frame[51], frame[52], frame[53]};
  assign requested_port   = {frame[54], frame[55]};
  assign arp_sender_mac   = {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]};
  assign arp_sender_ip    = {frame[28], frame[29], frame[30], frame[31]};
  assign arp_target_ip    = {frame[38], frame[39], frame[40], frame[41]};

  // ---------------------------------------------------------------- header checks
  logic        for_device, broadcast;
  logic [16:0] ip_checksum;
  logic [7:0]  previous_byte;
  logic [24:0] address_end;
  logic [15:0] expected_payload;

  assign for_device   = destination_mac == device_mac;
  assign broadcast    = destination_mac == 48'hFFFF_FFFF_FFFF;
  assign address_end  = {1'b0, start_address[23:0]} + 25'(word_count);

  always_comb begin
    expected_payload = 16'(COMMAND_HEADER);
    if (opcode == OPCODE_WRITE) expected_payload = 16'(COMMAND_HEADER) + {word_count[13:0], 2'b00};
  end

  // ---------------------------------------------------------------- engine state
  logic        is_arp, is_command, format_ok, read_command;
  logic        lengths_ok, payload_ok, range_ok, checksum_ok;
  logic        final_word;
  logic [10:0] store_offset;

  logic [7:0]  status;
  logic [8:0]  words_done;
  logic [8:0]  words_total;
  logic [1:0]  byte_index;
  logic [31:0] word;
  logic [10:0] timeout;

  logic        udp_start, udp_write_enable, udp_done;
  logic [5:0]  udp_write_offset;
  logic [7:0]  udp_write_data;
  logic [10:0] udp_payload;
  logic        local_write;
  logic [7:0]  local_data;

  // Both follow words_done by a clock, which is early enough because
  // words_done never changes in the clock before they are used.
  always_ff @(posedge clock) begin
    final_word   <= words_done + 1'b1 == words_total;
    store_offset <= 11'(CAPTURE) + {words_done, 2'b00};
  end

  // ---------------------------------------------------------------- reply bytes
  logic [7:0] arp_byte, ack_byte;

  logic [7:0] arp_bytes [64];

  always_comb begin
    foreach (arp_bytes[i]) arp_bytes[i] = 8'h00;
    arp_bytes[0]  = arp_sender_mac[47:40];
    arp_bytes[1]  = arp_sender_mac[39:32];
    arp_bytes[2]  = arp_sender_mac[31:24];
    arp_bytes[3]  = arp_sender_mac[23:16];
    arp_bytes[4]  = arp_sender_mac[15:8];
    arp_bytes[5]  = arp_sender_mac[7:0];
    arp_bytes[6]  = device_mac[47:40];
    arp_bytes[7]  = device_mac[39:32];
    arp_bytes[8]  = device_mac[31:24];
    arp_bytes[9]  = device_mac[23:16];
    arp_bytes[10] = device_mac[15:8];
    arp_bytes[11] = device_mac[7:0];
    arp_bytes[12] = ETHERTYPE_ARP[15:8];
    arp_bytes[13] = ETHERTYPE_ARP[7:0];
    arp_bytes[15] = 8'h01;
    arp_bytes[16] = 8'h08;
    arp_bytes[18] = 8'h06;
    arp_bytes[19] = 8'h04;
    arp_bytes[21] = 8'h02;
    arp_bytes[22] = device_mac[47:40];
    arp_bytes[23] = device_mac[39:32];
    arp_bytes[24] = device_mac[31:24];
    arp_bytes[25] = device_mac[23:16];
    arp_bytes[26] = device_mac[15:8];
    arp_bytes[27] = device_mac[7:0];
    arp_bytes[28] = device_ip[31:24];
    arp_bytes[29] = device_ip[23:16];
    arp_bytes[30] = device_ip[15:8];
    arp_bytes[31] = device_ip[7:0];
    arp_bytes[32] = arp_sender_mac[47:40];
    arp_bytes[33] = arp_sender_mac[39:32];
    arp_bytes[34] = arp_sender_mac[31:24];
    arp_bytes[35] = arp_sender_mac[23:16];
    arp_bytes[36] = arp_sender_mac[15:8];
    arp_bytes[37] = arp_sender_mac[7:0];
    arp_bytes[38] = arp_sender_ip[31:24];
    arp_bytes[39] = arp_sender_ip[23:16];
    arp_bytes[40] = arp_sender_ip[15:8];
    arp_bytes[41] = arp_sender_ip[7:0];
  end

  assign arp_byte = arp_bytes[write_offset[5:0]];

  logic [3:0] ack_offset;

  assign ack_offset = 4'(write_offset - 11'(UDP_OFFSET));

  logic [7:0] ack_bytes [16];

  always_comb begin
    foreach (ack_bytes[i]) ack_bytes[i] = 8'h00;
    ack_bytes[0]  = MAGIC[15:8];
    ack_bytes[1]  = MAGIC[7:0];
    ack_bytes[2]  = sequence_number[15:8];
    ack_bytes[3]  = sequence_number[7:0];
    ack_bytes[4]  = opcode | OPCODE_ACK;
    ack_bytes[5]  = status;
    ack_bytes[6]  = 8'(words_done >> 8);
    ack_bytes[7]  = words_done[7:0];
    ack_bytes[8]  = start_address[31:24];
    ack_bytes[9]  = start_address[23:16];
    ack_bytes[10] = start_address[15:8];
    ack_bytes[11] = start_address[7:0];
  end

  assign ack_byte = ack_bytes[ack_offset];

  // ---------------------------------------------------------------- transmit buffer writes
  logic       tx_slot, tx_aborted, claim;
  logic [7:0] read_byte;

  always_comb
    case (byte_index)
      2'd0:    read_byte = word[31:24];
      2'd1:    read_byte = word[23:16];
      2'd2:    read_byte = word[15:8];
      default: read_byte = word[7:0];
    endcase

  always_comb begin
    local_write = 1'b0;
    local_data  = 8'h00;
    case (state)
      ARP_WRITE: begin local_write = 1'b1; local_data = arp_byte;  end
      ACK_WRITE: begin local_write = 1'b1; local_data = ack_byte;  end
      STORE:     begin local_write = 1'b1; local_data = read_byte; end
      default:   ;
    endcase
  end

  // Buffer writes are registered once more for timing. The push follows the
  // last header write by a clock, so it never overtakes a write.
  always_ff @(posedge clock or posedge reset)
    if (reset) tx_write_enable <= 1'b0;
    else       tx_write_enable <= udp_write_enable || local_write;

  always_ff @(posedge clock) begin
    tx_write_address <= udp_write_enable ? {tx_slot, 5'd0, udp_write_offset} : {tx_slot, write_offset};
    tx_write_data    <= udp_write_enable ? udp_write_data : local_data;
  end

  assign claim   = state == CLAIM && !tx_full && !tx_reset;
  assign tx_push = state == PUSH && !tx_aborted;

  // Lengths are registered, because words_done is stable for the sixteen
  // clocks of the acknowledgement header before either is used.
  always_ff @(posedge clock) begin
    udp_payload   <= 11'(COMMAND_HEADER) + (read_command ? {words_done, 2'b00} : 11'd0);
    tx_descriptor <= {tx_slot, is_arp ? 11'(UDP_OFFSET) : 11'(UDP_OFFSET + COMMAND_HEADER)
                               + (read_command ? {words_done, 2'b00} : 11'd0)};
  end

  // A transmit-path reset empties the queue under a packet being built, so
  // that packet is not pushed and the host retries.
  always_ff @(posedge clock)
    if (tx_reset) begin
      tx_slot    <= 1'b0;
      tx_aborted <= 1'b1;
    end else begin
      if (claim)   tx_aborted <= 1'b0;
      if (tx_push) tx_slot    <= ~tx_slot;
    end

  tw_eth_udp_header header_writer (
    .clock            (clock),
    .reset            (reset),
    .start            (udp_start),
    .destination_mac  (source_mac),
    .source_mac       (destination_mac),
    .source_ip        (destination_ip),
    .destination_ip   (source_ip),
    .source_port      (destination_port),
    .destination_port (source_port),
    .payload_length   (udp_payload),
    .identification   (sequence_number),
    .write_enable     (udp_write_enable),
    .write_offset     (udp_write_offset),
    .write_data       (udp_write_data),
    .done             (udp_done)
  );

  // ---------------------------------------------------------------- learned host
  always_ff @(posedge clock or posedge host_reset)
    if (host_reset) begin
      host_mac   <= '0;
      host_ip    <= '0;
      image_port <= '0;
      host_known <= 1'b0;
    end else if (state == CLASSIFY && is_command && format_ok) begin
      host_mac   <= source_mac;
      host_ip    <= source_ip;
      image_port <= requested_port;
      host_known <= 1'b1;
    end

  // ---------------------------------------------------------------- sequence
  assign udp_start = state == UDP_START;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state               <= IDLE;
      rx_slot             <= '0;
      frame_length        <= '0;
      read_offset         <= '0;
      write_offset        <= '0;
      fetch_valid         <= 1'b0;
      fetch_index         <= '0;
      fetch_issued        <= '0;
      is_arp              <= 1'b0;
      is_command          <= 1'b0;
      format_ok           <= 1'b0;
      lengths_ok          <= 1'b0;
      payload_ok          <= 1'b0;
      range_ok            <= 1'b0;
      checksum_ok         <= 1'b0;
      read_command        <= 1'b0;
      status              <= STATUS_DONE;
      words_done          <= '0;
      words_total         <= '0;
      byte_index          <= '0;
      word                <= '0;
      timeout             <= '0;
      ip_checksum         <= '0;
      previous_byte       <= '0;
      rx_pop              <= 1'b0;
      register_request    <= 1'b0;
      register_write      <= 1'b0;
      register_address    <= '0;
      register_write_data <= '0;
      for (int i = 0; i < CAPTURE; i++) frame[i] <= '0;
    end else begin
      rx_pop           <= 1'b0;
      register_request <= 1'b0;
      fetch_valid      <= 1'b0;

      case (state)
        IDLE:
          if (!rx_empty && !rx_pop) begin
            state        <= HEADER;
            rx_slot      <= rx_descriptor[12:11];
            frame_length <= rx_descriptor[10:0];
            read_offset  <= '0;
            ip_checksum  <= '0;
          end

        HEADER: begin
          if (read_offset < 11'(CAPTURE)) begin
            read_offset <= read_offset + 1'b1;
            fetch_valid <= 1'b1;
            fetch_index <= read_offset[5:0];
          end
          if (fetch_valid) begin
            frame[fetch_index] <= rx_read_data;
            previous_byte      <= rx_read_data;
            if (fetch_index[0] && fetch_index >= 6'd15 && fetch_index <= 6'd33) begin
              ip_checksum <= 17'(ip_checksum[15:0]) + 17'(ip_checksum[16])
                           + 17'({previous_byte, rx_read_data});
            end
            if (fetch_index == 6'(CAPTURE - 1)) state <= MEASURE;
          end
        end

        // Length and checksum sums get a clock of their own
        MEASURE: begin
          lengths_ok  <= ip_length >= 16'(28 + COMMAND_HEADER)
                      && 16'(frame_length) >= ip_length + 16'd14
                      && udp_length == ip_length - 16'd20;
          payload_ok  <= udp_length - 16'd8 == expected_payload;
          range_ok    <= address_end <= 25'h100_0000;
          checksum_ok <= 17'(ip_checksum[15:0]) + 17'(ip_checksum[16]) == 17'h0FFFF;
          state       <= DECODE;
        end

        DECODE: begin
          is_arp <= frame_length >= 11'(UDP_OFFSET) && (for_device || broadcast)
                 && ethertype == ETHERTYPE_ARP
                 && {frame[14], frame[15], frame[16], frame[17]} == 32'h0001_0800
                 && {frame[18], frame[19], frame[20], frame[21]} == 32'h0604_0001
                 && arp_target_ip == device_ip;
          is_command <= for_device && ethertype == ETHERTYPE_IPV4 && frame[14] == 8'h45
                 && checksum_ok && lengths_ok
                 && (frame[20] & 8'h3F) == 8'h00 && frame[21] == 8'h00
                 && frame[23] == PROTOCOL_UDP && destination_ip == device_ip
                 && destination_port == COMMAND_PORT && magic == MAGIC;
          format_ok <= (opcode == OPCODE_WRITE || opcode == OPCODE_READ) && frame[47] == 8'h00
                 && word_count != 16'd0 && word_count <= 16'(MAX_WORDS)
                 && start_address[31:24] == 8'h00 && range_ok && payload_ok;
          read_command <= opcode == OPCODE_READ;
          state <= CLASSIFY;
        end

        CLASSIFY: begin
          words_done  <= '0;
          words_total <= word_count[8:0];
          status      <= format_ok ? STATUS_DONE : STATUS_MALFORMED;
          if (is_arp || is_command) state <= CLAIM;
          else                      state <= RELEASE;
        end

        CLAIM:
          if (claim) begin
            write_offset <= '0;
            byte_index   <= '0;
            if (is_arp)
              state <= ARP_WRITE;
            else if (!format_ok) begin
              state        <= ACK_WRITE;
              write_offset <= 11'(UDP_OFFSET);
            end else if (read_command)
              state <= REQUEST;
            else begin
              state        <= FETCH;
              read_offset  <= 11'(CAPTURE);
              fetch_issued <= '0;
            end
          end

        ARP_WRITE: begin
          write_offset <= write_offset + 1'b1;
          if (write_offset == 11'(UDP_OFFSET - 1)) state <= PUSH;
        end

        FETCH: begin
          if (fetch_issued != 3'd4) begin
            read_offset  <= read_offset + 1'b1;
            fetch_valid  <= 1'b1;
            fetch_issued <= fetch_issued + 1'b1;
          end
          if (fetch_valid) begin
            word       <= {word[23:0], rx_read_data};
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) state <= REQUEST;
          end
        end

        REQUEST: begin
          register_request    <= 1'b1;
          register_write      <= !read_command;
          register_address    <= start_address[23:0] + 24'(words_done);
          register_write_data <= word;
          timeout             <= '0;
          state               <= WAIT;
        end

        WAIT: begin
          timeout <= timeout + 1'b1;
          if (register_done && register_error) begin
            status       <= STATUS_REFUSED;
            state        <= ACK_WRITE;
            write_offset <= 11'(UDP_OFFSET);
          end else if (register_done && read_command) begin
            word         <= register_read_data;
            byte_index   <= '0;
            write_offset <= store_offset;
            state        <= STORE;
          end else if (register_done) begin
            words_done   <= words_done + 1'b1;
            byte_index   <= '0;
            fetch_issued <= '0;
            if (final_word) begin
              state        <= ACK_WRITE;
              write_offset <= 11'(UDP_OFFSET);
            end else
              state <= FETCH;
          end else if (timeout == 11'(BUS_TIMEOUT)) begin
            status       <= STATUS_NO_ANSWER;
            state        <= ACK_WRITE;
            write_offset <= 11'(UDP_OFFSET);
          end
        end

        STORE: begin
          byte_index   <= byte_index + 1'b1;
          write_offset <= write_offset + 1'b1;
          if (byte_index == 2'd3) begin
            words_done <= words_done + 1'b1;
            if (final_word) begin
              state        <= ACK_WRITE;
              write_offset <= 11'(UDP_OFFSET);
            end else
              state <= REQUEST;
          end
        end

        ACK_WRITE: begin
          write_offset <= write_offset + 1'b1;
          if (write_offset == 11'(CAPTURE - 1)) state <= UDP_START;
        end

        UDP_START:
          state <= UDP_WAIT;

        UDP_WAIT:
          if (udp_done) state <= PUSH;

        PUSH:
          state <= RELEASE;

        RELEASE: begin
          rx_pop <= 1'b1;
          state  <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
