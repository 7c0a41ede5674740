// ============================================================================
// tw_flash_spi.sv : SPI mode 0 byte engine for the flash
// ============================================================================

module tw_flash_spi #(
  // dp clocks per half period of the flash clock
  parameter int HALF_PERIOD = 2,
  // dp clocks with flash_cs_n high after every transaction
  parameter int SELECT_GAP  = 8
) (
  input  logic       clock,
  input  logic       reset,

  // ---------------------------------------------------------------- transaction
  input  logic       start,
  input  logic [8:0] length,
  output logic       ready,
  output logic [8:0] load_index,
  input  logic [7:0] transmit_byte,
  output logic       receive_valid,
  output logic [8:0] receive_index,
  output logic [7:0] receive_byte,

  // ---------------------------------------------------------------- pins
  output logic       flash_clock,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);
  localparam int GAP_BITS   = $clog2(SELECT_GAP + 1);

  typedef enum logic [1:0] {IDLE, SHIFT, TAIL, GAP} state_t;

  state_t                state;
  logic [PHASE_BITS-1:0] phase;
  logic [2:0]            bit_count;
  logic [7:0]            transmit_shift;
  logic [6:0]            receive_shift;
  logic [8:0]            last_index;
  logic [GAP_BITS-1:0]   gap_count;

  assign ready = state == IDLE;

  always_ff @(posedge clock) begin
    // A reset lowers the clock first and raises the select a clock later,
    // so an aborted command also ends in mode 0, and the select gap starts
    // again so the first command after the reset keeps it.
    if (reset) begin
      state         <= GAP;
      gap_count     <= '0;
      flash_clock   <= 1'b0;
      if (!flash_clock) flash_cs_n <= 1'b1;
      flash_mosi    <= 1'b0;
      load_index    <= '0;
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= 1'b0;

      case (state)
        IDLE: if (start) begin
          flash_cs_n     <= 1'b0;
          flash_mosi     <= transmit_byte[7];
          transmit_shift <= {transmit_byte[6:0], 1'b0};
          load_index     <= 9'd1;
          last_index     <= length - 9'd1;
          bit_count      <= '0;
          phase          <= '0;
          state          <= SHIFT;
        end

        // MISO is taken on the falling edge that ends each bit, a whole
        // flash clock after the edge that launched it, because the
        // USRMCLK path and the flash output delay together exceed half a
        // period. The flash holds the bit until its clock falls again.
        SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == PHASE_BITS'(HALF_PERIOD - 1)) flash_clock <= 1'b1;
          if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
            phase         <= '0;
            flash_clock   <= 1'b0;
            receive_shift <= {receive_shift[5:0], flash_miso};
            bit_count     <= bit_count + 3'd1;
            flash_mosi    <= transmit_shift[7];
            transmit_shift <= {transmit_shift[6:0], 1'b0};

            if (bit_count == 3'd7) begin
              receive_valid <= 1'b1;
              receive_byte  <= {receive_shift[6:0], flash_miso};
              receive_index <= load_index - 9'd1;
              if (load_index - 9'd1 == last_index) begin
                flash_mosi <= 1'b0;
                state      <= TAIL;
              end else begin
                flash_mosi     <= transmit_byte[7];
                transmit_shift <= {transmit_byte[6:0], 1'b0};
                load_index     <= load_index + 9'd1;
              end
            end
          end
        end

        // The clock stays low for a whole period before the select rises,
        // so the flash sees mode 0 at both select edges whatever the skew
        // of the USRMCLK path.
        TAIL: begin
          phase <= phase + 1'b1;
          if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
            flash_cs_n <= 1'b1;
            gap_count  <= '0;
            state      <= GAP;
          end
        end

        GAP: begin
          flash_cs_n  <= 1'b1;
          flash_clock <= 1'b0;
          gap_count   <= gap_count + 1'b1;
          if (gap_count == GAP_BITS'(SELECT_GAP - 1)) begin
            load_index <= '0;
            state      <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
