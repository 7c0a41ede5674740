// ============================================================================
// tw_eth_packetizer.sv : image line fragments into UDP packets
// ============================================================================

module tw_eth_packetizer
  import tw_eth_pkg::*;
#(
  parameter logic POLARIZATION = 1'b0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         tx_reset,

  // ---------------------------------------------------------------- image line stream
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [7:0]   line_data,
  input  logic         line_first,
  input  logic         line_last,
  // Reserved bits of the line header are not sent
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] line_header,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- addresses
  input  logic [47:0]  device_mac,
  input  logic [31:0]  device_ip,
  input  logic [47:0]  host_mac,
  input  logic [31:0]  host_ip,
  input  logic [15:0]  image_port,
  input  logic         host_known,

  // ---------------------------------------------------------------- transmit queue
  input  logic         tx_full,
  output logic         tx_push,
  output logic [11:0]  tx_descriptor,
  output logic         tx_write_enable,
  output logic [11:0]  tx_write_address,
  output logic [7:0]   tx_write_data
);

  typedef enum logic [2:0] {CLAIM, PIXELS, LINE_HEADER, UDP_START, UDP_WAIT, PUSH} state_t;

  localparam int PIXEL_OFFSET = UDP_OFFSET + IMAGE_HEADER;

  state_t       state;
  logic         sending;
  logic [10:0]  count;
  logic [15:0]  first_column;
  logic [7:0]   fragment;
  logic         line_done, length_error;
  logic         cut_line, line_tail, line_open, line_restart;
  logic         held;
  logic [7:0]   held_pixel;
  logic [31:0]  packet_number;
  logic [4:0]   header_index;

  logic [47:0]  destination_mac, source_mac;
  logic [31:0]  destination_ip, source_ip;
  logic [15:0]  destination_port;

  // ---------------------------------------------------------------- line fields
  logic [31:0] line_number;
  logic [1:0]  subswath;
  logic [7:0]  looks, missing_bursts;
  logic [15:0] replaced_echoes;
  logic [7:0]  version;
  logic [31:0] line_echo;
  logic [7:0]  flags;

  assign flags = {5'd0, replaced_echoes != 16'd0, missing_bursts != 8'd0, length_error};

  // ---------------------------------------------------------------- stream port
  logic transfer, fragment_end;

  assign line_ready   = state == PIXELS && !tx_reset;
  assign transfer     = line_valid && line_ready;
  assign fragment_end = transfer && (line_last || count == 11'(FRAGMENT_PIXELS - 1));

  // ---------------------------------------------------------------- image header bytes
  logic [7:0] header_byte;

  logic [7:0] image_bytes [IMAGE_HEADER];

  always_comb begin
    foreach (image_bytes[i]) image_bytes[i] = 8'h00;
    image_bytes[0]  = MAGIC[15:8];
    image_bytes[1]  = MAGIC[7:0];
    image_bytes[2]  = KIND_IMAGE;
    image_bytes[3]  = {7'd0, POLARIZATION};
    image_bytes[4]  = line_number[31:24];
    image_bytes[5]  = line_number[23:16];
    image_bytes[6]  = line_number[15:8];
    image_bytes[7]  = line_number[7:0];
    image_bytes[8]  = line_echo[31:24];
    image_bytes[9]  = line_echo[23:16];
    image_bytes[10] = line_echo[15:8];
    image_bytes[11] = line_echo[7:0];
    image_bytes[12] = first_column[15:8];
    image_bytes[13] = first_column[7:0];
    image_bytes[14] = 8'(count >> 8);
    image_bytes[15] = count[7:0];
    image_bytes[16] = fragment;
    image_bytes[17] = 8'(LINE_FRAGMENTS);
    image_bytes[18] = {6'd0, subswath};
    image_bytes[19] = flags;
    image_bytes[20] = looks;
    image_bytes[21] = missing_bursts;
    image_bytes[22] = replaced_echoes[15:8];
    image_bytes[23] = replaced_echoes[7:0];
    image_bytes[24] = version;
    image_bytes[28] = packet_number[31:24];
    image_bytes[29] = packet_number[23:16];
    image_bytes[30] = packet_number[15:8];
    image_bytes[31] = packet_number[7:0];
  end

  assign header_byte = image_bytes[header_index];

  // ---------------------------------------------------------------- transmit buffer writes
  logic       tx_slot, tx_aborted, claim;
  logic       udp_start, udp_write_enable, udp_done;
  logic [5:0] udp_write_offset;
  logic [7:0] udp_write_data;

  logic        write_enable_next;
  logic [11:0] write_address_next;
  logic [7:0]  write_data_next;

  always_comb begin
    write_enable_next  = 1'b0;
    write_address_next = {tx_slot, 11'(PIXEL_OFFSET) + count};
    write_data_next    = held ? held_pixel : line_data;
    if (udp_write_enable) begin
      write_enable_next  = 1'b1;
      write_address_next = {tx_slot, 5'd0, udp_write_offset};
      write_data_next    = udp_write_data;
    end else if (state == LINE_HEADER) begin
      write_enable_next  = 1'b1;
      write_address_next = {tx_slot, 11'(UDP_OFFSET) + 11'(header_index)};
      write_data_next    = header_byte;
    end else if (transfer && sending || claim && held) begin
      write_enable_next  = 1'b1;
    end
  end

  // Buffer writes are registered once more for timing. The push follows the
  // last header write by a clock, so it never overtakes a write.
  always_ff @(posedge clock or posedge reset)
    if (reset) tx_write_enable <= 1'b0;
    else       tx_write_enable <= write_enable_next;

  always_ff @(posedge clock) begin
    tx_write_address <= write_address_next;
    tx_write_data    <= write_data_next;
  end

  // A control reset can leave the mosaic in the middle of a line. Its tail
  // arrives without line_first and is dropped up to line_last, so no packet
  // leaves with a cut line.
  assign line_tail     = !held && (cut_line || (first_column == 16'd0 && line_valid && !line_first));
  assign claim         = state == CLAIM && (held || line_valid) && !line_tail && !line_restart && !tx_reset
                         && host_known && image_port != 16'd0 && !tx_full;

  // A chain reset can cut a line anywhere, and the next line then arrives
  // with line_first while a line is still open here. The fragment being
  // built is dropped and the new line is claimed from fragment 0. In PIXELS
  // the first pixel is taken before the cut is seen, so it is held and
  // written at the claim. This keeps line_first out of line_ready, which
  // would otherwise close a path from the mosaic back into the mosaic.
  assign line_restart  = state == CLAIM && line_valid && line_first && line_open;

  assign tx_push       = state == PUSH && sending && !tx_aborted;
  logic [10:0] payload_bytes;

  // Lengths are registered, because count is stable from the last pixel on
  always_ff @(posedge clock) begin
    payload_bytes <= 11'(IMAGE_HEADER) + count;
    tx_descriptor <= {tx_slot, 11'(PIXEL_OFFSET) + count};
  end

  assign udp_start     = state == UDP_START;

  // A transmit-path reset empties the queue under the fragment being built,
  // so that fragment is dropped and the rest of the line goes out as usual.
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
    .destination_mac  (destination_mac),
    .source_mac       (source_mac),
    .source_ip        (source_ip),
    .destination_ip   (destination_ip),
    .source_port      (COMMAND_PORT),
    .destination_port (destination_port),
    .payload_length   (payload_bytes),
    .identification   (packet_number[15:0]),
    .write_enable     (udp_write_enable),
    .write_offset     (udp_write_offset),
    .write_data       (udp_write_data),
    .done             (udp_done)
  );

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state            <= CLAIM;
      sending          <= 1'b0;
      count            <= '0;
      first_column     <= '0;
      fragment         <= '0;
      line_done        <= 1'b0;
      length_error     <= 1'b0;
      cut_line         <= 1'b0;
      line_open        <= 1'b0;
      held             <= 1'b0;
      held_pixel       <= '0;
      line_number      <= '0;
      subswath         <= '0;
      looks            <= '0;
      missing_bursts   <= '0;
      replaced_echoes  <= '0;
      version          <= '0;
      line_echo        <= '0;
      packet_number    <= '0;
      header_index     <= '0;
      destination_mac  <= '0;
      source_mac       <= '0;
      destination_ip   <= '0;
      source_ip        <= '0;
      destination_port <= '0;
    end else begin
      case (state)
        // Lines are taken and dropped while no host has asked for them, so
        // the mosaic never waits on an absent host.
        CLAIM:
          if (line_restart) begin
            first_column <= '0;
            fragment     <= '0;
            cut_line     <= 1'b0;
            line_open    <= 1'b0;
            held         <= 1'b0;
          end else if (!tx_reset && (held || line_valid)
                       && (claim || line_tail || !host_known || image_port == 16'd0)) begin
            state            <= PIXELS;
            sending          <= claim;
            cut_line         <= line_tail;
            line_open        <= line_open || line_tail;
            held             <= 1'b0;
            count            <= 11'(held);
            line_done        <= 1'b0;
            length_error     <= first_column >= 16'(LINE_PIXELS);
            destination_mac  <= host_mac;
            source_mac       <= device_mac;
            destination_ip   <= host_ip;
            source_ip        <= device_ip;
            destination_port <= image_port;
          end

        PIXELS:
          if (transfer) begin
            count     <= count + 1'b1;
            line_open <= !line_last;
            if (line_first) begin
              line_number     <= line_header[LH_LINE +: 32];
              subswath        <= line_header[LH_SUBSWATH +: 2];
              looks           <= line_header[LH_LOOKS +: 8];
              missing_bursts  <= line_header[LH_MISSING +: 8];
              replaced_echoes <= line_header[LH_REPLACED +: 16];
              version         <= line_header[LH_VERSION +: 8];
              line_echo       <= line_header[LH_ECHO +: 32];
            end
            if (line_first && line_open) begin
              state        <= CLAIM;
              held         <= 1'b1;
              held_pixel   <= line_data;
              count        <= '0;
              first_column <= '0;
              fragment     <= '0;
              cut_line     <= 1'b0;
            end else if (fragment_end) begin
              line_done    <= line_last;
              if (line_last) cut_line <= 1'b0;
              header_index <= '0;
              if (line_last && first_column + 16'(count) != 16'(LINE_PIXELS - 1))
                length_error <= 1'b1;
              state <= sending ? LINE_HEADER : PUSH;
            end
          end else if (!sending && count == 11'd0 && host_known && image_port != 16'd0)
            state <= CLAIM;

        LINE_HEADER: begin
          header_index <= header_index + 1'b1;
          if (header_index == 5'(IMAGE_HEADER - 1)) state <= UDP_START;
        end

        UDP_START:
          state <= UDP_WAIT;

        UDP_WAIT:
          if (udp_done) state <= PUSH;

        PUSH: begin
          state <= CLAIM;
          if (tx_push) packet_number <= packet_number + 1'b1;
          if (line_done) begin
            fragment     <= '0;
            first_column <= '0;
          end else begin
            fragment     <= fragment + 1'b1;
            first_column <= first_column + 16'(count);
          end
        end

        default:
          state <= CLAIM;
      endcase
    end

endmodule
