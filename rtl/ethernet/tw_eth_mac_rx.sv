// ============================================================================
// tw_eth_mac_rx.sv : receive MAC, frame check and packet buffer writes
// ============================================================================

module tw_eth_mac_rx
  import tw_eth_pkg::*;
#(
  parameter int SLOTS_LOG2 = 2
) (
  input  logic                              clock,
  input  logic                              reset,

  input  logic [7:0]                        rx_data,
  input  logic                              rx_valid,
  input  logic                              rx_error,

  output logic                              write_enable,
  output logic [SLOTS_LOG2+SLOT_BITS-1:0]   write_address,
  output logic [7:0]                        write_data,

  output logic                              push,
  output logic [SLOTS_LOG2+SLOT_BITS-1:0]   descriptor,
  input  logic                              full,

  output logic                              frame_good,
  output logic                              frame_dropped
);

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  localparam logic [SLOT_BITS:0] SHORTEST = (SLOT_BITS+1)'(MIN_FRAME + 4);
  localparam logic [SLOT_BITS:0] LONGEST  = (SLOT_BITS+1)'(MAX_FRAME + 4);

  state_t                  state;
  logic [SLOTS_LOG2-1:0]   slot;
  logic [SLOT_BITS:0]      count;
  logic [31:0]             crc;
  logic                    bad, size_ok;

  // ---------------------------------------------------------------- buffer writes
  assign write_enable  = state == DATA && rx_valid && !bad && !count[SLOT_BITS];
  assign write_address = {slot, count[SLOT_BITS-1:0]};
  assign write_data    = rx_data;

  // ---------------------------------------------------------------- framing
  logic frame_end, frame_accepted;

  assign frame_end      = state == DATA && !rx_valid;
  assign frame_accepted = frame_end && !bad && crc == CRC_RESIDUE && size_ok;
  assign push           = frame_accepted;
  assign descriptor     = {slot, count[SLOT_BITS-1:0] - 11'd4};

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state         <= IDLE;
      slot          <= '0;
      count         <= '0;
      crc           <= '1;
      bad           <= 1'b0;
      size_ok       <= 1'b0;
      frame_good    <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_good    <= frame_accepted;
      frame_dropped <= frame_end && !frame_accepted;

      case (state)
        IDLE:
          if (rx_valid) state <= rx_data == 8'h55 ? PREAMBLE : DISCARD;

        PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_data == 8'hD5) begin
            state <= DATA;
            count <= '0;
            crc   <= '1;
            bad   <= full;
          end else if (rx_data != 8'h55)
            state <= DISCARD;

        DATA:
          if (rx_valid) begin
            crc     <= crc32_byte(crc, rx_data);
            size_ok <= count >= SHORTEST - 1'b1 && count <= LONGEST - 1'b1;
            if (count <= LONGEST) count <= count + 1'b1;
            if (rx_error || count > LONGEST) bad <= 1'b1;
          end else begin
            state <= IDLE;
            if (frame_accepted) slot <= slot + 1'b1;
          end

        DISCARD:
          if (!rx_valid) state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

endmodule
