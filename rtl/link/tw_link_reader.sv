// ============================================================================
// tw_link_reader.sv : committed echoes to the echo stream
// ============================================================================

module tw_link_reader (
  input  logic        dp_clock,
  input  logic        dp_reset,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // bit 33 of an entry is reserved and always zero
  input  logic [35:0] fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fifo_busy,

  output logic        echo_valid,
  input  logic        echo_ready,
  output logic [31:0] echo_data,
  output logic        echo_first,
  output logic        echo_last,
  output logic [63:0] echo_header,
  output logic        echo_fail,
  output logic [1:0]  echo_fail_subswath,
  output logic [11:0] echo_fail_burst,
  output logic        echo_abort
);

  localparam logic [1:0] ENTRY_SAMPLE = 2'b00;
  localparam logic [1:0] ENTRY_HEADER = 2'b01;
  localparam logic [1:0] ENTRY_FAIL   = 2'b10;

  logic [1:0] entry_type;
  logic       header_phase;
  logic       first_pending;
  logic       in_echo;
  logic [7:0] fail_count;

  assign entry_type = fifo_data[35:34];
  assign echo_data  = fifo_data[31:0];
  assign echo_last  = fifo_data[32];
  assign echo_first = first_pending;
  assign echo_valid = fifo_valid && entry_type == ENTRY_SAMPLE;

  always_comb begin
    case (entry_type)
      ENTRY_SAMPLE: fifo_ready = echo_ready;
      ENTRY_FAIL:   fifo_ready = fail_count == '0;
      default:      fifo_ready = 1'b1;
    endcase
  end

  always_ff @(posedge dp_clock) begin
    echo_abort <= 1'b0;
    echo_fail  <= 1'b0;

    if (dp_reset) begin
      header_phase  <= 1'b0;
      first_pending <= 1'b0;
      in_echo       <= 1'b0;
      fail_count    <= '0;
    end else if (fifo_busy) begin
      // a flush in the middle of an echo cuts it
      if (in_echo) echo_abort <= 1'b1;
      header_phase  <= 1'b0;
      first_pending <= 1'b0;
      in_echo       <= 1'b0;
    end else begin
      if (fifo_valid && fifo_ready) begin
        case (entry_type)
          ENTRY_HEADER: begin
            header_phase <= !header_phase;
            if (!header_phase) begin
              echo_header[63:32] <= fifo_data[31:0];
            end else begin
              echo_header[31:0] <= fifo_data[31:0];
              first_pending     <= 1'b1;
            end
          end

          ENTRY_FAIL: begin
            fail_count         <= fifo_data[31:24];
            echo_fail_subswath <= fifo_data[13:12];
            echo_fail_burst    <= fifo_data[11:0];
          end

          default: begin
            first_pending <= 1'b0;
            in_echo       <= !fifo_data[32];
          end
        endcase
      end

      if (fail_count != '0) begin
        echo_fail  <= 1'b1;
        fail_count <= fail_count - 1'b1;
      end
    end
  end

endmodule
