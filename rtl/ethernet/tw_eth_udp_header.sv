// ============================================================================
// tw_eth_udp_header.sv : Ethernet, IPv4 and UDP header writer
// ============================================================================

module tw_eth_udp_header
  import tw_eth_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // Fields are held by the caller from start until done
  input  logic        start,
  input  logic [47:0] destination_mac,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [31:0] destination_ip,
  input  logic [15:0] source_port,
  input  logic [15:0] destination_port,
  input  logic [10:0] payload_length,
  input  logic [15:0] identification,

  output logic        write_enable,
  output logic [5:0]  write_offset,
  output logic [7:0]  write_data,
  output logic        done
);

  typedef enum logic [1:0] {IDLE, CHECKSUM, WRITE} state_t;

  state_t      state;
  logic [5:0]  offset;
  logic [3:0]  word_index;
  logic [19:0] sum;
  logic [15:0] ip_length, udp_length;


  // ---------------------------------------------------------------- checksum words
  logic [15:0] word;

  logic [15:0] checksum_words [16];

  always_comb begin
    foreach (checksum_words[i]) checksum_words[i] = 16'h0000;
    checksum_words[0]  = 16'h4500;
    checksum_words[1]  = ip_length;
    checksum_words[2]  = identification;
    checksum_words[3]  = 16'h4000;
    checksum_words[4]  = {TIME_TO_LIVE, PROTOCOL_UDP};
    checksum_words[5]  = source_ip[31:16];
    checksum_words[6]  = source_ip[15:0];
    checksum_words[7]  = destination_ip[31:16];
    checksum_words[8]  = destination_ip[15:0];
  end

  assign word = checksum_words[word_index];

  logic [15:0] word_held;

  always_ff @(posedge clock) word_held <= word;

  // ---------------------------------------------------------------- header bytes
  logic [7:0] header_byte;

  logic [7:0] header_bytes [UDP_OFFSET];

  always_comb begin
    foreach (header_bytes[i]) header_bytes[i] = 8'h00;
    header_bytes[0]  = destination_mac[47:40];
    header_bytes[1]  = destination_mac[39:32];
    header_bytes[2]  = destination_mac[31:24];
    header_bytes[3]  = destination_mac[23:16];
    header_bytes[4]  = destination_mac[15:8];
    header_bytes[5]  = destination_mac[7:0];
    header_bytes[6]  = source_mac[47:40];
    header_bytes[7]  = source_mac[39:32];
    header_bytes[8]  = source_mac[31:24];
    header_bytes[9]  = source_mac[23:16];
    header_bytes[10] = source_mac[15:8];
    header_bytes[11] = source_mac[7:0];
    header_bytes[12] = ETHERTYPE_IPV4[15:8];
    header_bytes[13] = ETHERTYPE_IPV4[7:0];
    header_bytes[14] = 8'h45;
    header_bytes[16] = ip_length[15:8];
    header_bytes[17] = ip_length[7:0];
    header_bytes[18] = identification[15:8];
    header_bytes[19] = identification[7:0];
    header_bytes[20] = 8'h40;
    header_bytes[22] = TIME_TO_LIVE;
    header_bytes[23] = PROTOCOL_UDP;
    header_bytes[24] = ~sum[15:8];
    header_bytes[25] = ~sum[7:0];
    header_bytes[26] = source_ip[31:24];
    header_bytes[27] = source_ip[23:16];
    header_bytes[28] = source_ip[15:8];
    header_bytes[29] = source_ip[7:0];
    header_bytes[30] = destination_ip[31:24];
    header_bytes[31] = destination_ip[23:16];
    header_bytes[32] = destination_ip[15:8];
    header_bytes[33] = destination_ip[7:0];
    header_bytes[34] = source_port[15:8];
    header_bytes[35] = source_port[7:0];
    header_bytes[36] = destination_port[15:8];
    header_bytes[37] = destination_port[7:0];
    header_bytes[38] = udp_length[15:8];
    header_bytes[39] = udp_length[7:0];
  end

  assign header_byte = offset < 6'(UDP_OFFSET) ? header_bytes[offset] : 8'h00;

  // ---------------------------------------------------------------- sequence

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state        <= IDLE;
      offset       <= '0;
      word_index   <= '0;
      sum          <= '0;
      ip_length    <= '0;
      udp_length   <= '0;
      write_enable <= 1'b0;
      write_offset <= '0;
      write_data   <= '0;
      done         <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      done         <= 1'b0;

      case (state)
        IDLE:
          if (start) begin
            state      <= CHECKSUM;
            word_index <= '0;
            sum        <= '0;
            ip_length  <= 16'(payload_length) + 16'd28;
            udp_length <= 16'(payload_length) + 16'd8;
          end

        // Nine words are summed at full width, one clock behind their
        // select, and the carries folded back twice at the end.
        CHECKSUM: begin
          word_index <= word_index + 1'b1;
          if (word_index >= 4'd1 && word_index <= 4'd9)
            sum <= sum + 20'(word_held);
          else if (word_index >= 4'd10)
            sum <= 20'(sum[15:0]) + 20'(sum[19:16]);
          if (word_index == 4'd11) begin
            state  <= WRITE;
            offset <= '0;
          end
        end

        WRITE: begin
          write_enable <= 1'b1;
          write_offset <= offset;
          write_data   <= header_byte;
          offset       <= offset + 1'b1;
          if (offset == 6'(UDP_OFFSET - 1)) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
