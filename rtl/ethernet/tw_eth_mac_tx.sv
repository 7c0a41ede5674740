// ============================================================================
// tw_eth_mac_tx.sv : transmit MAC, queue choice, padding and FCS
// ============================================================================

module tw_eth_mac_tx
  import tw_eth_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  // Queue 0 has priority, queues 1 and 2 are served in turn
  input  logic [2:0]           queue_empty,
  input  logic [11:0]          queue_descriptor [3],
  output logic [2:0]           queue_pop,
  output logic [SLOT_BITS-1:0] read_address,
  output logic                 read_slot,
  input  logic [7:0]           queue_data [3],

  output logic [7:0]           tx_data,
  output logic                 tx_enable
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t               state;
  logic [1:0]           queue;
  logic                 last_was_v;
  logic [SLOT_BITS-1:0] length, index, sent;
  logic [3:0]           step;
  logic [31:0]          crc;

  // ---------------------------------------------------------------- queue choice
  logic       any_ready;
  logic [1:0] choice;

  assign any_ready = queue_empty != 3'b111;

  always_comb
    if (!queue_empty[0])                    choice = 2'd0;
    else if (queue_empty[1])                choice = 2'd2;
    else if (queue_empty[2] || last_was_v)  choice = 2'd1;
    else                                    choice = 2'd2;

  // ---------------------------------------------------------------- buffer reads
  // The address runs three bytes ahead of the byte being sent, to cover the
  // two registers of the buffer read and the queue select register.
  logic [7:0] frame_byte;

  assign read_slot    = queue_descriptor[queue][SLOT_BITS];
  assign read_address = index;

  always_ff @(posedge clock) frame_byte <= queue_data[queue];

  // ---------------------------------------------------------------- byte sequence
  logic [7:0] next_byte;
  logic       next_enable;

  always_comb begin
    next_byte   = 8'h00;
    next_enable = 1'b1;
    case (state)
      PREAMBLE: next_byte = step == 4'd7 ? 8'hD5 : 8'h55;
      DATA:     next_byte = frame_byte;
      PAD:      next_byte = 8'h00;
      FCS:      next_byte = ~crc[8*step[1:0] +: 8];
      default:  next_enable = 1'b0;
    endcase
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state      <= IDLE;
      queue      <= '0;
      last_was_v <= 1'b1;
      length     <= '0;
      index      <= '0;
      sent       <= '0;
      step       <= '0;
      crc        <= '1;
      tx_data    <= '0;
      tx_enable  <= 1'b0;
      queue_pop  <= '0;
    end else begin
      tx_data   <= next_byte;
      tx_enable <= next_enable;
      queue_pop <= '0;

      case (state)
        IDLE:
          if (any_ready) begin
            state  <= PREAMBLE;
            queue  <= choice;
            if (choice != 2'd0) last_was_v <= choice == 2'd2;
            length <= queue_descriptor[choice][SLOT_BITS-1:0];
            index  <= '0;
            step   <= '0;
          end

        PREAMBLE: begin
          step <= step + 1'b1;
          if (step >= 4'd5) index <= index + 1'b1;
          if (step == 4'd7) begin
            state <= DATA;
            sent  <= '0;
            crc   <= '1;
          end
        end

        DATA: begin
          crc   <= crc32_byte(crc, frame_byte);
          index <= index + 1'b1;
          sent  <= sent + 1'b1;
          if (sent == length - 1'b1) begin
            state <= length < SLOT_BITS'(MIN_FRAME) ? PAD : FCS;
            step  <= '0;
          end
        end

        PAD: begin
          crc  <= crc32_byte(crc, 8'h00);
          sent <= sent + 1'b1;
          if (sent == SLOT_BITS'(MIN_FRAME - 1)) state <= FCS;
        end

        FCS: begin
          step <= step + 1'b1;
          if (step == 4'd3) begin
            state            <= GAP;
            step             <= '0;
            queue_pop[queue] <= 1'b1;
          end
        end

        GAP: begin
          step <= step + 1'b1;
          if (step == 4'd11) state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
