// ============================================================================
// tw_flash.sv : flash update controller with golden-slot protection
// ============================================================================

module tw_flash #(
  // Status polls give up after these many dp clocks, 3 s and 5 ms at 90 MHz
  parameter int ERASE_TIMEOUT   = 270_000_000,
  parameter int PROGRAM_TIMEOUT = 450_000
) (
  input  logic        clock,
  input  logic        reset,

  // ---------------------------------------------------------------- forwarded register access, region 3
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  output logic        error,
  output logic [31:0] read_data,

  // ---------------------------------------------------------------- pins
  output logic        flash_clock,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reconfigure_n
);

  // ============================================================================
  // Flash layout and commands
  // ============================================================================

  // The primary slot is sectors 0x40 to 0x7F (0x400000 to 0x7FFFFF). Every
  // erase or program outside it, the golden slot included, is refused.
  localparam logic [7:0] PRIMARY_FIRST = 8'h40;
  localparam logic [7:0] PRIMARY_LAST  = 8'h7F;

  localparam logic [8:0] READ_ID      = 9'h09F;
  localparam logic [8:0] READ_STATUS  = 9'h005;
  localparam logic [8:0] WRITE_ENABLE = 9'h006;
  localparam logic [8:0] ERASE        = 9'h0D8;
  localparam logic [8:0] PROGRAM      = 9'h002;
  localparam logic [8:0] READ         = 9'h003;
  localparam logic [8:0] VERIFY       = 9'h103;

  localparam logic [31:0] RECONFIGURE_KEY = 32'h5052_4F47;

  localparam int TIMER_BITS = $clog2(ERASE_TIMEOUT + 1);

  // ---------------------------------------------------------------- register offsets
  localparam logic [11:0] ADDRESS_REGISTER     = 12'h040;
  localparam logic [11:0] COMMAND_REGISTER     = 12'h041;
  localparam logic [11:0] STATUS_REGISTER      = 12'h042;
  localparam logic [11:0] ID_REGISTER          = 12'h043;
  localparam logic [11:0] REFUSED_REGISTER     = 12'h044;
  localparam logic [11:0] TIMEOUT_REGISTER     = 12'h045;
  localparam logic [11:0] RECONFIGURE_REGISTER = 12'h046;
  localparam logic [11:0] LAYOUT_REGISTER      = 12'h047;

  // ============================================================================
  // Byte engine
  // ============================================================================

  logic       spi_start, spi_ready, receive_valid;
  logic [8:0] spi_length, load_index, receive_index;
  logic [7:0] transmit_byte, receive_byte;

  tw_flash_spi u_spi (
    .clock         (clock),
    .reset         (reset),
    .start         (spi_start),
    .length        (spi_length),
    .ready         (spi_ready),
    .load_index    (load_index),
    .transmit_byte (transmit_byte),
    .receive_valid (receive_valid),
    .receive_index (receive_index),
    .receive_byte  (receive_byte),
    .flash_clock   (flash_clock),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso)
  );

  // ============================================================================
  // Register decode
  // ============================================================================

  typedef enum logic [3:0] {
    IDLE, WAIT_IDLE, ENABLE, CHECK_ENABLE, TRANSFER, POLL, FINISH
  } state_t;

  state_t      state;
  logic        busy;
  logic [23:0] flash_address;
  logic [8:0]  command;
  logic [7:0]  flash_status;
  logic [23:0] device_id;
  logic [15:0] refused_count, timeout_count;
  logic        done_flag, refused_flag, timeout_flag, mismatch_flag, enable_flag;

  assign busy = state != IDLE;

  logic buffer_access, write_accepted, command_write, command_valid, command_in_slot;

  assign buffer_access  = address[11:6] == 6'd0;
  assign write_accepted = request && write && !busy;
  assign command_write  = write_accepted && address == COMMAND_REGISTER;

  assign command_in_slot = flash_address[23:16] >= PRIMARY_FIRST && flash_address[23:16] <= PRIMARY_LAST;

  always_comb begin
    case (write_data[8:0])
      READ_ID, READ_STATUS, WRITE_ENABLE, READ, VERIFY: command_valid = 1'b1;
      ERASE:   command_valid = command_in_slot && flash_address[15:0] == 16'h0000;
      PROGRAM: command_valid = command_in_slot && flash_address[7:0] == 8'h00;
      default: command_valid = 1'b0;
    endcase
    if (write_data[31:9] != '0) command_valid = 1'b0;
  end

  // Error and read data follow the request by one and two clocks
  logic [31:0] register_value;

  always_comb begin
    case (address)
      ADDRESS_REGISTER: register_value = {8'h00, flash_address};
      STATUS_REGISTER:  register_value = {7'h00, command, flash_status, 2'b00, enable_flag,
                                          mismatch_flag, timeout_flag, refused_flag, done_flag, busy};
      ID_REGISTER:      register_value = {8'h00, device_id};
      REFUSED_REGISTER: register_value = {16'h0000, refused_count};
      TIMEOUT_REGISTER: register_value = {16'h0000, timeout_count};
      LAYOUT_REGISTER:  register_value = {16'h0000, PRIMARY_LAST, PRIMARY_FIRST};
      default:          register_value = '0;
    endcase
  end

  logic        read_buffer;
  logic [31:0] value_held;

  always_ff @(posedge clock) begin
    if (request) begin
      read_buffer <= buffer_access;
      value_held  <= register_value;
      if (write) begin
        error <= busy || !(buffer_access || address == ADDRESS_REGISTER
                           || (address == COMMAND_REGISTER && command_valid)
                           || (address == RECONFIGURE_REGISTER && write_data == RECONFIGURE_KEY));
      end else begin
        error <= (buffer_access && busy) || !(buffer_access || address == ADDRESS_REGISTER
                                              || address == COMMAND_REGISTER
                                              || (address >= STATUS_REGISTER && address <= LAYOUT_REGISTER));
      end
    end
  end

  // ============================================================================
  // Page buffer
  // ============================================================================

  // 64 words of 256 bytes, byte 4 i in bits 31:24 of word i. The host owns
  // both ports while no operation runs, and the engine owns them otherwise.
  logic [31:0] buffer [64];
  logic [31:0] buffer_output, buffer_word;
  logic [5:0]  buffer_read_address, buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_write;
  logic [23:0] receive_word;
  logic [7:0]  data_index;
  logic        word_complete;

  assign data_index    = 8'(receive_index - 9'd4);
  assign word_complete = receive_valid && receive_index >= 9'd4 && data_index[1:0] == 2'd3;

  always_comb begin
    if (!busy)                buffer_read_address = address[5:0];
    else if (command == PROGRAM) buffer_read_address = 6'((load_index - 9'd4) >> 2);
    else                      buffer_read_address = 6'((load_index - 9'd5) >> 2);

    buffer_write         = 1'b0;
    buffer_write_address = address[5:0];
    buffer_write_data    = write_data;
    if (write_accepted && buffer_access) buffer_write = 1'b1;
    if (state == TRANSFER && command == READ && word_complete) begin
      buffer_write         = 1'b1;
      buffer_write_address = data_index[7:2];
      buffer_write_data    = {receive_word[23:0], receive_byte};
    end
  end

  // The block RAM output is registered again before the compare and the
  // read data, which both see it a clock later than the address.
  always_ff @(posedge clock) begin
    if (buffer_write) buffer[buffer_write_address] <= buffer_write_data;
    buffer_output <= buffer[buffer_read_address];
    buffer_word   <= buffer_output;
  end

  assign read_data = read_buffer ? buffer_word : value_held;

  // ============================================================================
  // Transactions
  // ============================================================================

  // Byte 0 is the opcode, bytes 1 to 3 the address and bytes 4 to 259 the data
  logic [7:0] opcode;
  logic       with_address;
  logic [1:0] send_index;

  always_comb begin
    case (opcode)
      8'h9F:   begin with_address = 1'b0; spi_length = 9'd4;   end
      8'h05:   begin with_address = 1'b0; spi_length = 9'd2;   end
      8'h06:   begin with_address = 1'b0; spi_length = 9'd1;   end
      8'hD8:   begin with_address = 1'b1; spi_length = 9'd4;   end
      default: begin with_address = 1'b1; spi_length = 9'd260; end
    endcase
  end

  assign send_index = load_index[1:0];

  always_comb begin
    transmit_byte = 8'h00;
    if (load_index == 9'd0) transmit_byte = opcode;
    else if (with_address && load_index == 9'd1) transmit_byte = flash_address[23:16];
    else if (with_address && load_index == 9'd2) transmit_byte = flash_address[15:8];
    else if (with_address && load_index == 9'd3) transmit_byte = flash_address[7:0];
    else if (opcode == 8'h02)
      case (send_index)
        2'd0:    transmit_byte = buffer_word[31:24];
        2'd1:    transmit_byte = buffer_word[23:16];
        2'd2:    transmit_byte = buffer_word[15:8];
        default: transmit_byte = buffer_word[7:0];
      endcase
  end

  // ============================================================================
  // Operation sequence
  // ============================================================================

  logic [TIMER_BITS-1:0] timer, timer_limit;

  always_ff @(posedge clock) begin
    if (reset) begin
      state         <= IDLE;
      spi_start     <= 1'b0;
      flash_address <= '0;
      command       <= '0;
      flash_status  <= '0;
      device_id     <= '0;
      refused_count <= '0;
      timeout_count <= '0;
      done_flag     <= 1'b0;
      refused_flag  <= 1'b0;
      timeout_flag  <= 1'b0;
      mismatch_flag <= 1'b0;
      enable_flag   <= 1'b0;
      reconfigure_n <= 1'b1;
      opcode        <= '0;
      timer         <= '0;
      timer_limit   <= '0;
    end else begin
      // A start is held until the engine takes it
      if (spi_ready) spi_start <= 1'b0;

      // ---------------------------------------------------------------- host writes
      if (write_accepted && address == ADDRESS_REGISTER) flash_address <= write_data[23:0];
      if (write_accepted && address == RECONFIGURE_REGISTER && write_data == RECONFIGURE_KEY)
        reconfigure_n <= 1'b0;

      if (command_write) begin
        command       <= write_data[8:0];
        done_flag     <= 1'b0;
        timeout_flag  <= 1'b0;
        mismatch_flag <= 1'b0;
        enable_flag   <= 1'b0;
        refused_flag  <= !command_valid;
        if (!command_valid) begin
          refused_count <= refused_count + 16'd1;
        end else begin
          timer     <= '0;
          spi_start <= 1'b1;
          state     <= TRANSFER;
          case (write_data[8:0])
            READ_ID:      opcode <= 8'h9F;
            READ_STATUS:  opcode <= 8'h05;
            WRITE_ENABLE: opcode <= 8'h06;
            default: begin
              opcode      <= 8'h05;
              timer_limit <= TIMER_BITS'(ERASE_TIMEOUT);
              state       <= WAIT_IDLE;
            end
          endcase
        end
      end

      // ---------------------------------------------------------------- received bytes
      if (receive_valid) begin
        receive_word <= {receive_word[15:0], receive_byte};
        if (opcode == 8'h05 && receive_index == 9'd1) flash_status <= receive_byte;
        if (opcode == 8'h9F && receive_index != 9'd0) device_id <= {device_id[15:0], receive_byte};
        if (command == VERIFY && word_complete && {receive_word[23:0], receive_byte} != buffer_word)
          mismatch_flag <= 1'b1;
      end

      // ---------------------------------------------------------------- sequence
      if (state != IDLE && state != FINISH && timer != timer_limit) timer <= timer + 1'b1;

      case (state)
        // Erase, program and read wait until a previous erase or program
        // has ended, also one that a control reset left running.
        WAIT_IDLE: if (spi_ready && !spi_start) begin
          if (!flash_status[0]) begin
            if (command == READ || command == VERIFY) begin
              opcode    <= 8'h03;
              spi_start <= 1'b1;
              state     <= TRANSFER;
            end else begin
              opcode    <= 8'h06;
              spi_start <= 1'b1;
              state     <= ENABLE;
            end
          end else if (timer == timer_limit) begin
            timeout_flag  <= 1'b1;
            timeout_count <= timeout_count + 16'd1;
            state         <= IDLE;
          end else begin
            opcode    <= 8'h05;
            spi_start <= 1'b1;
          end
        end

        ENABLE: if (spi_ready && !spi_start) begin
          opcode    <= 8'h05;
          spi_start <= 1'b1;
          state     <= CHECK_ENABLE;
        end

        CHECK_ENABLE: if (spi_ready && !spi_start) begin
          if (!flash_status[1]) begin
            enable_flag <= 1'b1;
            state       <= IDLE;
          end else if (command == ERASE) begin
            opcode    <= 8'hD8;
            spi_start <= 1'b1;
            state     <= TRANSFER;
          end else begin
            opcode    <= 8'h02;
            spi_start <= 1'b1;
            state     <= TRANSFER;
          end
        end

        TRANSFER: if (spi_ready && !spi_start) begin
          if (command == ERASE || command == PROGRAM) begin
            timer       <= '0;
            timer_limit <= command == ERASE ? TIMER_BITS'(ERASE_TIMEOUT) : TIMER_BITS'(PROGRAM_TIMEOUT);
            opcode    <= 8'h05;
            spi_start <= 1'b1;
            state     <= POLL;
          end else begin
            state <= FINISH;
          end
        end

        POLL: if (spi_ready && !spi_start) begin
          if (!flash_status[0]) begin
            state <= FINISH;
          end else if (timer == timer_limit) begin
            timeout_flag  <= 1'b1;
            timeout_count <= timeout_count + 16'd1;
            state         <= IDLE;
          end else begin
            opcode    <= 8'h05;
            spi_start <= 1'b1;
          end
        end

        FINISH: begin
          done_flag <= 1'b1;
          state     <= IDLE;
        end

        default: ;
      endcase
    end
  end

`ifdef FORMAL
  // ============================================================================
  // Golden-slot protection, proved by tb/flash/tw_flash_guard.sby
  // ============================================================================

  // Every transaction that starts with an erase or program opcode carries
  // an address inside the primary slot, and the opcode and address stay
  // unchanged on every clock rise of the transaction.
  logic        past_valid = 1'b0;
  logic        reset_before, clock_before, in_transaction;
  logic [7:0]  opcode_sent;
  logic [23:0] address_sent;

  always_ff @(posedge clock) begin
    past_valid   <= 1'b1;
    reset_before <= reset;
    clock_before <= flash_clock;
    if (reset || spi_ready) in_transaction <= 1'b0;
    if (spi_start && spi_ready && !reset) begin
      in_transaction <= 1'b1;
      opcode_sent    <= opcode;
      address_sent   <= flash_address;
    end
  end

  always_comb if (!past_valid) assume (reset);

  // The slot is written out here rather than taken from PRIMARY_FIRST and
  // PRIMARY_LAST, so a wrong constant fails the proof.
  logic address_in_slot;
  assign address_in_slot = flash_address[23:22] == 2'b01;

  always_comb if (past_valid) begin
    if (spi_start && spi_ready && opcode == 8'hD8)
      assert (address_in_slot && flash_address[15:0] == 16'h0000);
    if (spi_start && spi_ready && opcode == 8'h02)
      assert (address_in_slot && flash_address[7:0] == 8'h00);
    if (flash_clock && !clock_before) assert (in_transaction && !flash_cs_n);
    if (in_transaction) assert (opcode == opcode_sent && flash_address == address_sent);

    // Invariants that make the properties inductive
    if (in_transaction || spi_start) assert (state != IDLE);
    if (state != IDLE)
      assert (command == READ_ID || command == READ_STATUS || command == WRITE_ENABLE
              || command == ERASE || command == PROGRAM || command == READ || command == VERIFY);
    if (state == ENABLE || state == CHECK_ENABLE || state == POLL)
      assert (command == ERASE || command == PROGRAM);
    if (state == WAIT_IDLE)
      assert (command == ERASE || command == PROGRAM || command == READ || command == VERIFY);
    if (flash_clock) assert (!flash_cs_n);
    if (!flash_cs_n) assert (in_transaction || reset_before);
    if (opcode == 8'hD8) assert (state == TRANSFER && command == ERASE);
    if (opcode == 8'h02) assert (state == TRANSFER && command == PROGRAM);
    if (state != IDLE && command == ERASE) assert (address_in_slot && flash_address[15:0] == 16'h0000);
    if (state != IDLE && command == PROGRAM) assert (address_in_slot && flash_address[7:0] == 8'h00);
  end
`endif

endmodule
